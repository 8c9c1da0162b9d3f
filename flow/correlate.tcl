set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set odb $::env(CORRELATE_ODB)
set sdc [expr {[info exists ::env(CORRELATE_SDC)] ? $::env(CORRELATE_SDC) : "$flow_dir/sdc/func.sdc"}]
set rc [expr {[info exists ::env(CORRELATE_RC)] ? $::env(CORRELATE_RC) : "$flow_dir/layer_rc.tcl"}]
set report [expr {[info exists ::env(CORRELATE_REPORT)] ? $::env(CORRELATE_REPORT) : "[file rootname [file tail $odb]]_correlate.txt"}]
set endpoint_count [expr {[info exists ::env(CORRELATE_ENDPOINTS)] ? $::env(CORRELATE_ENDPOINTS) : 30}]
set net_count [expr {[info exists ::env(CORRELATE_NETS)] ? $::env(CORRELATE_NETS) : 20}]
set_thread_count [expr {min(4, [ord::thread_count])}]

# slow corner only, where sign-off's setup binds
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $odb
read_sdc $sdc
source $rc

# Clocks stay ideal in the flow's databases before the tree (stages 1 to 3).
set clocks [expr {[info exists ::env(CORRELATE_CLOCKS)] ? $::env(CORRELATE_CLOCKS) : \
  ([string index [file tail $odb] 0] < 4 ? "ideal" : "propagated")}]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Later stages add sources of parasitics: Steiner trees always, global-route
# guides from global routing on, and routed wires after detailed routing.
set routed 0
set guided 0
foreach db_net [$block getNets] {
  if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
    set routed 1
  }
  if {[llength [$db_net getGuides]]} {
    set guided 1
  }
  if {$routed && $guided} break
}

# A database written after a failed global route keeps guides that the
# estimator will not take (EST-0005), so the guides are tried first.
set notes {}
if {$guided && [catch {estimate_parasitics -global_routing} message]} {
  set guided 0
  lappend notes "global     not used: $message"
}
set sources {}
if {$routed || [info exists ::env(CORRELATE_SPEF)]} {
  lappend sources extracted
}
if {$guided} {
  lappend sources global
}
lappend sources placement

proc load_parasitics {source} {
  global report platform_dir
  switch $source {
    extracted {
      if {[info exists ::env(CORRELATE_SPEF)]} {
        read_spef $::env(CORRELATE_SPEF)
        return $::env(CORRELATE_SPEF)
      }
      # the flow's own rules, at nominal capacitance
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      set spef [file rootname $report].spef
      write_spef $spef
      read_spef $spef
      return "extract_parasitics $platform_dir/rcx_patterns.rules"
    }
    global {
      estimate_parasitics -global_routing
      return "estimate_parasitics -global_routing"
    }
    placement {
      estimate_parasitics -placement
      return "estimate_parasitics -placement"
    }
  }
}

proc slack_summary {} {
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  return [format "WNS %.3f ns, TNS %.1f ns" [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[lindex [[$::block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    return $pin
  }
  foreach port [get_ports -of_objects $net -filter "direction == input"] {
    return $port
  }
  return ""
}

proc net_loads {net} {
  return [concat [get_pins -of_objects $net -filter "direction == input"] \
    [get_ports -of_objects $net -filter "direction == output"]]
}

proc is_routing {name} {
  return [expr {[[$::tech findLayer $name] getRoutingLevel] > 0}]
}

# Lengths in um by routing layer and via counts by cut layer, from a list
# that has one entry for each layer of the technology
proc layer_lengths {lengths} {
  set result {}
  set index 0
  foreach layer [$::tech getLayers] {
    set length [lindex $lengths $index]
    if {$length > 0} {
      if {[$layer getRoutingLevel] > 0} {
        dict set result [$layer getName] [microns $length]
      } elseif {[$layer getType] eq "CUT"} {
        dict set result [$layer getName] $length
      }
    }
    incr index
  }
  return $result
}

proc total {lengths} {
  set sum 0.0
  dict for {layer length} $lengths {
    if {[is_routing $layer]} {
      set sum [expr {$sum + $length}]
    }
  }
  return $sum
}

# estimated resistance of a layer assignment, vias included
proc layer_resistance {lengths} {
  set sum 0.0
  dict for {name amount} $lengths {
    set resistance [est::layer_resistance [$::tech findLayer $name] $::scene]
    if {[is_routing $name]} {
      set sum [expr {$sum + $amount * 1e-6 * $resistance}]
    } else {
      set sum [expr {$sum + $amount * $resistance}]
    }
  }
  return $sum
}

# dbWire::getBBox has no Tcl binding, so the box is taken from the decoded points
proc wire_box {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [lmap value [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] {microns $value}]
}

# Estimated networks carry no resistor list, so their resistance follows from
# the lengths: the Steiner length at the wire's own R per um, and the layers and
# vias of the global route at each layer's.
proc net_record {source entry} {
  set net [dict get $entry net]
  set capacitance [$net wire_capacitance $::scene max]
  set db_net [sta::sta_to_db_net $net]
  switch $source {
    extracted {
      return [dict create resistance [rsz::sum_parasitic_network_resist $net] capacitance $capacitance]
    }
    global {
      set lengths [layer_lengths [grt::route_layer_lengths $db_net]]
      return [dict create resistance [layer_resistance $lengths] capacitance $capacitance lengths $lengths]
    }
    placement {
      if {[$db_net getSigType] eq "CLOCK"} {
        set per_micron [list [est::wire_clk_resistance $::scene] [est::wire_clk_capacitance $::scene]]
      } else {
        set per_micron [list [est::wire_signal_resistance $::scene] [est::wire_signal_capacitance $::scene]]
      }
      set length [expr {$capacitance / [lindex $per_micron 1]}]
      return [dict create resistance [expr {$length * [lindex $per_micron 0]}] capacitance $capacitance \
        length [expr {$length * 1e6}]]
    }
  }
}

# worst endpoints and the nets along their paths
set picked_from [lindex $sources 0]
set summary {}
set origin [load_parasitics $picked_from]
lappend summary [list $picked_from $origin [slack_summary]]
puts "correlate: $picked_from, [slack_summary]"

set path_ends [lrange [find_timing_paths -path_delay max -group_path_count $endpoint_count \
  -endpoint_path_count 1 -sort_by_slack] 0 [expr {$endpoint_count - 1}]]
set endpoints {}
set nets {}
set rank 0
foreach path_end $path_ends {
  incr rank
  set endpoint [get_property $path_end endpoint]
  lappend endpoints [list $rank [get_full_name $endpoint] $endpoint]
  set points [get_property $path_end points]
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set next [get_property [lindex $points [expr {$index + 1}]] pin]
    if {[get_property $pin direction] ni {output bidirect} && ![$pin is_top_level_port]} continue
    set net [get_nets -of_objects $next]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      dict set nets $name [dict create net $net driver $pin load $next paths {} rules {}]
    }
    dict with nets $name {
      if {$rank ni $paths} {
        lappend paths $rank
      }
    }
  }
}

# Slew and capacitance misses are ranked by value over limit, one entry for
# each net. Pad pins on the board side carry the board's load and are left out.
proc check_lines {flag} {
  sta::redirect_string_begin
  report_check_types $flag -violators
  return [split [sta::redirect_string_end] \n]
}
set rule_nets {}
foreach {flag kind} {-max_slew slew -max_capacitance cap} {
  foreach line [check_lines $flag] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin_name limit value slack]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} continue
    set name [get_full_name $net]
    set ratio [expr {$value / $limit}]
    if {![dict exists $rule_nets $name] || [lindex [dict get $rule_nets $name] 0] < $ratio} {
      dict set rule_nets $name [list $ratio "$kind $value/$limit" $net]
    }
  }
}
set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $rule_nets {list $name [lindex $entry 0]}]]
foreach item [lrange $ranked 0 [expr {$net_count - 1}]] {
  set name [lindex $item 0]
  lassign [dict get $rule_nets $name] ratio rule net
  if {![dict exists $nets $name]} {
    set driver [net_driver $net]
    set far ""
    set distance -1
    lassign [pin_location $driver] x0 y0
    foreach load [net_loads $net] {
      lassign [pin_location $load] x y
      if {abs($x - $x0) + abs($y - $y0) > $distance} {
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        set far $load
      }
    }
    dict set nets $name [dict create net $net driver $driver load $far paths {} rules {}]
  }
  dict set nets $name rules $rule
}

# routed wires, when there are any
dict for {name entry} $nets {
  set wire [[sta::sta_to_db_net [dict get $entry net]] getWire]
  if {$wire eq "NULL"} {
    dict set nets $name routed {}
    dict set nets $name box {}
  } else {
    dict set nets $name routed [layer_lengths [drt::route_layer_lengths $wire]]
    dict set nets $name box [wire_box $wire]
  }
}

# every source in turn, from the most detailed
foreach source $sources {
  if {$source ne $picked_from} {
    set origin [load_parasitics $source]
    lappend summary [list $source $origin [slack_summary]]
    puts "correlate: $source, [slack_summary]"
  }
  dict for {name entry} $nets {
    dict set nets $name $source [net_record $source $entry]
  }
  foreach endpoint $endpoints {
    dict set slacks [lindex $endpoint 1] $source [get_property [lindex $endpoint 2] slack_max]
  }
}

# macros that a routed wire passes beside or over
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set name [lindex [split [string map {\\ {}} [$inst getName]] /] end-1]
    lappend macros [list $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
proc macros_near {box} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach macro $::macros {
    lassign $macro name u0 v0 u1 v1
    if {$u0 < $x1 + 40 && $x0 - 40 < $u1 && $v0 < $y1 + 40 && $y0 - 40 < $v1} {
      lappend found $name
    }
  }
  return [join $found ,]
}

proc layer_text {lengths} {
  set words {}
  set vias 0
  dict for {layer length} $lengths {
    if {[is_routing $layer]} {
      lappend words "[string map {Metal M} $layer]:[format %.0f $length]"
    } else {
      incr vias [expr {int($length)}]
    }
  }
  if {[llength $words]} {
    lappend words "vias:$vias"
  }
  return [join $words " "]
}

proc point_text {point} {
  return [format "%.0f,%.0f" {*}$point]
}

proc value {entry source key scale format} {
  set path [concat $source [list $key]]
  if {![dict exists $entry {*}$path]} {
    return -
  }
  return [format $format [expr {[dict get $entry {*}$path] * $scale}]]
}

# table
set out [open $report w]
puts $out "database   $odb"
puts $out "layer RC   $rc"
puts $out "clocks     $clocks"
foreach line $summary {
  puts $out [format "%-10s %-58s %s" {*}$line]
}
foreach note $notes {
  puts $out $note
}
puts $out ""
puts $out "Setup slack (ns) of the worst endpoints, picked with $picked_from parasitics"
puts $out [format "%-4s %9s %9s %9s  %s" rank extracted global placement endpoint]
foreach endpoint $endpoints {
  lassign $endpoint rank name
  set slack [dict get $slacks $name]
  puts $out [format "%-4d %9s %9s %9s  %s" $rank \
    [value $slack {} extracted 1 %.3f] [value $slack {} global 1 %.3f] [value $slack {} placement 1 %.3f] $name]
}
puts $out ""
puts $out "Lengths in um, wire R in ohm (vias included) and wire C in fF: Steiner estimate (est), global route (grt), routed wires (route, extracted)"
set columns "%-52s %-16s %-13s %-11s %-11s %7s %7s %7s %5s %7s %7s %7s %7s %7s %7s  %-48s %-22s %s"
puts $out [format $columns net paths/rule driver "driver xy" "load xy" est grt route ratio \
  "R est" "R grt" "R ext" "C est" "C grt" "C ext" "routed layers and vias" "routed box" "macros beside the wire"]
dict for {name entry} $nets {
  set driver [dict get $entry driver]
  set load [dict get $entry load]
  set steiner [dict get $entry placement length]
  set global_length [expr {[dict exists $entry global lengths] ? [format %.0f [total [dict get $entry global lengths]]] : "-"}]
  set routed_length [total [dict get $entry routed]]
  set ratio [expr {$routed_length > 0 && $steiner > 0 ? [format %.2f [expr {$routed_length / $steiner}]] : "-"}]
  set driver_cell [expr {[$driver is_top_level_port] ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  set role [join [concat [dict get $entry paths] [dict get $entry rules]] ,]
  set box [dict get $entry box]
  puts $out [format $columns \
    $name $role [string map {sg13g2_ {}} $driver_cell] [point_text [pin_location $driver]] \
    [expr {$load eq "" ? "-" : [point_text [pin_location $load]]}] \
    [format %.0f $steiner] $global_length [expr {$routed_length > 0 ? [format %.0f $routed_length] : "-"}] $ratio \
    [value $entry placement resistance 1 %.0f] [value $entry global resistance 1 %.0f] [value $entry extracted resistance 1 %.0f] \
    [value $entry placement capacitance 1e15 %.1f] [value $entry global capacitance 1e15 %.1f] [value $entry extracted capacitance 1e15 %.1f] \
    [layer_text [dict get $entry routed]] \
    [expr {$box eq "" ? "-" : [join [lmap v $box {format %.0f $v}] ,]}] \
    [expr {$box eq "" ? "" : [macros_near $box]}]]
}
close $out
puts "correlate: [dict size $nets] nets written to $report"
