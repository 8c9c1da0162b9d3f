read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set above {TopVia1 TopMetal1 TopVia2 TopMetal2}
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc location {x y} {
  global dbu
  return [format "(%.2f, %.2f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# routed wires and vias of every signal and clock net
set decoder [odb::dbWireDecoder]
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    set layer ""
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[[$decoder getVia] getTopLayer] getName]
      } elseif {[$decoder getLayer] ne "NULL"} {
        set layer [[$decoder getLayer] getName]
      }
      if {$layer in $above && $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        lassign [$decoder getPoint] x y
        fail "net [$net getName] is routed on $layer at [location $x $y]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [[[$box getTechVia] getTopLayer] getName] : [[$box getTechLayer] getName]}]
      if {$layer in $above} {
        fail "net [$net getName] has a special wire on $layer at [location [$box xMin] [$box yMin]]"
      }
    }
  }
}
if {$routed_nets == 0} {
  fail "no routed signal nets in $::env(ROUTED_ODB)"
}

# a port above Metal5 must be the bond pad of a pad cell on the same net
set pad_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bond_pads {}
  set pad_cells 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set type [[$inst getMaster] getType]
    if {$type eq "COVER"} {
      lappend bond_pads $inst
    } elseif {[string match PAD* $type]} {
      incr pad_cells
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $above} {
        continue
      }
      set on_bond_pad 0
      foreach inst $bond_pads {
        set pad_box [$inst getBBox]
        if {[$box xMin] >= [$pad_box xMin] && [$box xMax] <= [$pad_box xMax] &&
            [$box yMin] >= [$pad_box yMin] && [$box yMax] <= [$pad_box yMax]} {
          set on_bond_pad 1
        }
      }
      if {!$on_bond_pad || $pad_cells == 0} {
        fail "port [$bterm getName] has a pin on $layer at [location [$box xMin] [$box yMin]] that is not the bond pad of a pad cell"
      } else {
        incr pad_ports
      }
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "routed layer check: [llength $failures] failures"
  exit 1
}
puts "routed layer check passed: $routed_nets of $signal_nets signal and clock nets routed on Metal1 to Metal5, $pad_ports port pins above Metal5, each the bond pad of a pad cell"
