# Set here rather than at the floorplan, where the placer would read them too
# and spread the cells for routing room that only the router needs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The repair after global routing is skipped. Its repair_design legalizes as
# it buffers, and it put a buffer beyond the legalizer's reach twice, on the
# core's top edge inside the keep-out's span (DPL-0036 on wire49983 and
# wire50468). Slew, capacitance and timing are repaired after the tree instead,
# and on the routed database.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Output pads beside the keep-out are reached around it, through the channel
# between the core and the pads, which is out of any row's reach. Each such
# pad is driven from a buffer at the keep-out's nearest corner, so that no
# repair needs a buffer in the channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set keepout_x [expr {[$core xMax] - [$core dx] / 4}]
set keepout_y [expr {[$core yMax] - [$core dy] / 4}]
set inset [expr {10 * $dbu}]
estimate_parasitics -placement
foreach pad [$block getInsts] {
  if {![[$pad getMaster] isPad] || [$pad findITerm c2p] eq "NULL"} continue
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > [$core yMax] && $x > $keepout_x} {
    set location [list [expr {double($keepout_x - $inset) / $dbu}] [expr {double([$core yMax] - $inset) / $dbu}]]
  } elseif {$x > [$core xMax] && $y > $keepout_y} {
    set location [list [expr {double([$core xMax] - $inset) / $dbu}] [expr {double($keepout_y - $inset) / $dbu}]]
  } else {
    continue
  }
  set name [string map {/ _} [$pad getName]]_drive
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$pad getName]/c2p] \
    -buffer_name $name -net_name ${name}_net -location $location
  puts "keep-out: [$pad getName] driven from a buffer at $location"
}
detailed_placement
