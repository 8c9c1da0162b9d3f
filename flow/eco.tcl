source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] keepout.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
proc ::extract_and_report {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_$stage.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_$stage.spef
  puts "eco: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_${stage}.rpt
}
extract_and_report before

# pins and places of every net, to find the nets that the repair touches
proc ::net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [net_pins $block]
global_route -start_incremental

# The case analysis on test mode is lifted for the design repair, as at
# placement and after the tree, so that its nets are repaired too.
unset_case_analysis [get_ports test_mode_i]
unset_case_analysis [get_pins u_pad_test_mode_i/p2c]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_pins u_pad_test_mode_i/p2c]
repair_timing -setup -setup_margin 0.05 -max_iterations 2000 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.03 -verbose

clear_keepout
detailed_placement
check_placement

# Each net whose pins changed or moved loses its wires and is routed again.
set after [net_pins $block]
set rerouted 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_and_report after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
