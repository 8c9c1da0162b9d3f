foreach name {HANDOFF_ODB HANDOFF_FLOORPLAN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "floorplan: $name is not set"
  }
}
if {![file readable $::env(HANDOFF_ODB)]} {
  error "floorplan: $::env(HANDOFF_ODB) is missing"
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}

# one object a line, in um
set lines [list "dbu\t$dbu"]
lappend lines [join [concat die [microns [$block getDieArea]]] \t]
lappend lines [join [concat core [microns [$block getCoreArea]]] \t]

# The keep-out is the routing obstruction that the floorplan draws on Metal1.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1"} {
    lappend keepout [join [concat keepout [microns $box]] \t]
  }
}
if {[llength $keepout] != 1} {
  error "floorplan: [llength $keepout] obstructions on Metal1, one keep-out expected"
}
lappend lines {*}$keepout

set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    lappend lines [join [concat macro $name [$master getName] [$inst getOrient] [microns [$inst getBBox]]] \t]
    incr macros
  }
}
if {$macros == 0} {
  error "floorplan: no macro found"
}

set out [open $::env(HANDOFF_FLOORPLAN) w]
puts $out [join $lines \n]
close $out
puts "floorplan: $macros macros written to $::env(HANDOFF_FLOORPLAN)"
