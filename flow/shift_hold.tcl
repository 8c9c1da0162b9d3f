source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_cts_design.odb shift.sdc
source [file join [file dirname [info script]] keepout.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
report_worst_slack -min

# The flow repairs timing in the functional mode alone. In scan shift the tester
# inputs keep their 2 ns of hold against a clock tree of about 4 ns, and the
# reset pads reach their registers directly, so their hold and removal are
# repaired here in the shift mode's constraints, at both corners.
repair_timing -hold -hold_margin 0.05 -verbose

# pins still short of the margin, removal checks included, get delay cells
# in front of them, up to four in a row
set delay_cell sg13g2_dlygate4sd3_1
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [sta::find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [$path pin]
  }
  if {![llength $pins]} break
  if {[llength $pins] > 500} {
    error "shift hold: [llength $pins] pins still miss hold after repair_timing"
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name shift_hold_delay -net_name shift_hold_delay_net
  }
  estimate_parasitics -placement
  puts "shift hold: round $round, [llength $pins] pins behind a delay cell"
}
report_worst_slack -min
report_worst_slack -max

clear_keepout
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
