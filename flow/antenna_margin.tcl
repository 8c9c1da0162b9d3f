# Antenna diodes for gates just under the ratio limit. The kit's antenna deck
# on the stream, with a diode or driver counted only from the metal that joins
# it, reads some gates up to a few tenths of a percent above check_antennas's
# figure for the same wires, and repair_antennas on a detailed route repairs
# only the pins over the limit. Every gate input whose ratio in check_antennas
# reaches (100 - ANTENNA_MARGIN) % of its limit on any layer gets a diode
# beside its cell here.

# Gate area of each standard-cell input pin, "cell/pin" to um2, from the
# cells' LEF (the largest figure where a pin lists several).
proc antenna_gate_areas {} {
  set areas [dict create]
  set files [lsearch -all -inline -glob $::env(SC_LEF) *stdcell*]
  if {![llength $files]} { error "antenna margin: no standard-cell LEF in SC_LEF ($::env(SC_LEF))" }
  foreach file $files {
    set fd [open $file]
    set macro ""
    set pin ""
    foreach line [split [read $fd] \n] {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        set key $macro/$pin
        if {![dict exists $areas $key] || $area > [dict get $areas $key]} { dict set areas $key $area }
      }
    }
    close $fd
  }
  if {[dict size $areas] < 100} { error "antenna margin: [dict size $areas] gate areas read from $files" }
  return $areas
}

# An upper bound of a net's routed metal area in um2, from its wire: 0.2 um
# wide segments (the default width of Metal2 to Metal5), 0.05 um2 more at each
# point for the line ends, 0.2 um2 at each via for its landings and 1 um2 for
# each patch. The second figure is the via count.
proc antenna_metal_bound {wire dbu} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set extra 0.0
  set last ""
  set vias 0
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 { set last "" }
      4 - 5 {
        set point [$decoder getPoint]
        if {$last ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
        set extra [expr {$extra + 0.05}]
      }
      6 - 7 { set extra [expr {$extra + 0.2}]; incr vias }
      8 { set extra [expr {$extra + 1.0}] }
      12 break
      default {}
    }
  }
  return [list [expr {0.2 * $length / $dbu + $extra}] $vias]
}

# Gate inputs at or above the margin: a list of {iterm ratio limit layer}.
# A net is checked when one of its inputs has no gate area in the cells' LEF
# (a pad), when its metal bound over its smallest gate area reaches
# the margin's share of the metal limit (200), when four cuts (0.19 um square)
# at each via over that gate area reach the margin's share of the cut limit
# (20), or when it has a non-default rule; each is checked alone, with the checker's verbose report
# read back from a string.
proc antenna_margin_pins {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [antenna_gate_areas]
  set scale [expr {1.0 - $margin / 100.0}]
  set pins {}
  set checked 0
  set skipped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set gate ""
    set inputs 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
        incr inputs
        set key [$master getName]/[[$iterm getMTerm] getName]
        set area [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0}]
        if {$gate eq "" || $area < $gate} { set gate $area }
      }
    }
    if {!$inputs} continue
    lassign [antenna_metal_bound [$net getWire] $dbu] metal vias
    if {$gate > 0 && [$net getNonDefaultRule] eq "NULL" && $metal / $gate < $scale * 200 && 4 * $vias * 0.0361 / $gate < $scale * 20} {
      incr skipped
      continue
    }
    utl::redirectStringBegin
    set failed [catch {check_antennas -net [$net getName] -verbose} message]
    set report [utl::redirectStringEnd]
    if {$failed} { error "antenna margin: check_antennas failed on [$net getName]: $message" }
    incr checked
    set pin ""
    set layer ""
    set ratio ""
    set best [dict create]
    foreach line [split $report \n] {
      if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> pin]} {
      } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      } elseif {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([0-9.]+)\s*$} $line -> kind ratio]} {
      } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+)\s+\((.+)\)\s*$} $line -> limit what]} {
        if {$ratio eq "" || $pin eq ""} { error "antenna margin: unparsed report of [$net getName] at '$line'" }
        if {$limit > 0 && ![string match -nocase *side* $what] && $ratio >= $scale * $limit} {
          set fraction [expr {$ratio / $limit}]
          if {![dict exists $best $pin] || $fraction > [lindex [dict get $best $pin] 0]} {
            dict set best $pin [list $fraction $ratio $limit $layer]
          }
        }
        set ratio ""
      } elseif {[regexp {^\s*(Net:|\[INFO ANT-000[12]\])} $line] || [string trim $line] eq ""} {
      } else {
        error "antenna margin: unparsed report of [$net getName] at '$line'"
      }
    }
    dict for {name figure} $best {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "antenna margin: no instance for pin $name" }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "antenna margin: no pin $name" }
      if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
      lassign $figure fraction ratio limit layer
      lappend pins [list $iterm $ratio $limit $layer]
    }
  }
  if {!$checked} { error "antenna margin: no net checked" }
  puts "antenna margin: $checked nets checked, $skipped below the bound, [llength $pins] gate inputs at or above [expr {100 - $margin}] % of the limit"
  return $pins
}

# One diode on each listed pin's net, at the pin's cell, not yet on a site.
# Names continue from the highest margin_diode_N in the block. Returns the nets.
proc antenna_margin_diodes {pins} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "antenna margin: no sg13g2_antennanp in the libraries" }
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^margin_diode_([0-9]+)$} [$inst getName] -> n] && $n > $index} { set index $n }
  }
  set nets [dict create]
  foreach pin $pins {
    lassign $pin iterm ratio limit layer
    set net [$iterm getNet]
    set cell [$iterm getInst]
    lassign [$cell getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set diode [odb::dbInst_create $block $master margin_diode_[incr index]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $touch
    puts [format "antenna margin: margin_diode_%d on %s for %s/%s at %.2f of %.0f on %s" $index [$net getName] \
      [$cell getName] [[$iterm getMTerm] getName] $ratio $limit $layer]
    dict set nets [$net getName] $net
  }
  return $nets
}
