# slivers of row left between two halos would carry followpins that no strap reaches
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 20

# Rows end at the keep-out, so no cell, well or followpin enters it. A row whose
# top rail, 0.44 um wide on its edge, would reach into the keep-out ends there
# too, because the grid cuts that rail at the keep-out and its cells lose VDD.
# The cells' NWell reaches 0.24 um beyond their sides and 0.39 um beyond the
# edge of the row that holds it, so a row ends 0.24 um short of the keep-out's
# west edge, and one whose edge lies within 0.39 um below the keep-out ends there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edge [expr {[$core dx] / 4}]
set keepout_x [expr {[$core xMax] - $edge}]
set keepout_y [expr {[$core yMax] - $edge}]
set rail [expr {round(0.22 * $dbu)}]
set well_x [expr {round(0.24 * $dbu)}]
set well_y [expr {round(0.39 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + max($rail, $well_y) <= $keepout_y || [$box xMax] + $well_x <= $keepout_x} continue
  set site [$row getSite]
  set x [$box xMin]
  set count [expr {($keepout_x - $well_x - $x) / [$site getWidth]}]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count [$site getWidth]
  }
}
