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

# Place each pin at a position that follows from the floorplan alone, so that
# the team's pin order stays the same from one layout to the next. The placer
# is given no say, because with the lanes in their columns it moved 784 pins.
proc place_in_order {names layer points} {
  foreach name $names point $points {
    place_pin -pin_name $name -layer $layer -location $point -force_to_die_boundary
  }
}

proc spread {first last count} {
  set step [expr {($last - $first) / $count}]
  set values {}
  for {set index 0} {$index < $count} {incr index} {
    lappend values [expr {$first + ($index + 0.5) * $step}]
  }
  return $values
}

proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}

set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set y0 [expr {double($band_y0) / $dbu + 1.0}]
set y1 [expr {double($band_y1) / $dbu - 1.0}]

# Ingress on the west edge, south to north
set west [concat in_valid in_ready [bus in_data 128]]
place_in_order $west M4 [lmap y [spread $y0 $y1 [llength $west]] {list $die_x0 $y}]

# Destinations on the east edge, north to south in the order of their queues,
# each destination's valid, credit and data bits together and in order
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {g_dest\\?\[(\d+)\\?\]} [$inst getName] -> dest]} {
    lassign [center $inst] x y
    lappend queues [list $dest $y $x]
  }
}
if {[llength $queues] != 8} {
  utl::error FLW 930 "Found [llength $queues] destination queues, not 8"
}
set east dst_link_up
foreach queue [lsort -real -decreasing -index 1 [lsort -real -index 2 $queues]] {
  set dest [lindex $queue 0]
  lappend east dst_valid\[$dest\] dst_credit\[$dest\] {*}[bus dst_data 64 [expr {64 * $dest}]]
}
place_in_order $east M4 [lmap y [spread $y1 $y0 [llength $east]] {list $die_x1 $y}]

# Put the core clock under the south lane column nearest the middle, where
# the clock trunk climbs to the central band
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set trunk_x 0
foreach column $columns {
  lassign $column lane column_band west_edge x0
  set column_x [expr {($west_edge + $x0) / 2}]
  if {$column_band eq "south" && abs($column_x - $die_middle) < abs($trunk_x - $die_middle)} {
    set trunk_x $column_x
  }
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {double($trunk_x) / $dbu}] 0] -force_to_die_boundary
puts [format "Pins: core_clk at x %.3f um" [expr {double($trunk_x) / $dbu}]]

# Host bus, the fabric clock and chain, and the resets at the south-west corner,
# four M5 tracks apart
set host [concat fabric_clk fabric_rst_n ahb_hsel [bus ahb_haddr 17] ahb_htrans ahb_hwrite \
  [bus ahb_hsize 3] [bus ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 32] \
  {scan_in[15]} {scan_out[15]} core_rst_n scan_en]
set pitch 0.192
place_in_order $host M5 [lmap x [spread 1.0 [expr {1.0 + $pitch * [llength $host]}] [llength $host]] {list $x 0}]

# Each core chain's ends under its strip, the chains numbered west to east as
# the stitch cuts them
set chains 15
set strip [expr {($die_x1 - $die_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr {$die_x0 + $chain * $strip}]
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list [expr {$left + 0.25 * $strip}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [expr {$left + 0.75 * $strip}] 0] -force_to_die_boundary
}
puts "Pins: [llength $west] west, [llength $east] east, [expr {[llength $host] + 2 * $chains + 1}] south"
