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

# Host bus, clocks, resets and scan on the south edge
set south [port_names {ahb_* core_clk fabric_clk core_rst_n fabric_rst_n scan_*}]
set_io_pin_constraint -region bottom:* -pin_names $south
puts "Pins: [llength [port_names in_*]] west, [llength $east] east, [llength $south] south"
