# Pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the central band between the node-memory bands
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_y0 [$die yMin]
set band_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  } else {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  }
}
set band [format "%.3f-%.3f" [expr {double($band_y0) / $dbu}] [expr {double($band_y1) / $dbu}]]
puts "Pins: central band $band um"

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

# Ingress on the west edge
set_io_pin_constraint -region left:$band -pin_names [port_names {in_*}]

# Destinations on the east edge, each destination's bits together and in order
set east [port_names dst_link_up]
foreach valid [get_ports dst_valid*] {
  regexp {\[(\d+)\]} [get_name $valid] -> dest
  set group [list dst_valid\[$dest\] dst_credit\[$dest\]]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend group dst_data\[[expr {64 * $dest + $bit}]\]
  }
  set_io_pin_constraint -group -order -pin_names $group
  lappend east {*}$group
}
set_io_pin_constraint -region right:$band -pin_names $east

# Put the core clock under the south lane column nearest the middle, where
# the clock trunk climbs to the central band
set core [$block getCoreArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [[$inst getBBox] yMin] < $middle} {
    lappend memories [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set west [$core xMin]
set trunk_x 0
foreach memory [lsort -integer -index 0 $memories] {
  set column_x [expr {($west + [lindex $memory 0]) / 2}]
  if {abs($column_x - $die_middle) < abs($trunk_x - $die_middle)} {
    set trunk_x $column_x
  }
  set west [lindex $memory 1]
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {double($trunk_x) / $dbu}] 0] -force_to_die_boundary
puts [format "Pins: core_clk at x %.3f um" [expr {double($trunk_x) / $dbu}]]

# Host bus, the fabric clock, resets and scan on the south edge
set south [port_names {ahb_* fabric_clk core_rst_n fabric_rst_n scan_*}]
set_io_pin_constraint -region bottom:* -pin_names $south
puts "Pins: [llength [port_names in_*]] west, [llength $east] east, [expr {[llength $south] + 1}] south"
