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
  set spef $::env(RESULTS_DIR)/5_4_eco_$stage.spef
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef

  # The resizer estimates each net that it changes from placement, and without
  # an estimate every rebuffering fails (RSZ-0075), so the estimate is made
  # first and the extracted nets are read over it.
  estimate_parasitics -placement
  log_cmd read_spef $spef

  puts "eco: $stage"
  report_tns -max
  report_tns -min
  foreach scene [sta::scenes] {
    puts "eco: $stage at $scene"
    report_check_types -scenes $scene -max_delay -min_delay -recovery -removal -format slack_only
    set report $::env(REPORTS_DIR)/5_4_eco_${stage}_$scene.rpt
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > $report
    set counts [dict create slew 0 fanout 0 capacitance 0]
    set fd [open $report]
    foreach line [split [read $fd] \n] {
      if {[regexp {^max (slew|fanout|capacitance)} $line -> check]} continue
      if {[string match *VIOLATED* $line]} {
        dict incr counts $check
      }
    }
    close $fd
    puts "eco: $stage at $scene, pins over their limit: $counts"
  }
}
extract_and_report before

# Fill cells leave, decap stays where it is.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill cells removed"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Global routing counts every routed wire against its capacity, so the layer
# adjustments of the routing stage would take the same tracks twice and leave
# the incremental route congested for hours.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
log_cmd global_route -start_incremental

# The case analysis on test mode is lifted for the design repair, as at
# placement and after the tree, so that its nets are repaired too.
unset_case_analysis [get_ports test_mode_i]
unset_case_analysis [get_pins u_pad_test_mode_i/p2c]
log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_pins u_pad_test_mode_i/p2c]

# Setup goes first and hold last, so that no setup move can undo a hold fix.
log_cmd repair_timing -setup -setup_margin 0.05 -max_iterations 1000 -skip_buffer_removal -verbose
log_cmd repair_timing -hold -hold_margin 0.1 -max_iterations 3000 -verbose

# pins that still miss hold or removal get delay cells, up to four in a row
set delay_cell sg13g2_dlygate4sd3_1
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [$path pin]
  }
  if {![llength $pins]} break
  if {[llength $pins] > 200} {
    puts "eco: [llength $pins] pins still miss hold or removal, none delayed"
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_delay -net_name eco_hold_delay_net
  }
  puts "eco: round $round, [llength $pins] pins behind a delay cell"
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new and resized cells move in legalization. Every neighbour that moved
# put its nets into the incremental global route, 10,761 nets in the second
# full pass, which had not ended after 45 minutes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
clear_keepout
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

log_cmd global_route -end_incremental -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed router misreads the routed wires that it reads back from a
# database. A path with a point extension, as at the macro pins off the track
# grid, stopped it with DRT-1010 (a non-orthogonal wire) on nets that were
# never touched. With those nets cleared it found about 960,000 markers over
# the whole design, and with the routed nets held as special nets it refused
# the guides of the rest (DRT-0218). So every signal net loses its wires and
# the design is routed again from the guides, which global routing kept for
# the untouched nets and renewed for the touched ones.
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr cleared
}
puts "eco: $cleared nets to route"
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1

# Diodes are legalized with every other cell held in place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set diodes [repair_antennas]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$diodes} {
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_and_report after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
