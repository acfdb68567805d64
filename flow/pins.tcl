# Pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

source [file join [file dirname [info script]] odb_procs.tcl]

# Find the central band between the node-memory bands
set columns [lane_columns]
set band_y0 [$die yMin]
set band_y1 [$die yMax]
foreach column $columns {
  lassign $column lane column_band west x0 x1 y0 y1
  if {$column_band eq "north"} {
    set band_y1 [expr {min($band_y1, $y0)}]
  } else {
    set band_y0 [expr {max($band_y0, $y1)}]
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
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set trunk_x 0
foreach column $columns {
  lassign $column lane column_band west x0
  set column_x [expr {($west + $x0) / 2}]
  if {$column_band eq "south" && abs($column_x - $die_middle) < abs($trunk_x - $die_middle)} {
    set trunk_x $column_x
  }
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {double($trunk_x) / $dbu}] 0] -force_to_die_boundary
puts [format "Pins: core_clk at x %.3f um" [expr {double($trunk_x) / $dbu}]]

# Host bus, the fabric clock, resets and scan on the south edge
set south [port_names {ahb_* fabric_clk core_rst_n fabric_rst_n scan_*}]
set_io_pin_constraint -region bottom:* -pin_names $south
puts "Pins: [llength [port_names in_*]] west, [llength $east] east, [expr {[llength $south] + 1}] south"
