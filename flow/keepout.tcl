# Repair buffers can land in the keep-out or in the channel beyond the core,
# where no row is within the legalizer's reach (DPL-0036). Each such cell is
# moved to the nearest point of the core outside the keep-out before
# legalization.
proc ::clear_keepout {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set keepout_x [expr {[$core xMax] - [$core dx] / 4}]
  set keepout_y [expr {[$core yMax] - [$core dy] / 4}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - $height))}]
    if {$x + $width > $keepout_x && $y + $height > $keepout_y} {
      if {$x + $width - $keepout_x < $y + $height - $keepout_y} {
        set x [expr {$keepout_x - $width}]
      } else {
        set y [expr {$keepout_y - $height}]
      }
    }
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      if {$moved < 20} {
        puts "keep-out: [$inst getName] ([[$inst getMaster] getName]) moved to [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
      }
      incr moved
    }
  }
  puts "keep-out: $moved cells moved out before legalization"
}
