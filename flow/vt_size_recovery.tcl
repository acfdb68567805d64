# Vt and size recovery after routing

source [file join [file dirname [info script]] odb_procs.tcl]
source [file join [file dirname [info script]] recovery_procs.tcl]

# Read one corner's libraries and the layout of the last pass. Two record
# passes at FF and TT first note every hold endpoint near or under the
# margin on the layout as it comes. The first pass then, at SS, swaps SLVT
# cells to LVT and downsizes cells where setup keeps its margin. The later
# passes, at FF and TT, only take back the changes that hold needs. Every pass
# times all three modes, since the scan enable tree switches only with
# scan_en free, and each corner alone, as in the hold recovery.
set setup_margin $::env(VT_SETUP_MARGIN_PS)
set hold_margin $::env(HOLD_MARGIN_PS)
set corner $::env(VT_CORNER)
set pass $::env(VT_PASS)
set record [expr {$::env(VT_RECORD) eq "1"}]
set last [expr {!$record && $pass == $::env(VT_PASSES)}]
set check [expr {$record || $pass > 1 ? "hold" : "setup"}]
set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
set modes {func free shift}
set corner_libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
if {![dict exists $corner_libraries $corner] || ($check eq "setup") != ($corner eq "ss")} {
  utl::error FLW 950 "Vt: $check pass at corner $corner, where setup is judged at ss alone"
}
set libraries [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)]
foreach library $libraries {
  read_liberty $library
}
set parasitics $::env(RESULTS_DIR)/vt_recovery.spef
if {$record || $pass == 1} {
  set layout $::env(VT_INPUT)
  read_db $layout
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
} else {
  set layout $::env(RESULTS_DIR)/vt_pass.odb
  read_db $layout
}
read_spef -name routed $parasitics
set block [ord::get_db_block]
puts "Vt: [expr {$record ? "record" : "pass $pass"}] at $corner, $check in [join $modes {, }] on\
  [file normalize $layout], margin $margin ps"

# Make one scene for each mode and read its constraints
set ::clock_tree_built 1
set scenes {}
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef routed
  lappend scenes ${mode}_$corner
}
read_constraints

# Guard the paths that the ECO's trial mapping changes
read_eco_guard $::env(ECO_GUARD_LIST)
if {$pass == 1} {
  write_guarded $::env(RESULTS_DIR)/vt_guarded.txt
}

# Worst slack of the pass's check through a pin
proc slack_through {pin} {
  set slack [get_property $pin [expr {$::check eq "setup" ? "slack_max" : "slack_min"}]]
  expr {[string is double -strict $slack] && $slack < 1e6 ? $slack : 1e6}
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [pin_of $iterm]
    }
  }
  return $pins
}

proc worst_through {inst} {
  set worst 1e6
  foreach pin [output_pins $inst] {
    set worst [expr {min($worst, [slack_through $pin])}]
  }
  return $worst
}

# Slew on a cell's output nets at this corner, drivers and loads alike
proc worst_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach member [[$iterm getNet] getITerms] {
      set slew [get_property [pin_of $member] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Read the changes of the earlier passes
set swapped {}
set downsized {}
set restored {}
if {$pass > 1} {
  set listing [open $::env(RESULTS_DIR)/vt_changes.txt]
  while {[gets $listing line] >= 0} {
    lassign $line kind name from to
    set inst [$block findInst [escaped_name $name]]
    dict set [expr {$kind eq "swapped" ? "swapped" : "downsized"}] $name [list $inst $from $to]
  }
  close $listing
  puts "Vt: [dict size $swapped] cells swapped and [dict size $downsized] downsized by the first pass"
}

# Count the logic cells by flavour, unused spares left out
proc is_logic {inst} {
  expr {[[$inst getMaster] getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]}
}

proc flavour_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_logic $inst] || [is_unused_spare $inst] || [is_spare_tie $inst]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}
set flavours_before [flavour_counts]

# Record the worst slacks and the electrical misses before the pass, and the
# endpoints near or under the margin, so that none of them is made worse
set slews_before [sta::max_slew_violation_count]
set capacitances_before [sta::max_capacitance_violation_count]
set before {}
foreach scene $scenes {
  dict set before $scene [list [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
  puts [format "Vt: %-10s worst hold %+.1f ps, worst setup %+.1f ps" $scene {*}[dict get $before $scene]]
}
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set record_file $::env(RESULTS_DIR)/vt_before_$corner.txt
set thin {}
if {$check eq "hold" && !$record} {
  set listing [open $record_file]
  while {[gets $listing line] >= 0} {
    dict set thin {*}$line
  }
  close $listing
} else {
  set hold_nets {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$margin + 5}]] {
      dict set thin $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]
      if {$record} {
        foreach point [get_property $path points] {
          set net [get_nets -quiet -of_objects [get_property $point pin]]
          if {$net ne ""} {
            dict set hold_nets [get_full_name $net] 1
          }
        }
      }
    }
  }
}

# A record pass writes the endpoints within 5 ps of the margin and the nets of
# their worst paths. The first pass changes no cell on those nets, since a
# changed load and the wires routed again for it can speed up such a path.
if {$record} {
  set listing [open $record_file w]
  dict for {scene endpoints} $thin {
    dict for {endpoint slack} $endpoints {
      puts $listing [list $scene $endpoint $slack]
    }
  }
  close $listing
  set listing [open $::env(RESULTS_DIR)/vt_hold_nets_$corner.txt w]
  puts $listing [join [dict keys $hold_nets] \n]
  close $listing
  puts "Vt: [llength [concat {*}[dict values $thin]]] endpoint slacks and the [dict size $hold_nets] nets of\
    their paths recorded"
  exit
}
set hold_nets {}
if {$check eq "setup"} {
  foreach path [glob -nocomplain $::env(RESULTS_DIR)/vt_hold_nets_*.txt] {
    set listing [open $path]
    while {[gets $listing name] >= 0} {
      if {$name ne ""} {
        dict set hold_nets $name 1
      }
    }
    close $listing
  }
  puts "Vt: cells on [dict size $hold_nets] nets of hold paths within 5 ps of the hold margin are left"
}

# Port paths keep a larger setup margin. Their budgets count from the register
# nearest the mean clock arrival, and another extraction or a later change of
# wires picks another register whose late arrival differs by some picoseconds.
# The first pass changes no cell on a port path within 5 ps of that margin.
set port_margin $::env(VT_PORT_MARGIN_PS)
proc port_paths {scene slack_max} {
  set paths {}
  foreach {kind ends} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$ends -path_delay max -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $slack_max] {
      lappend paths $kind:[get_full_name [get_property $path endpoint]] $path
    }
  }
  return $paths
}
set port_thin {}
set port_cells {}
if {$check eq "setup"} {
  foreach scene $scenes {
    foreach {key path} [port_paths $scene [expr {$port_margin + 5}]] {
      dict set port_thin $scene $key [get_property $path slack]
      foreach point [get_property $path points] {
        dict set port_cells [file dirname [get_full_name [get_property $point pin]]] 1
      }
    }
  }
  puts "Vt: [dict size $port_cells] cells on port paths within 5 ps of the port margin of $port_margin ps are left"
}

# Open an incremental route, so that the router follows the downsized cells
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set touched {}

# Change no cell on a clock net, no register or clock gate, no hold buffer
# (the hold recovery has judged those), nothing that the flow holds fixed,
# no spare, nothing that the ECO guard names and no cell on a net of a hold
# path near the margin
proc held_by {inst} {
  if {[is_guarded $inst]} {
    return "ECO guard"
  }
  if {[$inst isDoNotTouch] || [is_listed_spare $inst] || [is_register $inst]
      || [string match hold* [$inst getName]] || [regexp {^(TIE|ICG)} [[$inst getMaster] getName]]} {
    return "held"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return "held"
    }
    if {[dict exists $::hold_nets [plain_name $net]]} {
      return "hold path"
    }
  }
  if {[dict exists $::port_cells [plain_name $inst]]} {
    return "port path"
  }
  return ""
}

# Group the library's cells by function and flavour, so that a cell can take
# a weaker size of its own kind that is no wider. A size that the platform
# bars is never taken.
proc is_barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  lsort $pins
}

# Give a master's kind and drive strength (x1p5 is 1.5), or nothing
proc kind_of {name} {
  if {![regexp {^(.+?)x([0-9]+)(p([0-9]+))?f?_ASAP7_75t_(L|SL)$} $name -> kind whole fraction digits flavour]} {
    return {}
  }
  list $kind $flavour [expr {$fraction eq "" ? double($whole) : double("$whole.$digits")}]
}

set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set kind [kind_of [$master getName]]
    if {$kind ne {} && ![is_barred [$master getName]]} {
      lassign $kind name flavour drive
      dict lappend sizes [list $name $flavour [signal_pins $master]] [list [$master getName] $drive [$master getWidth]]
    }
  }
}

# The weaker sizes of a master, weakest first
proc weaker {master} {
  set kind [kind_of [$master getName]]
  if {$kind eq {}} {
    return {}
  }
  lassign $kind name flavour drive
  set key [list $name $flavour [signal_pins $master]]
  if {![dict exists $::sizes $key]} {
    return {}
  }
  set names {}
  foreach entry [lsort -real -index 1 [dict get $::sizes $key]] {
    lassign $entry candidate candidate_drive width
    if {$candidate_drive < $drive && $width <= [$master getWidth]} {
      lappend names $candidate
    }
  }
  return $names
}

# Try a master on a cell and keep it only where every setup path through the
# cell keeps the margin and the cell keeps its output nets' slews 10% under
# the limit, or under where they stood. The drivers of its inputs need no
# check for setup, since an LVT or weaker cell has less input capacitance
# than the one it replaces; the hold passes judge what that does to their
# other loads.
set slew_limit 320.0
proc try_master {inst master} {
  set original [[$inst getMaster] getName]
  set slew_floor [expr {max(0.9 * $::slew_limit, [worst_slew $inst])}]
  replace_cell [$inst getName] $master
  set fits [expr {[worst_through $inst] >= $::margin}]
  if {$fits && [worst_slew $inst] > $slew_floor} {
    set fits 0
  }
  if {!$fits} {
    replace_cell [$inst getName] $original
  }
  return $fits
}

proc touch_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set ::touched $net 1
    }
  }
}

# Swap, then downsize, the cells with the most setup slack first. An SLVT
# cell goes to its LVT twin, which has the same footprint and pins, so its
# wires stay. A weaker cell keeps its origin, and its nets are routed again.
set skipped {}
if {$pass == 1} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    set reason [held_by $inst]
    if {$reason eq ""} {
      set slack [worst_through $inst]
      if {$slack >= $margin} {
        lappend candidates [list $inst $slack]
      } else {
        dict incr skipped "below margin"
      }
    } else {
      dict incr skipped $reason
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  puts "Vt: [llength $candidates] cells with $margin ps of setup or more to try"

  set done 0
  foreach item $candidates {
    set inst [lindex $item 0]
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[incr done] % 5000 == 0} {
      puts "Vt: $done of [llength $candidates] judged, [dict size $swapped] swapped, [dict size $downsized] downsized"
    }
    set current $master
    if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin]} {
      if {[try_master $inst $twin]} {
        dict set swapped $name [list $inst $master $twin]
        set current $twin
      }
    }
    foreach candidate [weaker [$inst getMaster]] {
      if {[try_master $inst $candidate]} {
        dict set downsized $name [list $inst $current $candidate]
        touch_cell $inst
        break
      }
    }
  }
  puts "Vt: [dict size $swapped] swapped to LVT and [dict size $downsized] downsized by the timer"
}

# Take up the wires of the touched nets, route them again and extract every net
proc route_touched {} {
  set cleared 0
  foreach net [dict keys $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Vt: wires of $cleared nets taken up"
  set ::touched {}
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/vt_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/vt_route_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 951 "Vt: the design has unrouted nets"
  }
  set drc [open $::env(REPORTS_DIR)/vt_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
  puts "Vt: $violations router violations"
  if {$violations > 0} {
    utl::error FLW 952 "Vt: $violations router violations, see vt_route_drc.rpt"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/vt_recovery.spef
  read_spef $::env(RESULTS_DIR)/vt_recovery.spef
  read_constraints
}

# Give a changed cell its original master back
proc restore {name} {
  foreach kind {downsized swapped} {
    if {[dict exists [set ::$kind] $name]} {
      lassign [dict get [set ::$kind] $name] inst from to
      set original $from
      if {$kind eq "downsized" && [dict exists $::swapped $name]} {
        set original [lindex [dict get $::swapped $name] 1]
        dict unset ::swapped $name
      }
      replace_cell [$inst getName] $original
      if {$kind eq "downsized"} {
        touch_cell $inst
      }
      dict unset ::$kind $name
      dict set ::restored $name [list $::round $::scene]
      return 1
    }
  }
  return 0
}

# Judge one path under its margin, and give back the changed cells on it and
# beside it unless it stands where it stood before the first pass
proc judge_path {scene key path margin thin} {
  set slack [get_property $path slack]
  if {[dict exists $thin $scene $key] && $slack >= min([dict get $thin $scene $key], $margin) - 0.05} {
    return 0
  }
  incr ::failing
  set nets {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set found {}
  foreach net_name [dict keys $nets] {
    set net [$::block findNet [escaped_name $net_name]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [plain_name [$iterm getInst]]
      if {[dict exists $::swapped $name] || [dict exists $::downsized $name]} {
        lappend found $name
      }
    }
  }
  if {[llength $found] == 0} {
    set was [expr {[dict exists $thin $scene $key] ? [format %+.1f [dict get $thin $scene $key]] : "above"}]
    lappend ::unchanged [format "%-10s %-48s %+8.1f %8s" $scene $key $slack $was]
    return 0
  }
  set changes 0
  foreach name [lsort -unique $found] {
    incr changes [restore $name]
  }
  return $changes
}

# Check every change on extracted wires. An endpoint under the margin, or
# under where it stood before the first pass, gets back the original master
# of every changed cell on its worst path and of every changed cell that
# loads a net of that path, since a smaller load speeds up the driver.
set unchanged {}
for {set round 1} {$round <= 6} {incr round} {
  if {[dict size $touched] > 0} {
    route_touched
  } else {
    global_route -end_incremental
  }
  global_route -start_incremental
  set failing 0
  set changes 0
  set unchanged {}

  # Put back every changed cell whose output nets break the slew limit on the extracted wires
  set scene "slew limit"
  foreach name [concat [dict keys $swapped] [dict keys $downsized]] {
    if {([dict exists $swapped $name] || [dict exists $downsized $name])
        && [worst_slew [$block findInst [escaped_name $name]]] > $slew_limit} {
      incr failing
      incr changes [restore $name]
    }
  }
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      incr changes [judge_path $scene [get_full_name [get_property $path endpoint]] $path $margin $thin]
    }
    if {$check eq "setup"} {
      foreach {key path} [port_paths $scene $port_margin] {
        incr changes [judge_path $scene $key $path $port_margin $port_thin]
      }
    }
  }
  puts "Vt: round $round on extracted wires, $failing endpoints under the margin, $changes cells put back"
  if {$changes == 0} {
    break
  }
}
global_route -end_incremental
if {$changes > 0} {
  utl::error FLW 953 "Vt: cells still put back after $round rounds"
}

# An endpoint whose worst path holds no changed cell can still move a little,
# since the router moves wires beside it. It is listed, and only a miss stops
# the stage.
foreach line $unchanged {
  puts "Vt: no change on the path of $line"
  if {[lindex $line 2] < 0} {
    write_db $::env(RESULTS_DIR)/vt_failed.odb
    utl::error FLW 954 "Vt: [lindex $line 1] misses $check at [lindex $line 0] with no changed cell on its path"
  }
}

# Record the worst slacks and the electrical misses on the extracted wires
set after {}
foreach scene $scenes {
  dict set after $scene [list [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
}
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set flavours_after [flavour_counts]

# Write each changed cell, every one after the first pass and those put back after the others
set report [open $::env(REPORTS_DIR)/vt_cells.txt [expr {$pass == 1 ? "w" : "a"}]]
if {$pass == 1} {
  puts $report [format "%-48s %-10s %-24s %s" cell action from to]
  dict for {name record} $swapped {
    puts $report [format "%-48s %-10s %-24s %s" $name swapped {*}[lrange $record 1 2]]
  }
  dict for {name record} $downsized {
    puts $report [format "%-48s %-10s %-24s %s" $name downsized {*}[lrange $record 1 2]]
  }
}
dict for {name record} $restored {
  lassign $record round scene
  set master [[[$block findInst [escaped_name $name]] getMaster] getName]
  puts $report [format "%-48s %-10s %-24s %s" $name restored $master "pass $pass, round $round, $scene"]
}
close $report

# Summary of the pass
proc share {counts} {
  set total 0
  dict for {flavour count} $counts {
    incr total $count
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  format "%d SLVT of %d cells, %.2f%%" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]
}
set sized_down {}
dict for {name record} $downsized {
  dict incr sized_down "[regsub {_ASAP7_75t_[A-Z]+$} [lindex $record 1] {}] to [regsub {_ASAP7_75t_[A-Z]+$} [lindex $record 2] {}]"
}
set summary [open $::env(REPORTS_DIR)/vt_recovery.txt [expr {$pass == 1 ? "w" : "a"}]]
foreach channel [list stdout $summary] {
  puts $channel "Pass $pass at $corner ($check, margin $margin ps): [dict size $swapped] swapped to LVT and\
    [dict size $downsized] downsized after the pass, [dict size $restored] put back"
  if {$pass == 1} {
    foreach {reason number} [lsort -stride 2 -index 0 $skipped] {
      puts $channel "  left, $reason: $number"
    }
    foreach {sizes number} [lsort -stride 2 -index 1 -integer -decreasing $sized_down] {
      puts $channel "  downsized $sizes: $number"
    }
  }
  puts $channel "  flavours: [share $flavours_before] before, [share $flavours_after] after"
  puts $channel "  slew and capacitance misses: $slews and $capacitances, before $slews_before and $capacitances_before"
  puts $channel "  endpoints under the margin with no change on their paths: [llength $unchanged]"
  foreach line $unchanged {
    puts $channel "    $line"
  }
  puts $channel [format "  %-10s %12s %12s %12s %12s" scene "hold before" "hold after" "setup before" "setup after"]
  foreach scene $scenes {
    puts $channel [format "  %-10s %+12.1f %+12.1f %+12.1f %+12.1f" $scene [lindex [dict get $before $scene] 0] \
      [lindex [dict get $after $scene] 0] [lindex [dict get $before $scene] 1] [lindex [dict get $after $scene] 1]]
  }
}
close $summary
if {$slews > $slews_before || $capacitances > $capacitances_before} {
  report_check_types -max_slew -max_capacitance -violators
  utl::error FLW 955 "Vt: the changes leave slew or capacitance misses that the layout did not have"
}

# Hand the changes to the next pass
if {!$last} {
  set listing [open $::env(RESULTS_DIR)/vt_changes.txt w]
  dict for {name record} $swapped {
    puts $listing [list swapped $name {*}[lrange $record 1 2]]
  }
  dict for {name record} $downsized {
    puts $listing [list downsized $name {*}[lrange $record 1 2]]
  }
  close $listing
  write_db $::env(RESULTS_DIR)/vt_pass.odb
  exit
}

# Fill the sites that the narrower cells freed
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_spares "Vt recovery"
check_guarded $::env(RESULTS_DIR)/vt_guarded.txt "Vt recovery"
write_db $::env(VT_OUTPUT)
