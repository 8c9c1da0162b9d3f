# A routed database with three planted faults, which check_routed_layers must
# refuse: a TopMetal1 segment on the first routed signal net, a TopMetal2 special wire
# on the core clock pad's net, and a port pin moved off its bond pad.
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
set x [expr {[$core xMin] + 400 * $dbu}]
set y [expr {[$core yMin] + 400 * $dbu}]
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 50 * $dbu}] $y
$encoder end

set clock [[$block findBTerm core_clk_i] getNet]
set strap [odb::dbSWire_create $clock ROUTED]
odb::dbSBox_create $strap [$tech findLayer TopMetal2] \
  [expr {[$core xMin] + 600 * $dbu}] [expr {[$core yMin] + 600 * $dbu}] \
  [expr {[$core xMin] + 700 * $dbu}] [expr {[$core yMin] + 610 * $dbu}] STRIPE

set pin [lindex [[$block findBTerm {host_tx_data_o[4]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$core xMax] - 70 * $dbu}] [$core yMin] [$core xMax] [expr {[$core yMin] + 70 * $dbu}]

write_db $::env(DAMAGED_ODB)
