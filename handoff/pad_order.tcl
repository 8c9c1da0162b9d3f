foreach name {HANDOFF_ODB HANDOFF_PAD_CSV HANDOFF_PAD_RST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pad order: $name is not set"
  }
}
if {![file readable $::env(HANDOFF_ODB)]} {
  error "pad order: $::env(HANDOFF_ODB) is missing"
}
set expected [expr {[info exists ::env(HANDOFF_PAD_COUNT)] ? $::env(HANDOFF_PAD_COUNT) : 62}]
set source_note [expr {[info exists ::env(HANDOFF_SOURCE_NOTE)] && $::env(HANDOFF_SOURCE_NOTE) ne "" ? " $::env(HANDOFF_SOURCE_NOTE)" : ""}]

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# function by port or supply net, %d taking the bit index
set functions {
  core_clk_i {Core clock, 133 MHz (25 MHz in scan shift)}
  core_rst_n_i {Core reset, active low}
  smp_clk_i {Sample clock, 5.333 MHz}
  smp_sync_i {Sample channel 0 marker}
  smp_data_i {Sample data bit %d}
  host_clk_i {Host clock, 25 MHz}
  host_rst_n_i {Host reset, active low}
  host_rx_valid_i {Host receive valid}
  host_rx_data_i {Host receive data bit %d, scan input of chain %d}
  host_rx_ready_o {Host receive ready}
  host_tx_valid_o {Host transmit valid}
  host_tx_sop_o {Host transmit start of packet}
  host_tx_data_o {Host transmit data bit %d, scan output of chain %d}
  mbist_done_o {Memory BIST done}
  mbist_pass_o {Memory BIST pass}
  test_mode_i {Test mode, low in operation}
  scan_en_i {Scan enable}
  VDD {Core supply, 1.2 V}
  VSS {Core ground}
  IOVDD {Pad ring supply, 3.3 V}
  IOVSS {Pad ring ground}
}

proc side_of {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# bond pads by side
set bond_pads {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm pad]
  if {[[$inst getMaster] getType] eq "COVER" && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict lappend bond_pads [side_of [$inst getBBox]] $inst
  }
}

# Each pad is matched to the bond pad in front of it, whose net is the port's
# for a signal pad and the supply's for a supply pad.
set pads {}
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] eq "PAD_SPACER"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set side [side_of $box]
  set across [expr {$side in {south north}}]
  set low [expr {$across ? [$box xMin] : [$box yMin]}]
  set high [expr {$across ? [$box xMax] : [$box yMax]}]
  set found {}
  foreach bond [expr {[dict exists $bond_pads $side] ? [dict get $bond_pads $side] : {}}] {
    set bond_box [$bond getBBox]
    set bond_low [expr {$across ? [$bond_box xMin] : [$bond_box yMin]}]
    set bond_high [expr {$across ? [$bond_box xMax] : [$bond_box yMax]}]
    if {min($high, $bond_high) > max($low, $bond_low)} {
      lappend found $bond
    }
  }
  if {[llength $found] != 1} {
    lappend problems "$name has [llength $found] bond pads in front of it"
    continue
  }
  set bond [lindex $found 0]
  set net [[$bond findITerm pad] getNet]
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    lappend problems "$name is on net [$net getName], which has [llength $ports] ports"
    continue
  }
  set port [[lindex $ports 0] getName]
  if {![regexp {^([A-Za-z_]+?)(?:\[(\d+)\])?$} $port -> base index] || ![dict exists $functions $base]} {
    lappend problems "$name carries $port, which has no function in the table"
    continue
  }
  set function [string map [list %d [expr {$index eq "" ? "" : $index}]] [dict get $functions $base]]
  set bond_box [$bond getBBox]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $dbu}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $dbu}]
  set position [expr {($low + $high) / 2.0 / $dbu}]
  lappend pads [list $side $position $bond_x $bond_y [string map {\\ {}} $name] [$master getName] $port $function]
}

# every signal port on exactly one pad
set seen {}
foreach pad $pads {
  dict incr seen [lindex $pad 6]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  set count [expr {[dict exists $seen [$port getName]] ? [dict get $seen [$port getName]] : 0}]
  if {$count != 1} {
    lappend problems "port [$port getName] is on $count pads"
  }
}
if {[llength $pads] != $expected} {
  lappend problems "[llength $pads] pads, $expected expected"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "pad order: $problem"
  }
  error "pad order: [llength $problems] problems in $::env(HANDOFF_ODB)"
}

# Pads are numbered counter-clockwise from the north end of the west side.
set ordered {}
foreach {side direction} {west -decreasing south -increasing east -increasing north -decreasing} {
  set row {}
  foreach pad $pads {
    if {[lindex $pad 0] eq $side} {
      lappend row $pad
    }
  }
  lappend ordered {*}[lsort -real $direction -index 1 $row]
}

set csv [open $::env(HANDOFF_PAD_CSV) w]
puts $csv "number,side,position_um,bond_x_um,bond_y_um,instance,cell,net,function"
set rst [open $::env(HANDOFF_PAD_RST) w]
puts $rst "Pad order\n=========\n"
puts $rst "This table is generated by handoff/pad_order.tcl from the final database (6_final.odb)$source_note. The pad ring itself is placed by flow/padring.tcl."
puts $rst "Pads are numbered counter-clockwise from the north end of the west side. The position is the pad cell's centre along its side, and every coordinate is in um from the die origin at the southwest corner."
puts $rst "\n.. list-table::\n   :header-rows: 1\n"
foreach heading {No. Side Position "Bond pad centre" "Pad cell" Net Function} {
  puts $rst [expr {$heading eq "No." ? "   * - $heading" : "     - $heading"}]
}
set number 0
foreach pad $ordered {
  incr number
  lassign $pad side position bond_x bond_y instance cell port function
  set position [format %.1f $position]
  set bond [format "%.1f, %.1f" $bond_x $bond_y]
  puts $csv [join [list $number $side $position [format %.1f $bond_x] [format %.1f $bond_y] $instance $cell $port "\"$function\""] ,]
  puts $rst "   * - $number\n     - $side\n     - $position\n     - $bond\n     - $cell\n     - ``$port``\n     - $function"
}
close $csv
close $rst
puts "pad order: $number pads written to $::env(HANDOFF_PAD_RST) and $::env(HANDOFF_PAD_CSV)"
