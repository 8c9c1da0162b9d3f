# A placed database with six planted faults, which check_floorplan must refuse:
# a sample memory turned with its pins to the core edge, a cell moved into the
# keep-out, a second cell 0.12 um short of the keep-out's west edge, whose
# NWell reaches into it, two west pads swapped, a VDD strap from the core ring to a signal
# pad's rails, and the last two flip-flops of scan chain 0 moved to the end of chain 1.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

set memory [$block findInst {u_core\/u_smp_mem0\/u_macro}]
set box [$memory getBBox]
set x [$box xMin]
set y [$box yMin]
$memory setPlacementStatus PLACED
$memory setOrient R270
$memory setLocation $x $y

set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    lappend moved $inst
    if {[llength $moved] == 2} break
  }
}
lassign $moved inside beside
$inside setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]
set side [expr {[$core dx] / 4}]
set width [[$beside getBBox] getDX]
$beside setOrient R0
$beside setLocation [expr {[$core xMax] - $side - $width - 120}] [expr {[$core yMax] - $side + 20000}]

set first [$block findInst u_pad_smp_data_i_0]
set second [$block findInst u_pad_smp_data_i_1]
set first_box [$first getBBox]
set second_box [$second getBBox]
set first_y [$first_box yMin]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation [$first_box xMin] [$second_box yMin]
$second setLocation [$second_box xMin] $first_y

set pad [[$block findInst u_pad_smp_data_i_3] getBBox]
set dbu [$block getDbUnitsPerMicron]
set y [expr {([$pad yMin] + [$pad yMax]) / 2}]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer TopMetal2] \
  [expr {[$pad xMax] - 20 * $dbu}] [expr {$y - 10 * $dbu}] [expr {[$core xMin] - 30 * $dbu}] [expr {$y + 10 * $dbu}] IOWIRE

# the cell behind a net's buffers
proc source_of {net} {
  while 1 {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Two flip-flops move, so the chains differ by at least three whatever their
# lengths were.
proc move_tail {block} {
  set first_out [[source_of [[[$block findInst u_pad_host_tx_data_o_0] findITerm c2p] getNet]] findITerm A1]
  set second_out [[source_of [[[$block findInst u_pad_host_tx_data_o_1] findITerm c2p] getNet]] findITerm A1]
  set tail_net [$first_out getNet]
  set tail_in [[source_of $tail_net] findITerm SCD]
  set before_tail [$tail_in getNet]
  set second_tail [$second_out getNet]
  $first_out disconnect
  $first_out connect $before_tail
  $tail_in disconnect
  $tail_in connect $second_tail
  $second_out disconnect
  $second_out connect $tail_net
}

move_tail $block
move_tail $block

write_db $::env(DAMAGED_ODB)
