source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_func.odb shift.sdc
source [file join [file dirname [info script]] keepout.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]

# cells that the functional session changed
set changed [dict create]
set fd [open $::env(RESULTS_DIR)/5_4_eco_func.txt]
foreach line [split [read $fd] \n] {
  if {[regexp {^(sized|new|swapped) (.+)$} $line -> kind name]} {
    dict set changed $name 1
  }
}
close $fd
puts "eco: [dict size $changed] cells changed in the functional mode"

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill cells removed"

proc ::connections {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set masters [dict create]
set locations [dict create]
set nets [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
  dict set nets [$inst getName] [connections $inst]
}

# The routing stage's layer adjustments would take the tracks of the routed
# wires a second time.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
log_cmd global_route -start_incremental

# The functional session's cells are nudged so that the incremental route
# counts their nets as changed. A pass on a routed database meets FIRM antenna
# diodes among them (a diode on a merged net), which cannot move (ODB-0359).
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 480}] $y
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# The parasitics follow the nudge, which leaves their nets' estimates invalid,
# and a repair then stops at once on them (EST-0104) unless an earlier repair
# has brought them up to date.
estimate_parasitics -placement
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
puts "eco: shift before"
report_worst_slack -max
report_worst_slack -min

# scan shift, with the tester outputs timed from core_clk
log_cmd repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -max_iterations 500 -verbose
log_cmd repair_timing -hold -hold_margin 0.05 -max_iterations 2000 -verbose
puts "eco: shift after"
report_worst_slack -max
report_worst_slack -min

# only changed cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name] || [dict exists $changed $name]} continue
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

# wires of every net on a changed, new or moved cell go
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || ![dict exists $masters $name]
      || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $locations $name] ne [$inst getLocation]
      || [dict get $nets $name] ne [connections $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: [dict size $touched] nets touched, $cleared wires removed"

# Every signal net must have wires or a route guide before the detailed route,
# or it stays open.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets have neither wires nor a route guide: [lrange $unguided 0 9]"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1]
log_cmd detailed_route {*}$route_args

# Diodes are legalized with every other cell held. The routing stage leaves a
# few nets over the ratio after its one round, so more rounds run here: a
# round of repair_antennas while check_antennas finds a violation, else a round
# of diodes at the gate inputs within the margin of the limit
# (antenna_margin.tcl), each followed by the detailed route.
source [file join [file dirname [info script]] antenna_margin.tcl]
set antenna_margin 3
proc ::lock_placed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}
set margin_rounds 0
for {set round 0} {$round < 6} {incr round} {
  if {[check_antennas]} {
    set locked [lock_placed $block]
    set diodes [repair_antennas]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$diodes} break
  } else {
    set pins [antenna_margin_pins $antenna_margin]
    if {![llength $pins]} break
    if {$margin_rounds == 2} {
      foreach pin $pins {
        lassign $pin iterm ratio limit layer
        puts "eco: left within the margin: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $ratio of $limit on $layer"
      }
      break
    }
    incr margin_rounds
    # The new diodes' nets are routed again whole, as the functional
    # session's nets are above.
    log_cmd global_route -start_incremental
    set locked [lock_placed $block]
    set diode_nets [antenna_margin_diodes $pins]
    log_cmd detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    log_cmd global_route -end_incremental -congestion_iterations 30 -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_margin.rpt
    dict for {name net} $diode_nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: [dict size $diode_nets] nets routed again for margin diodes"
  }
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
