# ECO stage on the routed base

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_sites.tcl]

# Read the routed base at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_LAYOUT_BASE)/6_final.odb
read_sdc $::env(ECO_LAYOUT_BASE)/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
index_instances
puts "ECO: base [file normalize $::env(ECO_LAYOUT_BASE)/6_final.odb], [llength [$block getInsts]] instances"

# Measure the free sites beside the places of the change before anything moves
set ::eco_anchors {}
if {$::env(ECO_PLACES) ne ""} {
  source $::env(ECO_PLACES)
}
set window $::env(ECO_SITE_WINDOW)
measure_free_sites $::eco_anchors $window $::env(REPORTS_DIR)/eco_sites.txt

# Time the base on its extracted wires, to compare at the end
set corners [lmap corner [sta::corners] {$corner name}]
proc time_layout {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set figures {}
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
  foreach corner $::corners {
    dict set figures $corner [list [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  return $figures
}
set base_timing [time_layout $::env(RESULTS_DIR)/eco_base.spef]

# Keep every cell's master and place to count the changes, and the
# base's own filler masters to fill again with
set before {}
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers $master 1
  } else {
    dict set before [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
}

# Take out the fillers and open an incremental route
read_chains $::env(ECO_LAYOUT_BASE)/scan_chains_ordered.txt
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Apply the edit
if {$::env(ECO_EDIT) ne ""} {
  puts "ECO: edit [file tail $::env(ECO_EDIT)]"
  source $::env(ECO_EDIT)
} else {
  puts "ECO: no edit"
}
puts "ECO: [llength $::eco_cells] new cells, [llength $::eco_nets] nets touched"

# Buffer the edit's own nets for slew. Every base cell and net is held
# meanwhile, so repair touches only what the edit made, and the buffers join
# the edit.
set created {}
foreach net $::eco_created {
  dict set created $net 1
}
set edit {}
foreach inst $::eco_cells {
  dict set edit $inst 1
}
set held {}
set existing {}
foreach inst [$block getInsts] {
  dict set existing $inst 1
  if {![$inst isDoNotTouch] && ![dict exists $edit $inst]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $created $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin 10
set repair_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $existing $inst]} {
    dict set repair_buffers [plain_name $inst] 1
    lappend ::eco_cells $inst
    foreach iterm [$inst getITerms] {
      note_net [$iterm getNet]
    }
  }
}
foreach object $held {
  $object setDoNotTouch 0
}
puts "ECO: [llength $::eco_cells] new cells with the repair's buffers"

# Legalize the new cells alone. Every other cell is locked meanwhile and
# put back to PLACED afterwards, so the base placement stays as it was.
set new_cells {}
foreach inst $::eco_cells {
  dict set new_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the touched nets from scratch
set cleared 0
foreach net $::eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: wires of $cleared nets taken up"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 970 "ECO: the design has unrouted nets"
}
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "ECO: $violations router violations"
if {$violations > 0} {
  utl::error FLW 971 "ECO: $violations router violations, see 5_route_drc.rpt"
}

# Fill the rows again and join every supply pin
filler_placement [dict keys $fillers]
global_connect
check_placement

# Count added, removed, resized and moved cells against the base
set added {}
set resized {}
set moved {}
set seen {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $before] {
  if {![dict exists $seen $name]} {
    lappend removed $name
  }
}

# Find the anchor whose window holds each new cell, the nearest one
set half [expr {$window * $dbu / 2.0}]
set report [open $::env(REPORTS_DIR)/eco_cells.txt w]
set counts [format "added %d, removed %d, resized %d, moved %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts $report "Cells against the base: $counts"
puts $report [format "%-52s %-22s %8s %8s  %s" cell master "x (um)" "y (um)" "anchor, distance"]
set astray {}
foreach inst $added {
  lassign [center $inst] x y
  set nearest ""
  set nearest_distance 1e18
  foreach anchor $::eco_anchors {
    lassign $anchor label point
    set distance [expr {max(abs([lindex $point 0] - $x), abs([lindex $point 1] - $y))}]
    if {$distance < $nearest_distance} {
      set nearest $label
      set nearest_distance $distance
    }
  }
  # A repair buffer stands on its net's way between two places of the change.
  if {$nearest_distance > $half && ![dict exists $repair_buffers [plain_name $inst]]} {
    lappend astray [plain_name $inst]
  }
  puts $report [format "%-52s %-22s %8.3f %8.3f  %s, %.1f um" [plain_name $inst] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $nearest [expr {double($nearest_distance) / $dbu}]]
}
foreach {kind names} [list removed $removed resized $resized moved $moved] {
  foreach name $names {
    puts $report "$kind [string map {\\ {}} $name]"
  }
}
close $report
puts "ECO: cells against the base: $counts"
puts "ECO: [dict size $repair_buffers] of the added cells are repair buffers on the edit's own nets"

# Stop on more cells than the specification allows, or on one outside the measured windows
set limit $::env(ECO_CELL_LIMIT)
if {[llength $added] + [llength $moved] > $limit} {
  utl::error FLW 972 "ECO: [expr {[llength $added] + [llength $moved]}] cells added or moved, over $limit"
}
if {[llength $astray] > 0} {
  utl::error FLW 973 "ECO: [llength $astray] new cells outside the $window um window of every anchor,\
    such as [lrange $astray 0 2]"
}

# Time the ECO on its extracted wires, the whole design and each new cell
set eco_timing [time_layout $::env(RESULTS_DIR)/eco_edit.spef]
set report [open $::env(REPORTS_DIR)/eco_timing.txt w]
puts $report [format "%-8s %-24s %12s %12s" corner figure base ECO]
foreach corner $corners {
  foreach label {"worst setup slack" "setup TNS" "worst hold slack"} base [dict get $base_timing $corner] \
    eco [dict get $eco_timing $corner] {
    puts $report [format "%-8s %-24s %12.1f %12.1f" $corner $label $base $eco]
  }
}
puts $report ""
puts $report [format "%-8s %-52s %10s %10s" corner "new cell" setup hold]
foreach corner $corners {
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      set slacks {}
      foreach check {max min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $check -corner $corner] 0]
        lappend slacks [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
      }
      puts $report [format "%-8s %-52s %10s %10s" $corner [plain_name $inst] {*}$slacks]
    }
  }
}
close $report
foreach corner $corners {
  lassign [dict get $base_timing $corner] base_setup base_tns base_hold
  lassign [dict get $eco_timing $corner] setup tns hold
  puts [format "ECO timing %s: worst setup %.1f ps (base %.1f), TNS %.1f (base %.1f), worst hold %.1f ps (base %.1f)" \
    $corner $setup $base_setup $tns $base_tns $hold $base_hold]
}

# Write the ECO database and the chain listing
write_chains $::env(RESULTS_DIR)/scan_chains_eco.txt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
