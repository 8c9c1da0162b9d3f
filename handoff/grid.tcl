foreach name {HANDOFF_ODB HANDOFF_GRID} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grid: $name is not set"
  }
}
if {![file readable $::env(HANDOFF_ODB)]} {
  error "grid: $::env(HANDOFF_ODB) is missing"
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wires by layer, kind and width, via arrays by layer pair and cut count
set lines [list [join {net kind layer shape direction size count pitch_um} \t]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    error "grid: $net_name has no special wiring in $::env(HANDOFF_ODB)"
  }
  set wires [dict create]
  set vias [dict create]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
          set cuts 1
        } else {
          set params [$via getViaParams]
          set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        }
        dict incr vias [list "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]" [$shape getWireShapeType] $cuts]
        continue
      }
      set across [expr {[$shape getDX] > [$shape getDY]}]
      set width [expr {($across ? [$shape getDY] : [$shape getDX]) / double($dbu)}]
      set centre [expr {$across ? [$shape yMin] + [$shape getDY] / 2 : [$shape xMin] + [$shape getDX] / 2}]
      dict lappend wires [list [[$shape getTechLayer] getName] [$shape getWireShapeType] \
        [expr {$across ? "horizontal" : "vertical"}] "[format %g $width] um"] $centre
    }
  }

  # the pitch is the commonest step between the distinct centres of one kind of strap
  foreach key [lsort [dict keys $wires]] {
    set centres [lsort -integer -unique [dict get $wires $key]]
    set steps [dict create]
    for {set index 1} {$index < [llength $centres]} {incr index} {
      dict incr steps [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
    }
    set pitch -
    if {[dict size $steps]} {
      set pitch [format %g [expr {[lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0] / double($dbu)}]]
    }
    lappend lines [join [concat $net_name wire $key [llength [dict get $wires $key]] $pitch] \t]
  }
  foreach key [lsort [dict keys $vias]] {
    lassign $key layers kind cuts
    lappend lines [join [list $net_name via $layers $kind - "$cuts cuts" [dict get $vias $key] -] \t]
  }
}

set out [open $::env(HANDOFF_GRID) w]
puts $out [join $lines \n]
close $out
puts "grid: [expr {[llength $lines] - 1}] kinds of wire and via written to $::env(HANDOFF_GRID)"
