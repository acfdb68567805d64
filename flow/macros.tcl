# Macro placement and pin channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Place corners on sites and rows, and pins on M4 tracks
set step_x 0.432
set step_y 2.16
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Return the macros of one master, keyed by the number in their path
proc macros_by_index {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      utl::error FLW 910 "No index in the path of [$inst getName]"
    }
    set index [scan $index %d]
    if {[dict exists $found $index]} {
      utl::error FLW 911 "Two $master_name share index $index"
    }
    dict set found $index $inst
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_at {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-48s %-18s at %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $x $y]
}

# A lane column must keep rows of 14 um, or they get no taps.
set channel [expr {14.0 + 2 * $halo_x}]

# Place node memories, lanes 0-3 north and 4-7 south, each east of its logic column
set node_memories [macros_by_index fakeram7_2048x39]
lassign [size_of [lindex $node_memories 1]] node_width node_height
set column [expr {($core_width - 4 * $node_width) / 4}]
if {$column < $channel} {
  utl::error FLW 912 [format "Lane columns of %.1f um are under %.1f um" $column $channel]
}
puts [format "Macros: lane columns %.2f um wide" $column]
set north_y [snap [expr {$core_y1 - $node_height}] $step_y]
set south_y $core_y0
foreach {lane inst} $node_memories {
  set slot [expr {$lane % 4}]
  set x [snap [expr {$core_x0 + ($slot + 1) * $column + $slot * $node_width}] $step_x]
  set y [expr {$lane < 4 ? $north_y : $south_y}]
  place_at $inst $x $y
}

# Central band between the node-memory bands
set band_y0 [expr {$south_y + $node_height + $halo_y}]
set band_y1 [expr {$north_y - $halo_y}]
puts [format "Macros: central band %.2f to %.2f um (%.2f um)" $band_y0 $band_y1 \
  [expr {$band_y1 - $band_y0}]]

# Stack a group into columns of the central band, a pin channel west of each
# column, and leave a row gap between stacked macros for their supply pins.
proc place_columns {group first_x direction channel band_y0 band_y1 step_x step_y} {
  lassign [size_of [lindex $group 1]] width height
  set row_step [expr {ceil(($height + $step_y) / $step_y) * $step_y}]
  set fits [expr {int(($band_y1 - $band_y0 - $height) / $row_step) + 1}]
  if {$fits < 1} {
    utl::error FLW 913 "The central band cannot hold [[[lindex $group 1] getMaster] getName]"
  }
  set count [expr {[llength $group] / 2}]
  set columns [expr {($count + $fits - 1) / $fits}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set stack [expr {($per_column - 1) * $row_step + $height}]
  set top [snap [expr {($band_y0 + $band_y1 + $stack) / 2 - $height}] $step_y]
  set position 0
  foreach {index inst} $group {
    set column [expr {$position / $per_column}]
    set row [expr {$position % $per_column}]
    set x [snap [expr {$first_x + $direction * $column * ($width + $channel)}] $step_x]
    place_at $inst $x [expr {$top - $row * $row_step}]
    incr position
  }
  expr {$columns * ($width + $channel)}
}

# Head tables west, each column after its own pin channel
set head_tables [macros_by_index fakeram7_256x32]
set head_span [place_columns $head_tables [expr {$core_x0 + $channel}] 1 \
  $channel $band_y0 $band_y1 $step_x $step_y]

# Queues east, behind a strip for the output registers at the east edge
set queues [macros_by_index fakeregfile_64x64]
lassign [size_of [lindex $queues 1]] queue_width queue_height
set queue_span [place_columns $queues [expr {$core_x1 - $channel - $queue_width}] -1 \
  $channel $band_y0 $band_y1 $step_x $step_y]
set middle [expr {$core_width - $head_span - $queue_span - $channel}]
puts [format "Macros: %.1f um left between head tables and queues" $middle]
if {$middle < $channel} {
  utl::error FLW 914 [format "The crossbar gets %.1f um between head tables and queues" $middle]
}

# Keep room beside the input pins for five hold buffers an input. The
# blockages are soft, so the legalizer and later repairs can still use them.
set hold_buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / ($dbu * $dbu)}]
set fill 0.6
set strips {}
foreach inst [concat [dict values $node_memories] [dict values $head_tables] [dict values $queues]] {
  set low 1e9
  set high -1e9
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    incr inputs
    set box [$mterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin] + $low) / $dbu - 1.0}]
  set y1 [expr {double([$box yMin] + $high) / $dbu + 1.0}]
  set needed [expr {5 * $inputs * $buffer_area}]
  set width [expr {max(1.0, $needed / ($fill * ($y1 - $y0)))}]
  set width [expr {ceil($width / 0.054) * 0.054}]
  set x1 [expr {double([$box xMin]) / $dbu - $halo_x}]
  set x0 [expr {$x1 - $width}]
  dict set strips [[$inst getMaster] getName] [format "%.2f x %.1f um for %d inputs" $width [expr {$y1 - $y0}] $inputs]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
dict for {master strip} $strips {
  puts "Macros: hold buffer room beside each $master: $strip"
}
source [file join [file dirname [info script]] lane_regions.tcl]
