# Metal-only ECO stage on the routed base

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_procs.tcl]

# Read the routed base at both corners. A trial reads the base after its
# clock tree instead and stops once the edit is mapped onto the spares.
set stage $::env(ECO_BASE_STAGE)
set trial [expr {$stage ne "6_final"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_LAYOUT_BASE)/$stage.odb
read_sdc $::env(ECO_LAYOUT_BASE)/$stage.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
index_instances
index_spares
puts "ECO: base [file normalize $::env(ECO_LAYOUT_BASE)/$stage.odb], [llength [$block getInsts]] instances,\
  [llength [concat {*}[dict values $::spare_pool]]] unused spares"

# Find the places of the change
set ::eco_anchors {}
if {$::env(ECO_PLACES) ne ""} {
  source $::env(ECO_PLACES)
}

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
if {!$trial} {
  set base_timing [time_layout $::env(RESULTS_DIR)/eco_base.spef]
}

# Count the slew and capacitance misses that placement estimates find in the base
estimate_parasitics -placement
set base_slews [sta::max_slew_violation_count]
set base_capacitances [sta::max_capacitance_violation_count]
set base_estimate [list [worst_slack -max] [worst_slack -min]]

# Keep every cell's master and place, fill included, to count the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Open an incremental route and apply the edit on spares. The route's
# settings count the spares, so they read the base's listing.
file copy -force $::env(ECO_LAYOUT_BASE)/spares.txt $::env(RESULTS_DIR)/spares.txt
read_chains $::env(ECO_LAYOUT_BASE)/scan_chains_ordered.txt
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
if {$::env(ECO_EDIT) ne ""} {
  puts "ECO: edit [file tail $::env(ECO_EDIT)]"
  source $::env(ECO_EDIT)
} else {
  puts "ECO: no edit"
}
puts "ECO: [llength $::eco_cells] spares used, [llength $::eco_nets] nets touched"

# Buffer the nets that the edit made or touched for slew on spare buffers.
# Repair places a buffer where it wants one, the nearest unused spare buffer
# takes over its pins, and the repair's cell is deleted, until repair adds
# none. Every cell and every other net is held meanwhile, so nothing is resized.
set created {}
foreach net $::eco_nets {
  dict set created $net 1
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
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
set buffers 0
for {set round 1} {$round <= 4} {incr round} {
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing $inst 1
  }
  estimate_parasitics -placement
  repair_design -slew_margin 10
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing $inst]} {
      lappend added $inst
    }
  }
  if {[llength $added] == 0} {
    break
  }
  foreach inst $added {
    set master [[$inst getMaster] getName]
    set inputs [signal_inputs $inst]
    set output [driven_net $inst]
    if {[llength $inputs] != 1 || $output eq "NULL" || ![regexp {^(BUF|HB)} $master]} {
      utl::error FLW 974 "ECO: repair added [plain_name $inst] ($master), which no spare can stand for"
    }
    set input [[lindex $inputs 0] getNet]
    set point [center $inst]
    odb::dbInst_destroy $inst
    set spare [take_spare BUFx2_ASAP7_75t_L $point]
    eco_connect $spare A $input
    eco_connect $spare Y $output
    if {![dict exists $created $output]} {
      dict set created $output 1
      lappend ::eco_created $output
    }
    $spare setDoNotTouch 1
    lappend ::eco_cells $spare
    dict set ::spare_roles $spare [list "slew buffer, round $round" $point]
    incr buffers
  }
  puts "ECO: repair round $round put [llength $added] buffers on spares"
}
estimate_parasitics -placement
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
foreach object $held {
  $object setDoNotTouch 0
}
puts "ECO: $buffers slew buffers on spares, $slews slew and $capacitances capacitance misses by estimate\
  (base $base_slews and $base_capacitances)"
if {$slews > $base_slews || $capacitances > $base_capacitances} {
  report_check_types -max_slew -max_capacitance -violators
  write_db $::env(RESULTS_DIR)/eco_failed.odb
  utl::error FLW 975 "ECO: the spares leave slew or capacitance misses that the base does not have"
}

# Every used spare has each input on a design net
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [is_tie_net [$iterm getNet]])} {
      utl::error FLW 976 "ECO: input [[$iterm getMTerm] getName] of spare [plain_name $inst] is left open or tied"
    }
  }
}

# Report a trial's mapping and stop before routing
if {$trial} {
  estimate_parasitics -placement
  set report [open $::env(REPORTS_DIR)/eco_trial.txt w]
  puts $report [format "Setup and hold slack by placement estimate: %.1f and %.1f ps, base %.1f and %.1f ps" \
    [worst_slack -max] [worst_slack -min] {*}$base_estimate]
  puts $report [format "%-28s %-22s %-48s %8s %8s %10s" spare master role "x (um)" "y (um)" "from (um)"]
  set farthest 0
  foreach inst $::eco_cells {
    lassign [center $inst] x y
    lassign [dict get $::spare_roles $inst] role point
    set distance [expr {double(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    puts $report [format "%-28s %-22s %-48s %8.3f %8.3f %10.1f" [plain_name $inst] [[$inst getMaster] getName] $role \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance]
  }
  close $report
  puts [format "ECO trial: %d spares used, the farthest %.1f um from where the edit wanted it" \
    [llength $::eco_cells] $farthest]
  exit
}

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

# Route the nets whose wires were taken up, and stop on an unrouted net or a
# router violation
proc route_edit {congestion_report} {
  global_route -end_incremental -congestion_report_file $congestion_report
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
  global_connect
}
route_edit $::env(REPORTS_DIR)/eco_congestion.rpt

# Mend hold on the edit's scan hops. Where a new flop sits on another leaf
# than the flop ahead of it in the chain, the short hop can miss hold at FF
# by the leaves' skew. Each hop within the margin gets the nearest unused
# spare buffer in front of its SI pin, and the changed nets are routed again.
# A miss anywhere else stops the stage. The last timing is that of the
# final ECO layout.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set mended 0
for {set round 1} {$round <= 2} {incr round} {
  set eco_timing [time_layout $::env(RESULTS_DIR)/eco_edit.spef]
  set hops {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "" || $iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SI" || \
      [lsearch -exact $::eco_nets [$iterm getNet]] < 0} {
      if {$slack < 0} {
        utl::error FLW 977 "ECO: hold misses by [format %.1f [expr {-$slack}]] ps at $end, outside the edit's scan hops"
      }
      continue
    }
    if {[lsearch -exact $hops $iterm] < 0} {
      lappend hops $iterm
      puts [format "ECO: scan hop into %s holds by %.1f ps, under the %s ps margin" $end $slack $hold_margin]
    }
  }
  if {[llength $hops] == 0} {
    break
  }
  if {$round == 2} {
    utl::error FLW 978 "ECO: [llength $hops] scan hops still within the hold margin after their buffers"
  }
  global_route -start_incremental
  foreach iterm $hops {
    set flop [$iterm getInst]
    set input [$iterm getNet]
    set point [pin_center $flop SI]
    set spare [take_spare BUFx2_ASAP7_75t_L $point]
    eco_connect $spare A $input
    set output [eco_net "[cell_name $flop]_scan_hold"]
    eco_connect $spare Y $output
    eco_connect $flop SI $output
    $spare setDoNotTouch 1
    lappend ::eco_cells $spare
    dict set ::spare_roles $spare [list "scan hold buffer" $point]
    incr mended
    foreach net [list $input $output] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  route_edit $::env(REPORTS_DIR)/eco_hold_congestion.rpt
}
puts "ECO: $mended scan hold buffers on spares"

# Count added, removed, resized and moved cells against the base, fill included
set added {}
set resized {}
set moved {}
set seen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $before $name]} {
    lappend added [plain_name $inst]
    continue
  }
  lassign [dict get $before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized [plain_name $inst]
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved [plain_name $inst]
  }
}
set removed {}
foreach name [dict keys $before] {
  if {![dict exists $seen $name]} {
    lappend removed [string map {\\ {}} $name]
  }
}
set counts [format "added %d, removed %d, resized %d, moved %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts "ECO: cells against the base: $counts"

# List the used spares with their roles, the nearest place of the change to each
set report [open $::env(REPORTS_DIR)/eco_cells.txt w]
puts $report "Cells against the base: $counts"
puts $report "Spares used: [llength $::eco_cells]"
puts $report [format "%-28s %-22s %-48s %8s %8s  %s" spare master role "x (um)" "y (um)" "nearest place, distance"]
foreach inst $::eco_cells {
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
  puts $report [format "%-28s %-22s %-48s %8.3f %8.3f  %s, %.1f um" [plain_name $inst] [[$inst getMaster] getName] \
    [lindex [dict get $::spare_roles $inst] 0] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $nearest [expr {double($nearest_distance) / $dbu}]]
}
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name $names {
    puts $report "$kind $name"
  }
}
close $report

# Stop on any cell change: the change is made in metal alone
if {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved] > 0} {
  utl::error FLW 972 "ECO: cells changed ($counts), see eco_cells.txt"
}

# Map the used spare flops to the registers of the patched RTL
set map [open $::env(RESULTS_DIR)/eco_register_map.txt w]
foreach inst $::eco_cells {
  if {[is_register $inst]} {
    puts $map "[plain_name $inst] [lindex [dict get $::spare_roles $inst] 0]"
  }
}
close $map

# Keep the base's listing of the spares that are still unused
set listing [open $::env(ECO_LAYOUT_BASE)/spares.txt]
set left [open $::env(RESULTS_DIR)/spares.txt w]
set used 0
while {[gets $listing line] >= 0} {
  set inst [$block findInst [lindex $line 0]]
  if {$inst ne "NULL" && ([is_unused_spare $inst] || [is_spare_tie $inst])} {
    puts $left $line
  } else {
    incr used
  }
}
close $listing
close $left
check_spares "ECO"
puts "ECO: $used listed spares used"

# Report the ECO's timing on its extracted wires, the whole design and each
# used spare
set report [open $::env(REPORTS_DIR)/eco_timing.txt w]
puts $report [format "%-8s %-24s %12s %12s" corner figure base ECO]
foreach corner $corners {
  foreach label {"worst setup slack" "setup TNS" "worst hold slack"} base [dict get $base_timing $corner] \
    eco [dict get $eco_timing $corner] {
    puts $report [format "%-8s %-24s %12.1f %12.1f" $corner $label $base $eco]
  }
}
puts $report ""
puts $report [format "%-8s %-28s %-40s %10s %10s" corner spare role setup hold]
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
      puts $report [format "%-8s %-28s %-40s %10s %10s" $corner [plain_name $inst] \
        [lindex [dict get $::spare_roles $inst] 0] {*}$slacks]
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
