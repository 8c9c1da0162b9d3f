# ORFS sources this file inside a procedure, and the procedures below share these
global block dbu core_x core_y pin_orient

set block [ord::get_db_block]

# scan flip-flops go in before the grid, which scan_replace does not survive
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Every scan flip-flop takes its enable from the scan_en_i pad now. Scan data
# stays open until the chains are stitched after global placement.
set scan_enable_pin [[$block findInst u_pad_scan_en_i] findITerm p2c]
set scan_enable [$scan_enable_pin getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_pin connect $scan_enable
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SCE]
  if {[$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
  }
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set keepout [expr {$width / 4}]
set halo $::env(MACRO_HALO)

# Keep-out for the process monitor and trim fuses. Cells are blocked here and the
# rows are cut later; routing is obstructed up to the TopMetal1 via, so only
# TopMetal1 and TopMetal2 cross it.
set keepout_box [list [expr {$core_x + $width - $keepout}] [expr {$core_y + $height - $keepout}] \
  [expr {$core_x + $width}] [expr {$core_y + $height}]]
create_blockage -region $keepout_box
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1} {
  lassign $keepout_box x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Every macro's pins are on the bottom edge of its LEF, so the orientation
# follows from the side that the pins must face.
set pin_orient {south R0 north MX east R90 west R270}

# flat names keep the hierarchy separator escaped
proc find_macro {path} {
  global block
  set inst [$block findInst [string map {/ \\/} $path]]
  if {$inst eq "NULL"} {
    error "floorplan: no macro $path"
  }
  return $inst
}

proc place_sram {name x y pins} {
  global block dbu core_x core_y pin_orient
  set inst [find_macro $name]
  set master [$inst getMaster]
  if {![$master isBlock]} {
    error "floorplan: $name is not a macro"
  }
  set site_x 0.48
  set site_y 3.78
  set x [expr {$core_x + floor($x / $site_x) * $site_x}]
  set y [expr {$core_y + floor($y / $site_y) * $site_y}]
  $inst setOrient [dict get $pin_orient $pins]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc macro_size {name} {
  global block dbu
  set master [[find_macro $name] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Logic bands lie in front of the pin edges and channels between macros. Macros
# snap down to the row grid, so a channel carries one row height over two halos.
set band 200

# The decoder's logic does not fit a 200 um band between the survivor banks,
# and what the placer puts behind a bank reaches its pins only round the
# bank's end, 800 um away. Its band is sized for the decoder.
set decoder_band 600
set channel [expr {2 * $halo + 3.78}]
lassign [macro_size u_core/u_smp_mem0/u_macro] mem_w mem_h
lassign [macro_size u_core/u_fft_dly0/u_macro] fft_w fft_h
lassign [macro_size u_core/u_surv0/u_macro] surv_w surv_h

# sample memories, two on the west edge and two on the south edge, beside the front end
set start 400
place_sram u_core/u_smp_mem0/u_macro 0 $start east
place_sram u_core/u_smp_mem1/u_macro 0 [expr {$start + $mem_w + $channel}] east
place_sram u_core/u_smp_mem2/u_macro $start 0 north
place_sram u_core/u_smp_mem3/u_macro [expr {$start + $mem_w + $channel}] 0 north

# channel memories, two on the north edge and two on the east edge, ending at the keep-out's halo
set start [expr {$width - $keepout - $halo - 2 * $mem_w - $channel}]
place_sram u_core/u_chn_mem0/u_macro $start [expr {$height - $mem_h}] south
place_sram u_core/u_chn_mem1/u_macro [expr {$start + $mem_w + $channel}] [expr {$height - $mem_h}] south
set start [expr {$height - $keepout - $halo - 2 * $mem_w - $channel}]
place_sram u_core/u_chn_mem2/u_macro [expr {$width - $mem_h}] $start west
place_sram u_core/u_chn_mem3/u_macro [expr {$width - $mem_h}] [expr {$start + $mem_w + $channel}] west

# FFT delay lines face each other across the FFT datapath
set fft_x [expr {$mem_h + $band}]
set fft_y [expr {$mem_h + $band}]
place_sram u_core/u_fft_dly0/u_macro $fft_x $fft_y north
place_sram u_core/u_fft_dly1/u_macro $fft_x [expr {$fft_y + $fft_h + $band}] south

# survivor banks face each other across the add-compare-select array
set surv_x [expr {$width - $keepout - $halo - $surv_w}]
set surv_top [expr {$height - $mem_h - $band}]
place_sram u_core/u_surv1/u_macro $surv_x [expr {$surv_top - $surv_h}] south
place_sram u_core/u_surv0/u_macro $surv_x [expr {$surv_top - 2 * $surv_h - $decoder_band}] north

# every macro inside the core, clear of the keep-out and of the others' halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  error "floorplan: [llength $macros] macros placed, 12 expected"
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  if {$x1 > [lindex $keepout_box 0] * $dbu && $y1 > [lindex $keepout_box 1] * $dbu} {
    error "floorplan: [$inst getName] enters the keep-out"
  }
  set gap [expr {round(2 * $halo * $dbu)}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] u0 v0 u1 v1
    if {$x0 < $u1 + $gap && $u0 < $x1 + $gap && $y0 < $v1 + $gap && $v0 < $y1 + $gap} {
      error "floorplan: [$inst getName] is within [expr {2 * $halo}] um of [$other getName]"
    }
  }
}
