# Bump feed points

# Bumps stand in a checkerboard of VDD and VSS at 30 um, with rows 20 um apart
# over the central band, where the head tables, queues and most flops draw
# their current. Each bump feeds the grid at every M9 strap of its net under
# its 16 um pad.
set pitch 30.0
set central_pitch 20.0
set pad 16.0

# Read the routed layout as DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(BUMPS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]

# Find the central band between the node-memory bands
set middle [expr {($y0 + $y1) / 2}]
set band_y0 $y0
set band_y1 $y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle * $dbu} {
    set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu)}]
  } else {
    set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu)}]
  }
}

# Collect the M9 straps of each supply net
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list \
          [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
          [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
      }
    }
  }
}

# Lay out bump rows, at the array pitch over the lane bands and closer over the central band
set rows {}
for {set y [expr {$y0 + $pitch / 2}]} {$y < $band_y0} {set y [expr {$y + $pitch}]} {
  lappend rows $y
}
for {set y [expr {$band_y0 + $central_pitch / 2}]} {$y < $band_y1} {set y [expr {$y + $central_pitch}]} {
  lappend rows $y
}
for {set y [expr {$y1 - $pitch / 2}]} {$y > $band_y1} {set y [expr {$y - $pitch}]} {
  lappend rows $y
}
set rows [lsort -real $rows]

# Centre the columns on the core, so that the queues along the east edge
# have a column over them as the ingress logic along the west edge does
set columns [expr {int(($x1 - $x0) / $pitch) + 1}]
set first_column [expr {$x0 + (($x1 - $x0) - ($columns - 1) * $pitch) / 2}]

# Place each bump's points on the straps of its net under the pad
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set row_index 0
foreach y $rows {
  set column 0
  for {set x $first_column} {$x < $x1} {set x [expr {$x + $pitch}]} {
    set net [expr {($row_index + $column) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x strap_y0 strap_y1
      if {abs($strap_x - $x) <= $pad / 2 && $y >= $strap_y0 && $y <= $strap_y1} {
        dict lappend points $net [list $strap_x $y]
        incr found
      }
    }
    if {$found > 0} {
      dict incr bumps $net
    }
    incr column
  }
  incr row_index
}

# Write the sources for sign-off, and one file a net for the grid analysis
set toml [open $::env(BUMPS_TOML) w]
puts $toml "# bump feed points: $pitch um array, $central_pitch um rows over the central band, $pad um pads"
foreach net {VDD VSS} {
  set entries {}
  set vsrc [open [file rootname $::env(BUMPS_TOML)]_$net.vsrc w]
  foreach point [dict get $points $net] {
    lassign $point x y
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
    puts $vsrc [format "%.3f, %.3f, 0.5, %s" $x $y [expr {$net eq "VDD" ? $::env(VOLTAGE) : 0}]]
  }
  close $vsrc
  puts $toml "sources.$net = \[[join $entries {, }]\]"
}
close $toml
foreach net {VDD VSS} {
  puts "Bumps: $net [dict get $bumps $net] bumps, [llength [dict get $points $net]] feed points"
}
puts [format "Bumps: central band %.1f to %.1f um" $band_y0 $band_y1]
