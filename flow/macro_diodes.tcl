# Antenna diodes for the SRAM macros. check_antennas does not see the metal
# and gates inside a macro, and an SRAM's own wire behind an input pin takes up
# to 41 % of the kit's ratio limit, so the repair after routing cannot be left
# to find these nets. Each signal input of a macro gets a diode in the nearest
# row beyond the macro's halo, on the side of the pin, and each gate input that
# a macro output drives gets a diode beside its cell. The legalization that
# follows puts them on sites. A new route moves faults from net to net, so
# every such pin gets one, not only those that a check flags.
proc macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "macro diodes: no sg13g2_antennanp in the libraries" }
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set inputs 0
  set loads 0
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        # the nearest row beyond the halo, on the macro's side that holds the pin
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set sides [list \
          [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $halo - $width}] [expr {$py - $height / 2}]] \
          [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $halo}] [expr {$py - $height / 2}]] \
          [list [expr {$py - [$box yMin]}] [expr {$px - $width / 2}] [expr {[$box yMin] - $halo - $height}]] \
          [list [expr {[$box yMax] - $py}] [expr {$px - $width / 2}] [expr {[$box yMax] + $halo}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
        macro_diode $block $master $net [expr {[incr count]}] $x $y $core
        incr inputs
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [[$cell getMaster] isBlock]
              || [[$cell getMaster] getType] eq "CORE_ANTENNACELL"} continue
          lassign [$cell getLocation] x y
          macro_diode $block $master $net [expr {[incr count]}] $x $y $core
          incr loads
        }
      }
    }
  }
  puts "macro diodes: $inputs at macro inputs, $loads at gates that macro outputs drive"
  if {!$inputs || !$loads} { error "macro diodes: none placed at macro inputs or at the gates they drive" }
}

# one diode on net at (x, y), kept inside the core
proc macro_diode {block master net index x y core} {
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set diode [odb::dbInst_create $block $master macro_diode_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $touch
}
