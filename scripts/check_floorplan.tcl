read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc flow_setting {name} {
  set config [open $::env(FLOW_CONFIG)]
  set text [read $config]
  close $config
  if {![regexp -line "^export $name\\s*:?=\\s*(.*)$" $text -> value]} {
    error "check_floorplan: $name is not set in $::env(FLOW_CONFIG)"
  }
  return [string trim $value]
}

# utilization, cells without fill or decap plus macros, over the whole core
set target 52.0
set tolerance 2.0
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width [um [$core dx]]
set height [um [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "utilization %.2f %% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
  $utilization $cell_area $macro_area $width $height]
if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.2f %% is not within %.1f of %.1f %%" $utilization $tolerance $target]
}

# square core, to one row
if {abs($width - $height) > 3.78} {
  fail [format "core is %.2f by %.2f um, not square" $width $height]
}

# keep-out, a quarter of the core width at the northeast corner
set side [expr {[$core dx] / 4}]
set keepout [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
proc in_keepout {x0 y0 x1 y1} {
  global keepout
  lassign $keepout u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "instance [$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "row [$row getName] enters the keep-out"
  }
}
# A standard cell's NWell reaches 0.24 um beyond its sides and 0.39 um beyond
# its edge on the well's side, the top when it stands upright (R0, MY) and the
# bottom when flipped (MX, R180).
set well_x [expr {round(0.24 * $dbu)}]
set well_y [expr {round(0.39 * $dbu)}]
set wells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[$inst getOrient] in {R0 MY}} {
    incr y1 $well_y
  } else {
    incr y0 -$well_y
  }
  if {[in_keepout [expr {[$box xMin] - $well_x}] $y0 [expr {[$box xMax] + $well_x}] $y1]} {
    if {[incr wells] <= 5} {
      fail "the NWell of instance [$inst getName] reaches into the keep-out"
    }
  }
}
if {$wells > 5} {
  fail "the NWell of [expr {$wells - 5}] more instances reaches into the keep-out"
}
set low_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [[$via getBottomLayer] getName]
      } else {
        set layers [[$shape getTechLayer] getName]
      }
      if {![in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      foreach layer $layers {
        if {$layer in $low_layers} {
          fail "supply wire of [$net getName] on $layer enters the keep-out"
          break
        }
      }
    }
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign $keepout u0 v0 u1 v1
  if {[$box xMin] <= $u0 && [$box yMin] <= $v0 && [$box xMax] >= $u1 && [$box yMax] >= $v1} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer $low_layers {
  if {$layer ni $covered} {
    fail "no routing obstruction on $layer covers the keep-out"
  }
}

# pad sides and order, as written in the chip's RTL
set rtl [open [file join [file dirname $::env(FLOW_CONFIG)] .. rtl ofdmrx_chip.sv]]
set side_name ""
set expected {}
foreach line [split [read $rtl] \n] {
  if {[regexp {//\s*(west|south|east|north) pads} $line -> side_name]} continue
  if {$side_name ne "" && [regexp {^\s*(?:\(\*\s*keep\s*\*\)\s*)?pad_\w+\s+(u_pad_\w+)} $line -> pad]} {
    dict lappend expected $side_name $pad
  } elseif {[string trim $line] eq ""} {
    set side_name ""
  }
}
close $rtl
if {[llength [concat {*}[dict values $expected]]] != 62} {
  fail "the chip's RTL lists [llength [concat {*}[dict values $expected]]] pads, 62 expected"
}
set die [$block getDieArea]
set reach [expr {round(400 * $dbu)}]
dict for {side_name pads} $expected {
  set positions {}
  foreach pad $pads {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
      fail "pad $pad is missing"
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [dict get {west 0 south 1 east 2 north 3} $side_name]
    set distance [lindex [list [expr {$x - [$die xMin]}] [expr {$y - [$die yMin]}] \
      [expr {[$die xMax] - $x}] [expr {[$die yMax] - $y}]] $edge]
    if {$distance > $reach} {
      fail "pad $pad is not on the $side_name side"
    }
    lappend positions [expr {$side_name in {west east} ? $y : $x}]
  }
  if {$positions ne [lsort -integer $positions]} {
    fail "pads on the $side_name side are out of order"
  }
}

# core supply: wires leave the core ring only for the own net's supply pads, and every one of those is fed
set ring {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getWireShapeType] ne "RING"} continue
      if {$ring eq ""} {
        set ring [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      lassign $ring x0 y0 x1 y1
      set ring [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
        [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
    }
  }
}
if {$ring eq ""} {
  fail "no core ring on VDD or VSS"
} else {
  lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
      lappend pads $inst
    }
  }
  foreach net_name {VDD VSS} {
    set prefix [string tolower "u_pad_${net_name}_"]
    set fed {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] >= $ring_x0 && [$shape yMin] >= $ring_y0 && [$shape xMax] <= $ring_x1 && [$shape yMax] <= $ring_y1} continue
        set layer [expr {[$shape isVia] ? "a via" : [[$shape getTechLayer] getName]}]
        set touched {}
        foreach pad $pads {
          set box [$pad getBBox]
          if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] && [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
            lappend touched [$pad getName]
          }
        }
        if {$touched eq ""} {
          fail "supply wire of $net_name on $layer leaves the core ring toward no pad"
        }
        foreach name $touched {
          if {[string match $prefix* $name]} {
            lappend fed $name
          } else {
            fail "supply wire of $net_name on $layer leaves the core ring toward $name"
          }
        }
      }
    }
    foreach pad $pads {
      set name [$pad getName]
      if {[string match $prefix* $name] && $name ni $fed} {
        fail "supply pad $name has no strap to the $net_name ring"
      }
    }
    puts "$net_name enters the core ring from [llength [lsort -unique $fed]] pads"
  }
}

# macros: pins face open logic, at least a halo from the core edge and from any other macro
set halo [expr {round([flow_setting MACRO_HALO] * $dbu)}]
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, 12 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 0
  set y0 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set x0 [expr {$x0 + ([$pin xMin] + [$pin xMax]) / 2}]
    set y0 [expr {$y0 + ([$pin yMin] + [$pin yMax]) / 2}]
    incr count
  }
  set dx [expr {double($x0) / $count - ([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {double($y0) / $count - ([$box yMin] + [$box yMax]) / 2}]
  if {abs($dx) / [$box getDX] > abs($dy) / [$box getDY]} {
    set facing [expr {$dx > 0 ? "east" : "west"}]
  } else {
    set facing [expr {$dy > 0 ? "north" : "south"}]
  }
  switch $facing {
    east {set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + 2 * $halo}] [$box yMax]]}
    west {set front [list [expr {[$box xMin] - 2 * $halo}] [$box yMin] [$box xMin] [$box yMax]]}
    north {set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + 2 * $halo}]]}
    south {set front [list [$box xMin] [expr {[$box yMin] - 2 * $halo}] [$box xMax] [$box yMin]]}
  }
  lassign $front u0 v0 u1 v1
  if {$u0 < [$core xMin] || $v0 < [$core yMin] || $u1 > [$core xMax] || $v1 > [$core yMax]} {
    fail "macro [$inst getName] has its pins toward the core edge ($facing)"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {$u0 < [$near xMax] && [$near xMin] < $u1 && $v0 < [$near yMax] && [$near yMin] < $v1} {
      fail "macro [$inst getName] has its pins toward [$other getName] ($facing)"
    }
  }
  puts "macro [$inst getName] [$inst getOrient], pins $facing"
}

# signal routing layers
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$bottom ne [flow_setting MIN_ROUTING_LAYER] || $top ne [flow_setting MAX_ROUTING_LAYER]} {
  fail "signals route on $bottom to $top, the flow sets [flow_setting MIN_ROUTING_LAYER] to [flow_setting MAX_ROUTING_LAYER]"
}
if {$bottom ni {Metal1 Metal2} || $top ne "Metal5"} {
  fail "signals route on $bottom to $top, not within Metal1 to Metal5"
}

# scan chains, from the host receive pads to the scan-out muxes, eight and balanced to one flip-flop
proc plain_name {inst} {
  return [string map {\\/ / \\[ [ \\] ]} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the cell behind a net's buffers and inverters, with the number of inversions
proc source_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    switch -glob [[$driver getMaster] getName] {
      sg13g2_buf_* {set net [[$driver findITerm A] getNet]}
      sg13g2_inv_* {set net [[$driver findITerm A] getNet]; set inverted [expr {!$inverted}]}
      default {return [list $driver $inverted]}
    }
  }
  return [list NULL $inverted]
}

# A clock is followed back to its pad. At a clock mux the test input A1 is
# taken, since it clocks the register in shift.
proc falls_in_shift {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while 1 {
    lassign [source_of $net] driver parity
    set inverted [expr {$inverted ^ $parity}]
    if {$driver eq "NULL"} {
      error "the clock of [plain_name $flop] has no driver"
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_IOPadIn {return $inverted}
      sg13g2_slgcp_* {set net [[$driver findITerm CLK] getNet]}
      sg13g2_mux2_* {set net [[$driver findITerm A1] getNet]}
      default {error "the clock of [plain_name $flop] passes through [[$driver getMaster] getName]"}
    }
  }
}

# scan pins reached from a net through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net 0]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dllrq* $master])
          || ($pin eq "A1" && [string match *u_scan_out_mux* [plain_name $inst]])} {
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  return $sinks
}

# first stages of the synchronizers, named by their instances in the RTL
set sync_names {}
foreach file [glob -nocomplain -directory [file join [file dirname $::env(FLOW_CONFIG)] .. rtl] *.sv] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {^\s*(?:sync_2ff|rst_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $name
  }
}
if {![llength $sync_names]} {
  fail "no sync_2ff or rst_sync instance found in the RTL"
  set sync_names none
}
set first_stage "(?:^|\[/.\])(?:[join [lsort -unique $sync_names] |])/stage\\\[0\\\]"

set scan_flops {}
set plain_flops 0
set first_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
    if {[regexp $first_stage [plain_name $inst]]} {
      incr first_stages
    }
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flip-flops are not scan flip-flops"
}
if {!$first_stages} {
  fail "no synchronizer first stage found among the scan flip-flops"
}

# every scan enable comes from scan_en_i
set enable_pad [$block findInst u_pad_scan_en_i]
set stray 0
set enable_sources [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    incr stray
    continue
  }
  if {![dict exists $enable_sources [$net getName]]} {
    dict set enable_sources [$net getName] [source_of $net]
  }
  lassign [dict get $enable_sources [$net getName]] driver inverted
  if {$enable_pad eq "NULL" || $driver ne $enable_pad || $inverted} {
    incr stray
  }
}
if {$stray} {
  fail "$stray scan enables are not driven by scan_en_i"
}

# shift edge of each scan flip-flop
set falling [dict create]
foreach inst $scan_flops {
  if {[catch {falls_in_shift $inst} result]} {
    fail "scan: $result"
    set result 0
  }
  dict set falling $inst $result
}
set falling_count [llength [lsearch -all [dict values $falling] 1]]

# walk each chain
set lengths {}
set on_chain [dict create]
set lockups 0
for {set bit 0} {$bit < 8} {incr bit} {
  set head [$block findInst u_pad_host_rx_data_i_$bit]
  set tail [$block findInst u_pad_host_tx_data_o_$bit]
  if {$head eq "NULL" || $tail eq "NULL"} {
    fail "scan chain $bit has no host_rx_data_i or host_tx_data_o pad"
    continue
  }
  lassign [source_of [[$tail findITerm c2p] getNet]] mux inverted
  if {$mux eq "NULL" || ![string match *u_scan_out_mux* [plain_name $mux]] || $inverted} {
    fail "u_pad_host_tx_data_o_$bit is not driven by a scan-out mux"
    continue
  }
  set net [[$head findITerm p2c] getNet]
  set length 0
  set last NULL
  set last_falls 1
  set lockup 0
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set where [expr {$last eq "NULL" ? "u_pad_host_rx_data_i_$bit" : [plain_name $last]}]
      fail "scan chain $bit [expr {[llength $sinks] ? "forks" : "stops"}] after $where, $length flip-flops in"
      break
    }
    lassign [lindex $sinks 0] iterm inverted
    set inst [$iterm getInst]
    if {$inverted} {
      fail "scan chain $bit is inverted ahead of [plain_name $inst]"
    }
    if {[string match *u_scan_out_mux* [plain_name $inst]]} {
      if {$inst ne $mux} {
        fail "scan chain $bit leaves on [plain_name $inst], not on the mux of host_tx_data_o\[$bit\]"
      } elseif {$last ne "NULL" && [regexp $first_stage [plain_name $last]]} {
        fail "scan chain $bit ends on the synchronizer stage [plain_name $last]"
      }
      lappend lengths $length
      break
    }
    if {[dict exists $on_chain $inst]} {
      fail "scan chain $bit meets [plain_name $inst] a second time"
      break
    }
    dict set on_chain $inst $bit
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      lassign [source_of [[$inst findITerm RESET_B] getNet]] tie inverted
      if {$tie eq "NULL" || ![string match sg13g2_tiehi* [[$tie getMaster] getName]] || $inverted} {
        fail "lockup latch [plain_name $inst] has RESET_B not tied high"
      }
      set lockup 1
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set falls [dict get $falling $inst]
    if {$falls && !$last_falls && !$lockup} {
      fail "falling-edge [plain_name $inst] follows rising-edge [plain_name $last] in scan chain $bit without a lockup latch"
    }
    set last $inst
    set last_falls $falls
    set lockup 0
    incr length
    set net [[$inst findITerm Q] getNet]
  }
}
set stitched [dict size $on_chain]
puts "scan chains [join $lengths { }], [llength $scan_flops] scan flip-flops, $falling_count falling-edge, $lockups lockup latches"
if {![llength $scan_flops]} {
  fail "no scan flip-flops"
} elseif {[llength $lengths] != 8} {
  fail "[llength $lengths] of 8 scan chains reach their scan-out mux"
} elseif {$stitched - $lockups != [llength $scan_flops]} {
  fail "scan chains from host_rx_data_i reach [expr {$stitched - $lockups}] of [llength $scan_flops] scan flip-flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains are not balanced to one flip-flop: [join $lengths { }]"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check passed"
