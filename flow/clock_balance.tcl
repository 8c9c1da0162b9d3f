# The tree builder balances its branches on straight wires. Global routing takes
# the trunks that cross a flat macro round its end, and in the release run the
# south half of core_clk arrived up to 0.9 ns after the north half. Each branch
# point of the core clock trees, from the pad on, is balanced here on global-route parasitics, by a
# chain of buffers in front of every early child.
set ::balance_cell sg13g2_buf_8
set ::balance_threshold 0.08
set ::balance_passes 2
set ::balance_max_chain 12

proc balance_pass_through {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc balance_is_gate {master} {
  return [expr {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}}]
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# a child is {pin kind sum count children}
proc balance_tree {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      lappend children [list $name fixed 0.0 0 {}]
      continue
    }
    if {[balance_pass_through $master] || ([balance_is_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [balance_output $inst]
      if {$output eq "NULL"} continue
      set below [balance_tree [$output getNet]]
      set sum 0.0
      set count 0
      foreach child $below {
        set sum [expr {$sum + [lindex $child 2]}]
        incr count [lindex $child 3]
      }
      lappend children [list $name branch $sum $count $below]
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin is_register_clock]} {
      lappend children [list $name register [get_property $pin arrival_max_rise] 1 {}]
    } else {
      lappend children [list $name fixed 0.0 0 {}]
    }
  }
  return $children
}

# Children are balanced bottom up to the latest mean among them. SRAM clock
# pins count for nothing, so their branch keeps its own lead.
proc balance_plan {children} {
  set planned {}
  set latest -1e9
  foreach child $children {
    lassign $child pin kind sum count below
    if {$kind eq "branch"} {
      lassign [balance_plan $below] sum count
    }
    if {$kind ne "fixed" && $count > 0} {
      set latest [expr {max($latest, $sum / $count)}]
    }
    lappend planned [list $pin $kind $sum $count]
  }
  set total 0.0
  set total_count 0
  foreach child $planned {
    lassign $child pin kind sum count
    if {$count == 0} continue
    set lag [expr {$latest - $sum / $count}]
    if {$kind eq "branch" && $lag > $::balance_threshold} {
      lappend ::balance_insertions [list $pin $lag]
      set sum [expr {$sum + $lag * $count}]
    }
    set total [expr {$total + $sum}]
    incr total_count $count
  }
  return [list $total $total_count]
}

proc balance_spread {label} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 50} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "clock balance: %s, %d clock pins, arrival p1 %.3f p50 %.3f p99 %.3f max %.3f ns" $label $count \
    [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count / 2}]] \
    [lindex $arrivals [expr {$count - 1 - $count / 100}]] [lindex $arrivals end]]
}

proc balance_clock_tree {} {
  set block [ord::get_db_block]
  set pad [$block findInst u_pad_core_clk_i]
  if {$pad eq "NULL"} {
    error "clock balance: core clock pad not found"
  }
  set root [[$pad findITerm p2c] getNet]
  balance_spread "before"

  # a buffer's delay at the slow corner is measured once on the first chain
  set step 0.12
  for {set pass 1} {$pass <= $::balance_passes} {incr pass} {
    set ::balance_insertions {}
    balance_plan [balance_tree $root]
    set added 0
    foreach insertion $::balance_insertions {
      lassign $insertion name lag
      set length [expr {min($::balance_max_chain, max(1, round($lag / $step)))}]
      set pin [get_pins $name]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      for {set index 0} {$index < $length} {incr index} {
        insert_buffer -buffer_cell $::balance_cell -load_pins $pin -location $location \
          -buffer_name clkbalance -net_name clkbalance_net
      }
      incr added $length
    }
    puts "clock balance: pass $pass, [llength $::balance_insertions] branches delayed by $added buffers"
    if {!$added} break

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    balance_spread "after pass $pass"
  }
}

# Leaf nets whose driver is already an sg13g2_buf_16 or a clock gate and whose
# registers lie several hundred microns apart reach the far registers with a
# clock-pin slew over the 150 ps bar at typical (run 18: 40 pins, up to 295 ps),
# and the flow's repairs leave clock nets alone. Each register whose clock-pin
# slew at the slow corner is above the limit below gets a buffer of its own
# beside it, so that its clock pin is driven over a short wire. The limit is
# 0.18 ns at slow, about 0.13 ns at typical, which leaves room for the routed
# wire.
set ::leaf_cell sg13g2_buf_4
set ::leaf_limit 0.18

proc clock_leaf_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::leaf_limit} {
      lappend pins $pin
    }
  }
  puts [format "clock leaves: %d register clock pins over %.2f ns at slow, worst %.3f ns" \
    [llength $pins] $::leaf_limit $worst]
  if {![llength $pins]} return
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $::leaf_cell -load_pins $pin -location $location \
      -buffer_name clkleaf -net_name clkleaf_net
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set left 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::leaf_limit} {
      incr left
    }
  }
  puts [format "clock leaves: %d buffers added, %d pins still over, worst %.3f ns" [llength $pins] $left $worst]
}
