source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The resizer estimates each net that it changes from placement, so the
# estimate comes first and the extracted nets are read over it.
estimate_parasitics -placement
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}

proc ::eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report before

# The global router follows the repair, so that each net that it makes gets a
# route guide. Nets made before the router's incremental mode starts in a later
# session may get none, and the detailed router then leaves them open (run 23:
# 13 of the 60 new nets).
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
log_cmd global_route -start_incremental

proc ::connections {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set masters [dict create]
set nets [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set nets [$inst getName] [connections $inst]
}

# design rules with the test-mode case lifted, as at placement and after the tree
unset_case_analysis [get_ports test_mode_i]
unset_case_analysis [get_pins u_pad_test_mode_i/p2c]
log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_pins u_pad_test_mode_i/p2c]

# Setup is repaired by sizing and pin swaps only. New buffers on the
# extracted nets came in chains of rebuffer cells (run 19).
log_cmd repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -max_iterations 2000 -verbose
log_cmd repair_timing -hold -hold_margin 0.05 -max_iterations 2000 -verbose
eco_report after

# The cells are legalized and their nets routed in the shift session, which
# reads this list. Pin swaps count too, since the routed wires still end on the
# old pins.
log_cmd global_route -end_incremental -congestion_iterations 30 -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
set fd [open $::env(RESULTS_DIR)/5_4_eco_func.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    puts $fd "new $name"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $fd "sized $name"
  } elseif {[dict get $nets $name] ne [connections $inst]} {
    puts $fd "swapped $name"
  }
}
close $fd
