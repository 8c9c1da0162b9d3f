foreach name {HANDOFF_ODB HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
if {![file readable $::env(HANDOFF_ODB)]} {
  error "views: $::env(HANDOFF_ODB) is missing"
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set top [$block getName]

# every port stands on a pin shape, or the abstract has nothing to bond to
foreach port [$block getBTerms] {
  set shapes 0
  foreach pin [$port getBPins] {
    incr shapes [llength [$pin getBoxes]]
  }
  if {$shapes == 0} {
    error "views: port [$port getName] has no pin shape in $::env(HANDOFF_ODB)"
  }
}

# The abstract keeps the real shapes, so the ports stand on their bond pads and
# the keep-out's own obstruction is drawn on Metal1 to Metal5.
write_abstract_lef $::env(HANDOFF_OUT)/$top.lef

# Fill, decap, antenna diodes, pad fillers, corners and bond pads are left out
# of the plain netlist, as in the flow's own. The netlist with supply pins keeps
# every instance.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "views: left out of the plain netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)/$top.v
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)/$top.pg.v
