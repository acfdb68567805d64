# Outline from the netlist area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Sum cells and macros, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+_)} $name {SDFH\1} scan_name]} {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master ne "NULL"} {
      set master $scan_master
      incr flops
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Take the core from the utilization and aspect ratio
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$aspect * $width}]

# Hold the macro stack: two node-memory bands and a central band. The
# central band must stack the head tables three to a column, or their pin
# channels crowd out the crossbar.
set step_y 2.16
set node_master [$db findMaster fakeram7_2048x39]
set head_master [$db findMaster fakeram7_256x32]
set node_width [expr {double([$node_master getWidth]) / $dbu}]
set node_height [expr {double([$node_master getHeight]) / $dbu}]
set head_height [expr {double([$head_master getHeight]) / $dbu}]
set head_tables [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] fakeram7_256x32]]
set head_stack [expr {($head_tables + 2) / 3}]
set head_step [expr {ceil(($head_height + $step_y) / $step_y) * $step_y}]
set halo $::env(MACRO_ROWS_HALO_Y)
set band_height [expr {$node_height + $halo}]
set central_least [expr {($head_stack - 1) * $head_step + $head_height + 2 * $halo}]
set height_least [expr {2 * $band_height + $central_least}]

# A lane column must keep rows of 14 um, or they get no taps.
set column_least [expr {14.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]
set width_least [expr {4 * ($node_width + $column_least)}]

if {$height < $height_least} {
  set height $height_least
  set width [expr {$core_area / $height}]
}
if {$width < $width_least} {
  set width $width_least
}

# Snap to rows, sites and the M4 track grid of the macro pins
set step_x 0.432
set width [expr {ceil($width / $step_x) * $step_x}]
set height [expr {ceil($height / $step_y) * $step_y}]

# Keep the outline of RTL freeze once it is set, and report the one that
# the netlist alone would give
if {[info exists ::env(CORE_OUTLINE)]} {
  puts [format "Outline: the netlist alone gives %.3f x %.3f um" $width $height]
  lassign $::env(CORE_OUTLINE) width height
  if {$width < $width_least || $height < $height_least} {
    utl::error FLW 915 [format "The frozen core of %.3f x %.3f um is under %.3f x %.3f um" \
      $width $height $width_least $height_least]
  }
}
set margin $::env(CORE_MARGIN)
set central [expr {$height - 2 * $band_height}]

puts [format "Outline: cells %.0f um2 (%d flops as scan flops), macros %.0f um2" \
  $cell_area $flops $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.2f:1), utilization %.1f%%" \
  $width $height [expr {$height / $width}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "Outline: lane bands %.1f um each, central band %.1f um (at least %.1f)" \
  $band_height $central $central_least]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# Replace the stock utilization outline with the derived one
unset ::env(CORE_UTILIZATION)
