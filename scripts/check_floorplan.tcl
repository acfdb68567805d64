# Floorplan and scan check

# Read the layout and the flow's settings
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "Check: [file tail $::env(CHECK_DEF)]"

source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] .. flow odb_procs.tcl]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Outline and utilization
set core [$block getCoreArea]
lassign [box_microns $core] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_height / $core_width}]
set target_aspect $::env(CORE_ASPECT_RATIO)
verdict outline [expr {abs($aspect - $target_aspect) <= 0.1 * $target_aspect}] \
  [format "core %.1f x %.1f um, %.2f:1 against %s:1" $core_width $core_height $aspect $target_aspect]

# Find the unused spares and their tie cells by their connections. They take
# part in area and keep-outs like any cell, but not in the lane shares or the
# scan checks. A spare that a change uses is design logic.
set spare_cells {}
set spare_count 0
set spare_tie_count 0
foreach inst [$block getInsts] {
  if {[is_unused_spare $inst]} {
    dict set spare_cells $inst 1
    incr spare_count
  } elseif {[is_spare_tie $inst]} {
    dict set spare_cells $inst 1
    incr spare_tie_count
  }
}
puts "Check: $spare_count unused spares and $spare_tie_count spare tie cells left out of the lane shares and scan checks"

# Count cells, taps and macros, but no filler or decap
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization may grow past the outline's target by repair and the clock tree, to a point.
set utilization_limit [expr {$::env(CORE_UTILIZATION) + 12}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
verdict utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of the core, at most %d%%" $utilization $utilization_limit]

# Macros in library orientation, fixed, inside the core, with pins on M4 tracks
set pin_pitch [[$tech findLayer M4] getPitch]
set wrong {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set y_origin [[$inst getBBox] yMin]
  if {[$inst getOrient] ne "R0" || ![$inst isFixed] || $y_origin % $pin_pitch != 0
      || $x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend wrong [$inst getName]
  }
}
verdict macros [expr {[llength $wrong] == 0 && [llength $macros] == 24}] \
  "[llength $macros] macros, [llength $wrong] turned, loose, off the M4 tracks or outside: [lrange $wrong 0 3]"

# Sort the macros by kind and by the number in their path
proc index_of {inst} {
  regexp {(\d+)} [$inst getName] -> index
  scan $index %d
}
set node_memories {}
set head_tables {}
set queues {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 {dict set node_memories [index_of $inst] $inst}
    fakeram7_256x32 {dict set head_tables [index_of $inst] $inst}
    fakeregfile_64x64 {dict set queues [index_of $inst] $inst}
  }
}

# Lanes 0-3 north and 4-7 south, west to east, each with a logic column on its west side
set misplaced {}
set north_bottom $core_y1
set south_top $core_y0
foreach lane [lsort -integer [dict keys $node_memories]] {
  lassign [box_microns [[dict get $node_memories $lane] getBBox]] x0 y0 x1 y1
  if {$lane < 4} {
    set ok [expr {$core_y1 - $y1 < 2.2}]
    set north_bottom [expr {min($north_bottom, $y0)}]
  } else {
    set ok [expr {$y0 - $core_y0 < 2.2}]
    set south_top [expr {max($south_top, $y1)}]
  }
  set slot [expr {$lane % 4}]
  if {$slot > 0} {
    set west [lindex [box_microns [[dict get $node_memories [expr {$lane - 1}]] getBBox]] 2]
  } else {
    set west $core_x0
  }
  set column [expr {$x0 - $west}]
  if {!$ok || $column < 14.0} {
    lappend misplaced "lane $lane"
  }
}
verdict lane_bands [expr {[llength $misplaced] == 0 && [dict size $node_memories] > 0}] \
  [format "%d node memories, central band %.1f to %.1f um; off plan: %s" \
    [dict size $node_memories] $south_top $north_bottom $misplaced]

# Label each spare flop that a change used by its place, the lane column
# that holds it or else the central band. The lane cone labels a register by
# the module path in its name, which a spare flop lacks, so it would take the
# flop for central logic and drop the gates that feed it from their lane.
interp recursionlimit {} 100000
set columns [lane_columns]
array unset lane_cone
set used_spare_flops 0
foreach inst $cells {
  if {![is_register $inst] || ![is_listed_spare $inst] || [dict exists $spare_cells $inst]} {
    continue
  }
  lassign [center $inst] x y
  set label central
  foreach column $columns {
    lassign $column lane band west memory_west memory_east bottom top
    if {$x >= $west && $x <= $memory_west && $y >= $bottom && $y <= $top} {
      set label $lane
    }
  }
  set lane_cone($inst) [list $label]
  incr used_spare_flops
}

# Give every other cell the lane that its cone reaches, as the fences did
set members {}
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $spare_cells $inst]} {
    continue
  }
  set labels [lane_reach $inst 1]
  if {[llength $labels] == 1 && [lindex $labels 0] ne "central"} {
    dict set members $inst [lindex $labels 0]
  }
}
array unset lane_cone
puts "Check: $used_spare_flops used spare flops labelled by their place"

# Each lane's cells in its own column
set least_share 90.0
set shares {}
set short {}
foreach column $columns {
  lassign $column lane band west memory_west memory_east bottom top
  set inside 0
  set count 0
  dict for {inst owner} $members {
    if {$owner != $lane} {
      continue
    }
    incr count
    lassign [center $inst] x y
    if {$x >= $west && $x <= $memory_west && $y >= $bottom && $y <= $top} {
      incr inside
    }
  }
  set share [expr {$count ? 100.0 * $inside / $count : 0.0}]
  lappend shares [format "%d %.1f%%" $lane $share]
  if {$share < $least_share} {
    lappend short $lane
  }
}
verdict lane_columns [expr {[llength $shares] == 8 && [llength $short] == 0}] \
  "cells of each lane inside its column, at least ${least_share}%: [join $shares {, }]"

set head_east 0
foreach inst [dict values $head_tables] {
  set head_east [expr {max($head_east, [lindex [box_microns [$inst getBBox]] 2])}]
}
set queue_west $core_x1
set outside 0
foreach inst [concat [dict values $head_tables] [dict values $queues]] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$y0 < $south_top || $y1 > $north_bottom} {
    incr outside
  }
}
foreach inst [dict values $queues] {
  set queue_west [expr {min($queue_west, [lindex [box_microns [$inst getBBox]] 0])}]
}
verdict central_band [expr {$head_east < $queue_west && $outside == 0}] \
  [format "head tables end at %.1f um, queues start at %.1f um, %d outside the band" \
    $head_east $queue_west $outside]

# Keep-outs around macros hold no cells
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set zones {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend zones [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
    [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set intruders {}
foreach inst $cells {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {$x1 > $zx0 + 1e-3 && $x0 < $zx1 - 1e-3 && $y1 > $zy0 + 1e-3 && $y0 < $zy1 - 1e-3} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
  "halo $halo_x x $halo_y um, [llength $intruders] cells inside: [lrange $intruders 0 3]"

# Room for hold buffers beside each macro's pins
set beside 0
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    lassign [box_microns [$blockage getBBox]] bx0 by0 bx1 by1
    if {[$blockage isSoft] && abs($bx1 - ($x0 - $halo_x)) < 0.01 && $by0 < $y1 && $by1 > $y0} {
      incr beside
      break
    }
  }
}
verdict pin_channels [expr {$beside == [llength $macros]}] \
  "$beside of [llength $macros] macros have a soft blockage beside their pins"

# Pins on their edges, destinations grouped and in order
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
proc side_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [$bterm getBBox]
  lassign [box_microns $box] x0 y0 x1 y1
  if {$x0 <= $die_x0 + 0.01} {
    return [list west [expr {($y0 + $y1) / 2}]]
  } elseif {$x1 >= $die_x1 - 0.01} {
    return [list east [expr {($y0 + $y1) / 2}]]
  } elseif {$y0 <= $die_y0 + 0.01} {
    return [list south [expr {($x0 + $x1) / 2}]]
  }
  return [list north [expr {($x0 + $x1) / 2}]]
}
set astray {}
set east_order {}
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [side_of $bterm] side place
  if {[string match in_* $name]} {
    set ok [expr {$side eq "west" && $place > $south_top && $place < $north_bottom}]
  } elseif {[string match dst_* $name]} {
    set ok [expr {$side eq "east" && $place > $south_top && $place < $north_bottom}]
    lappend east_order [list $name $place]
  } else {
    set ok [expr {$side eq "south"}]
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        set ok 0
      }
    }
  }
  if {!$ok} {
    lappend astray $name
  }
}
verdict pin_sides [expr {[llength $astray] == 0}] \
  "ingress west and destinations east in the central band, the rest south; astray: [lrange $astray 0 5]"

set east_order [lsort -real -index 1 $east_order]
set broken {}
for {set dest 0} {$dest < 8} {incr dest} {
  set positions {}
  set expected {}
  lappend expected dst_valid\[$dest\] dst_credit\[$dest\]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend expected dst_data\[[expr {64 * $dest + $bit}]\]
  }
  foreach name $expected {
    lappend positions [lsearch -exact -index 0 $east_order $name]
  }
  set first [lindex $positions 0]
  set step [expr {[lindex $positions 1] - $first}]
  set index 0
  foreach position $positions {
    if {$position != $first + $step * $index || abs($step) != 1} {
      lappend broken $dest
      break
    }
    incr index
  }
}
verdict pin_groups [expr {[llength $broken] == 0}] \
  "each destination's 66 pins together and in bit order; broken: $broken"

# Signals on M1 to the top routing layer, supplies up to M9
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  verdict layers 0 "the flow routes up to $::env(MAX_ROUTING_LAYER), not M7"
} else {
  set decoder [odb::dbWireDecoder]
  set high 0
  set wired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_layer} {
        incr high
        break
      }
    }
  }
  set supply_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend supply_layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict layers [expr {$high == 0 && "M8" in $supply_layers && "M9" in $supply_layers}] \
    "signals up to $::env(MAX_ROUTING_LAYER) ($high of $wired routed nets above), supplies on $supply_layers"
}

# Scan chains from scan_in to scan_out
proc passes_through {inst} {
  expr {[llength [signal_inputs $inst]] == 1 && ![string match SDFH* [[$inst getMaster] getName]]}
}

# Follow a net forward through buffers and inverters to scan inputs and scan_out
proc scan_loads {net} {
  set found {}
  set inversions 0
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverted]
        }
      } elseif {[passes_through $inst]
                || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] \
              [expr {$inverted ^ [regexp {INV} $master]}]]
          }
        }
      }
    }
  }
  return $found
}

# An unused spare flop has D, SI and SE tied and QN open, so it belongs on no chain.
set flops {}
set spare_flops 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $spare_cells $inst]} {
    incr spare_flops
  } else {
    lappend flops $inst
  }
}
set chained {}
set chain_faults {}
set chain_summary {}
set plan {core_clk 15 fabric_clk 1}
set expected_clocks {}
dict for {clock count} $plan {
  lappend expected_clocks {*}[lrepeat $count $clock]
}
for {set number 0} {$number < [llength $expected_clocks]} {incr number} {
  set bterm [$block findBTerm "scan_in\[$number\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "no scan_in\[$number\]"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set clocks {}
  set length 0
  set inverted 0
  set last ""
  while 1 {
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $number forks or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind what flipped
    set inverted [expr {$inverted ^ $flipped}]
    if {$kind eq "port"} {
      if {$what ne "scan_out\[$number\]"} {
        lappend chain_faults "chain $number ends on $what"
      }
      break
    }
    if {[dict exists $chained $what]} {
      lappend chain_faults "chain $number loops"
      break
    }
    dict set chained $what $number
    lappend clocks [clock_port [[$what findITerm CLK] getNet]]
    incr length
    set last $what
    set inverted [expr {!$inverted}]
    set loads [scan_loads [[$what findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clocks]
  if {$clocks ne [list [lindex $expected_clocks $number]]} {
    lappend chain_faults "chain $number runs on [join $clocks {, }]"
  }
  if {$inverted} {
    lappend chain_faults "chain $number inverts"
  }

  # A chain must not end on a synchronizer's first stage.
  if {$last ne ""} {
    set source [[$last findITerm D] getNet]
    while {$source ne "NULL"} {
      set driver [driver_of $source]
      if {[llength [$source getBTerms]] > 0 && [[lindex [$source getBTerms] 0] getIoType] eq "INPUT"} {
        if {[[lindex [$source getBTerms] 0] getName] in {core_rst_n fabric_rst_n}} {
          lappend chain_faults "chain $number ends on a reset synchronizer"
        }
        break
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[clock_port [[$inst findITerm CLK] getNet]] ne [lindex $clocks 0]} {
          lappend chain_faults "chain $number ends on a synchronizer"
        }
        break
      }
      if {![passes_through $inst]} {
        break
      }
      set source [[lindex [signal_inputs $inst] 0] getNet]
    }
  }
  lappend chain_summary $length
}
set unchained {}
foreach inst $flops {
  if {![dict exists $chained $inst]} {
    lappend unchained [$inst getName]
  }
}
set detail "lengths $chain_summary, [llength $unchained] flops on no chain, $spare_flops unused spare flops left out"
if {[llength $chain_faults] > 0 || [llength $unchained] > 0} {
  append detail "; [concat [lrange $chain_faults 0 3] [lrange $unchained 0 2]]"
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && [llength $unchained] == 0}] $detail

# Scan enable through a buffer tree
set direct 0
set tied 0
set widest 0
foreach inst $flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    incr direct
    continue
  }
  if {[is_tie_net $net]} {
    incr tied
    continue
  }
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
verdict scan_enable [expr {$direct == 0 && $tied == 0 && $widest <= 32}] \
  "$direct scan flops on scan_en or on nothing, $tied tied, largest leaf $widest loads"

if {$failures > 0} {
  puts "Check: $failures checks failed"
  exit 1
}
puts "Check: all checks passed"
