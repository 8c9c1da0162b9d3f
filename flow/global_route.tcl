# The repair after global routing legalizes as it buffers, and a buffer that
# it puts deep inside the keep-out is beyond the legalizer's reach (DPL-0036 on
# wire49983 and wire50468). A net's buffers lie within the box of its pins, so
# only nets whose pins span the keep-out are at risk, and those are left out
# of the repair (see below).
set ::env(SKIP_INCREMENTAL_REPAIR) 0

# Long-wire buffers of the repair still landed beyond any row's reach
# (DPL-0036 on wire53552 and wire53729), so every legalization of the stage
# first moves such cells back into the core, outside the keep-out.
source [file join [file dirname [info script]] keepout.tcl]
rename ::detailed_placement ::detailed_placement_stock
proc ::detailed_placement {args} {
  clear_keepout
  ::detailed_placement_stock {*}$args
}

# The tree is balanced on global-route parasitics ahead of the design repair,
# and the registers at the far ends of long leaf nets get a buffer each.
source [file join [file dirname [info script]] clock_balance.tcl]
rename ::repair_design_helper ::repair_design_stock
proc ::repair_design_helper {args} {
  balance_clock_tree
  clock_leaf_buffers
  ::repair_design_stock {*}$args
}

# Margins of the repairs in this stage, from what run 18's extraction of the
# routed database read against its global route. Routing lengthened the nets
# of small cells, whose slew read up to 2.937 ns against the 2.507 ns limit at
# slow (17 % over) and whose load read up to 333.6 fF against 300 fF (11 %),
# so the design repair keeps 20 % of slew and 15 % of load in hand. Hold paths
# that this repair left with its 0.03 ns margin read down to -0.014 ns at fast
# after routing, so hold keeps 0.08 ns here, in the functional and in the
# shift constraints. Setup keeps 0.1 ns against the routed wire.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 15
set ::env(HOLD_SLACK_MARGIN) 0.08
set ::env(SETUP_SLACK_MARGIN) 0.1

# With parasitics fitted to extraction global route reads every detour in
# full, so the repair works on the worst tenth of the violating endpoints and
# its iterations are bounded, to keep the stage to minutes.
set ::env(TNS_END_PERCENT) 10
rename ::repair_timing_helper ::repair_timing_unbounded
proc ::repair_timing_helper {args} {
  ::repair_timing_unbounded -max_iterations 1500 {*}$args
  shift_hold_repair
}

# The tree grows after the cts stage's repair in scan shift, and the balance
# above adds to it, so the tester inputs and the scan enable lose their hold
# again. The session's constraints are turned to the shift mode's for hold
# (test mode high, tester inputs and scan enable timed from core_clk) and back
# once the repair is done.
proc shift_hold_repair {} {
  set tester_inputs [get_ports {host_rx_valid_i host_rx_data_i[*] host_rst_n_i}]
  set scan_enable [get_ports scan_en_i]
  set_case_analysis 1 [get_ports test_mode_i]
  set_case_analysis 1 [get_pins u_pad_test_mode_i/p2c]
  unset_input_delay -clock host_clk $tester_inputs
  set_input_delay -clock core_clk -max 18.0 $tester_inputs
  set_input_delay -clock core_clk -min 2.0 $tester_inputs
  unset_path_exceptions -hold -from $scan_enable
  set_input_delay -clock core_clk -min 2.0 $scan_enable
  puts "shift hold: before repair"
  report_worst_slack -min

  repair_timing -hold -hold_margin 0.08 -max_iterations 1500
  puts "shift hold: after repair"
  report_worst_slack -min

  # repair_timing leaves the tester inputs' paths short (RSZ-0064), so each
  # pin still missing gets delay cells in front of it, about 0.6 ns apiece
  for {set round 0} {$round < 3} {incr round} {
    set misses {}
    foreach path [sta::find_timing_paths -from [concat $tester_inputs $scan_enable] -path_delay min -slack_max 0.0 \
      -group_path_count 1000 -endpoint_path_count 1] {
      lappend misses [list [$path pin] [$path slack]]
    }
    if {![llength $misses]} break
    set added 0
    foreach miss $misses {
      lassign $miss pin slack
      set count [expr {min(4, int(ceil((0.08 - $slack) / 0.6)))}]
      for {set index 0} {$index < $count} {incr index} {
        if {[catch {insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
          -buffer_name shift_hold_delay -net_name shift_hold_delay_net} message]} {
          puts "shift hold: no delay cell before [get_full_name $pin]: $message"
          break
        }
        incr added
      }
    }
    puts "shift hold: round $round, [llength $misses] pins behind $added delay cells"
    if {!$added} break
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -min
  }

  unset_input_delay -clock core_clk $tester_inputs
  unset_input_delay -clock core_clk $scan_enable
  set_input_delay -clock host_clk -max 18.0 $tester_inputs
  set_input_delay -clock host_clk -min 2.0 $tester_inputs
  set_false_path -hold -from $scan_enable
  set_case_analysis 0 [get_ports test_mode_i]
  set_case_analysis 0 [get_pins u_pad_test_mode_i/p2c]
}

# Output pads beside the keep-out are reached around it, through the channel
# between the core and the pads, which is out of any row's reach. Each such
# pad is driven from a buffer at the keep-out's nearest corner, so that no
# repair needs a buffer in the channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set keepout_x [expr {[$core xMax] - [$core dx] / 4}]
set keepout_y [expr {[$core yMax] - [$core dy] / 4}]
set inset [expr {10 * $dbu}]
estimate_parasitics -placement
foreach pad [$block getInsts] {
  if {![[$pad getMaster] isPad] || [$pad findITerm c2p] eq "NULL"} continue
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > [$core yMax] && $x > $keepout_x} {
    set location [list [expr {double($keepout_x - $inset) / $dbu}] [expr {double([$core yMax] - $inset) / $dbu}]]
  } elseif {$x > [$core xMax] && $y > $keepout_y} {
    set location [list [expr {double([$core xMax] - $inset) / $dbu}] [expr {double($keepout_y - $inset) / $dbu}]]
  } else {
    continue
  }
  set name [string map {/ _} [$pad getName]]_drive
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$pad getName]/c2p] \
    -buffer_name $name -net_name ${name}_net -location $location
  puts "keep-out: [$pad getName] driven from a buffer at $location"
}
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes
detailed_placement

# nets whose pins span the keep-out
set ::keepout_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  set x0 [$core xMax]
  set y0 [$core yMax]
  set x1 [$core xMin]
  set y1 [$core yMin]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 > $keepout_x && $y1 > $keepout_y && $x0 < [$core xMax] && $y0 < [$core yMax]} {
    $net setDoNotTouch 1
    lappend ::keepout_nets $net
  }
}
puts "keep-out: [llength $::keepout_nets] nets span the keep-out and are left out of the repair"

# The antenna repair puts diodes on those nets too, which a dont-touch net
# refuses (ODB-0373), so it runs after the stage, once they are released.
set ::antenna_iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""
set ::env(POST_GLOBAL_ROUTE_TCL) [file join [file dirname [info script]] global_route_antennas.tcl]

