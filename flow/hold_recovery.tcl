# Hold buffer recovery after routing

source [file join [file dirname [info script]] odb_procs.tcl]
source [file join [file dirname [info script]] recovery_procs.tcl]

# Read one corner's libraries and the layout of the last pass. The port
# budgets count from the register nearest the mean clock arrival, which
# sign-off picks at each corner alone, so each corner is timed in a pass of
# its own. The first pass removes and downsizes, and the later ones only put
# buffers back.
set margin $::env(HOLD_MARGIN_PS)
set corner $::env(HOLD_CORNER)
set modes $::env(HOLD_MODES)
set pass $::env(HOLD_PASS)
set last [expr {$pass == $::env(HOLD_PASSES)}]
set corner_libraries [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
if {![dict exists $corner_libraries $corner]} {
  utl::error FLW 990 "Hold: unknown corner $corner"
}
foreach mode $modes {
  if {$mode ni {func free shift}} {
    utl::error FLW 990 "Hold: unknown mode $mode"
  }
}
set libraries [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)]
foreach library $libraries {
  read_liberty $library
}
set parasitics $::env(RESULTS_DIR)/hold_recovery.spef
if {$pass == 1} {
  set layout $::env(HOLD_INPUT)
  read_db $layout

  # Count the hold buffers by flavour. Hold repair must use LVT buffers or
  # the kit's hold cells, so an SLVT one stops the stage.
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
      dict lappend flavours $flavour [plain_name $inst]
    }
  }
  puts "Hold: hold buffers by flavour: [join [lmap {flavour names} $flavours {format "%s %d" $flavour [llength $names]}] {, }]"
  if {[dict exists $flavours SL]} {
    set names [dict get $flavours SL]
    utl::error FLW 997 "Hold: [llength $names] hold buffers are SLVT, such as [lindex $names 0]"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
} else {
  set layout $::env(RESULTS_DIR)/hold_pass.odb
  read_db $layout
}
read_spef -name routed $parasitics
set block [ord::get_db_block]
puts "Hold: pass $pass at $corner in [join $modes {, }] on [file normalize $layout], margin $margin ps"

# Guard the paths that the ECO's trial mapping changes
read_eco_guard $::env(ECO_GUARD_LIST)
if {$pass == 1} {
  write_guarded $::env(RESULTS_DIR)/hold_guarded.txt
}

# Make one scene for each mode
set ::clock_tree_built 1
set scenes {}
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef routed
  lappend scenes ${mode}_$corner
}

read_constraints

# Worst hold slack through a pin over every scene, or in one
proc hold_through {pin {scene ""}} {
  if {$scene eq ""} {
    set slack [get_property $pin slack_min]
  } else {
    set path [lindex [find_timing_paths -through $pin -path_delay min -scenes $scene] 0]
    set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
  }
  expr {[string is double -strict $slack] && $slack < 1e6 ? $slack : 1e6}
}

proc setup_through {pin} {
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] && $slack < 1e6 ? $slack : 1e6}
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take a buffer out by moving its loads to its input net. The buffer stays
# in its place, unconnected at its input, until the last pass, so that it can
# be put back on the same wires.
proc detach {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [loads_of $output]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  [$inst findITerm A] disconnect
  return [list $input $output $loads]
}

proc attach {inst input output loads} {
  [$inst findITerm A] connect $input
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# The scenes in which the loads of a detached buffer fall below the margin
proc binding_scenes {loads} {
  set found {}
  foreach scene $::scenes {
    foreach iterm $loads {
      if {[hold_through [pin_of $iterm] $scene] < $::margin} {
        lappend found $scene
        break
      }
    }
  }
  return $found
}

# Record the worst slacks and the electrical misses before the pass
set slews_before [sta::max_slew_violation_count]
set capacitances_before [sta::max_capacitance_violation_count]
set before {}
foreach scene $scenes {
  dict set before $scene [list [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
  puts [format "Hold: %-10s worst hold %+.1f ps, worst setup %+.1f ps" $scene {*}[dict get $before $scene]]
}

# Record where each endpoint near or below the margin stood, so that none of them is made worse
set thin {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$margin + 2}]] {
    dict set thin $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
}

# Read the changes of the earlier passes
set removed {}
set downsized {}
set restored {}
set kept {}
if {$pass > 1} {
  set listing [open $::env(RESULTS_DIR)/hold_changes.txt]
  while {[gets $listing line] >= 0} {
    set name [lindex $line 1]
    set inst [$block findInst [escaped_name $name]]
    switch [lindex $line 0] {
      removed {
        dict set removed $name [list $inst [[$inst findITerm Y] getNet] [lrange $line 2 end]]
      }
      downsized {
        dict set downsized $name [list $inst {*}[lrange $line 2 3]]
      }
    }
  }
  close $listing
  puts "Hold: [dict size $removed] buffers removed and [dict size $downsized] downsized by the earlier passes"
}

# Open an incremental route, so that the router follows every change
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set touched {}

# Find the hold buffers by the repair's names and confirm each by its master
set buffers {}
set masters {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || [dict exists $removed [plain_name $inst]]} {
    continue
  }
  set master [$inst getMaster]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  if {![regexp {^(BUFx|HB)} [$master getName]] || [lsort $pins] ne {A Y}} {
    utl::error FLW 991 "Hold: [plain_name $inst] is a [$master getName], not a buffer"
  }
  lappend buffers $inst
  dict incr masters [$master getName]
}
set count_before [expr {[llength $buffers] + [dict size $removed]}]
puts "Hold: $count_before hold buffers, [llength $buffers] in place\
  ([join [lmap {name count} $masters {list $name $count}] {, }])"
if {[llength $buffers] == 0} {
  utl::error FLW 992 "Hold: no hold buffers in the layout"
}

# Smaller buffers to try, largest first
set smaller [dict create \
  BUFx4_ASAP7_75t_L {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  BUFx3_ASAP7_75t_L {BUFx2_ASAP7_75t_L} \
  HB2xp67_ASAP7_75t_L {HB1xp67_ASAP7_75t_L} \
  HB3xp67_ASAP7_75t_L {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L} \
  HB4xp67_ASAP7_75t_L {HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}]

# Remove or downsize each buffer where every hold check through it, in every
# scene of the pass, keeps the margin by the timer's estimate, visiting the
# buffers on the worst setup paths first, so that the hold slack that paths
# share goes to those. The driver's worst hold slack must not fall below the
# margin either, or below where it stood, since its other loads see the
# change of its load, and its setup slack is held to the flow's setup margin
# alike. The estimate keeps the old wires of the input net, so every change
# is checked again on extracted wires further on.
if {$pass == 1} {
  set order {}
  foreach inst $buffers {
    lappend order [list $inst [setup_through [get_pins [$inst getName]/Y]]]
  }
  set order [lsort -real -index 1 $order]
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  set done 0
  foreach item $order {
    lassign $item inst setup
    incr done
    if {$done % 1000 == 0} {
      puts "Hold: $done of $count_before buffers judged, [dict size $removed] removed, [dict size $downsized] downsized"
    }
    set name [plain_name $inst]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[$inst isDoNotTouch] || [is_listed_spare $inst]} {
      dict set kept $name [list held {}]
      continue
    }
    if {[is_guarded $inst]} {
      dict set kept $name [list "ECO guard" {}]
      continue
    }
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} {
      dict set kept $name [list port {}]
      continue
    }
    set held_load 0
    foreach iterm [loads_of $output] {
      if {[[$iterm getInst] isDoNotTouch]} {
        set held_load 1
      }
    }
    if {$held_load || [$input isDoNotTouch] || [$output isDoNotTouch]} {
      dict set kept $name [list "held load" {}]
      continue
    }
    set driver [driver_of $input]
    if {$driver eq "NULL"} {
      dict set kept $name [list undriven {}]
      continue
    }
    set driver_pin [pin_of $driver]
    set floor [expr {min([hold_through $driver_pin], $margin)}]
    set setup_floor [expr {min([setup_through $driver_pin], $setup_margin)}]
    if {[hold_through [get_pins [$inst getName]/Y]] < $margin} {
      dict set kept $name [list "below margin" {}]
      continue
    }

    # Try removal
    lassign [detach $inst] input output loads
    set worst 1e6
    foreach iterm $loads {
      set worst [expr {min($worst, [hold_through [pin_of $iterm]])}]
    }
    if {$worst >= $margin && [hold_through $driver_pin] >= $floor && [setup_through $driver_pin] >= $setup_floor} {
      dict set removed $name [list $inst $output [lmap iterm $loads {
        list [plain_name [$iterm getInst]] [[$iterm getMTerm] getName]
      }]]
      dict set touched $input 1
      dict set touched $output 1
      continue
    }
    set binding [binding_scenes $loads]
    attach $inst $input $output $loads

    # Try the smaller buffers of its kind, keeping setup through it
    set master [[$inst getMaster] getName]
    set chosen ""
    if {[dict exists $smaller $master]} {
      set own_setup [setup_through [get_pins [$inst getName]/Y]]
      foreach candidate [dict get $smaller $master] {
        if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
          continue
        }
        replace_cell [$inst getName] $candidate
        set pin [get_pins [$inst getName]/Y]
        if {[hold_through $pin] >= $margin && [hold_through $driver_pin] >= $floor \
            && [setup_through $pin] >= $own_setup} {
          set chosen $candidate
        }
      }
      if {$chosen ne ""} {
        replace_cell [$inst getName] $chosen
        dict set downsized $name [list $inst $master $chosen]
        dict set touched $input 1
        dict set touched $output 1
        continue
      }
      replace_cell [$inst getName] $master
    }
    dict set kept $name [list "needed in" $binding]
  }
  puts "Hold: [dict size $removed] removed and [dict size $downsized] downsized by estimate"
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
  puts "Hold: wires of $cleared nets taken up"
  set ::touched {}
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/hold_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/hold_route_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 993 "Hold: the design has unrouted nets"
  }
  set drc [open $::env(REPORTS_DIR)/hold_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
  puts "Hold: $violations router violations"
  if {$violations > 0} {
    utl::error FLW 994 "Hold: $violations router violations, see hold_route_drc.rpt"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/hold_recovery.spef
  read_spef $::env(RESULTS_DIR)/hold_recovery.spef

  # Read the constraints again, since the register nearest the mean clock
  # arrival, which the port budgets count from, can change with the wires
  read_constraints
}

# Put a removed buffer back between the net that its loads now share and
# those loads, and first any removed buffer that it fed
proc restore {name} {
  lassign [dict get $::removed $name] inst output loads
  dict unset ::removed $name
  set pins {}
  foreach load $loads {
    lassign $load inst_name pin_name
    if {$pin_name eq "A" && [dict exists $::removed $inst_name]} {
      restore $inst_name
    }
    lappend pins [[[ord::get_db_block] findInst [escaped_name $inst_name]] findITerm $pin_name]
  }
  set input [[lindex $pins 0] getNet]
  attach $inst $input $output $pins
  dict set ::touched $input 1
  dict set ::touched $output 1
  dict set ::restored $name [list $::round $::scene]
}

# Check every change on extracted wires. Each endpoint that falls below the
# margin, or below where it stood if it was there already, gets back the
# removed buffers whose loads lie on its worst path and the original master
# of each downsized buffer on it. A path that holds neither gets back the
# buffers taken from the nets of its pins.
set unchanged {}
for {set round 1} {$round <= 6} {incr round} {
  if {[dict size $touched] > 0} {
    route_touched
  } else {
    global_route -end_incremental
  }
  global_route -start_incremental
  set former {}
  dict for {name record} $removed {
    foreach load [lindex $record 2] {
      dict lappend former [join $load /] $name
    }
  }
  set failing 0
  set changes 0
  set unchanged {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[dict exists $thin $scene $endpoint] && $slack >= min([dict get $thin $scene $endpoint], $margin) - 0.05} {
        continue
      }
      incr failing
      set found {}
      set nets {}
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {[dict exists $former $pin_name]} {
          lappend found {*}[dict get $former $pin_name]
        }
        set instance_name [file dirname $pin_name]
        if {[dict exists $downsized $instance_name]} {
          lappend found $instance_name
        }
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} {
          lappend nets [get_full_name $net]
        }
      }
      if {[llength $found] == 0} {
        dict for {name record} $downsized {
          if {[plain_name [[[lindex $record 0] findITerm A] getNet]] in $nets} {
            lappend found $name
          }
        }
        dict for {name record} $removed {
          set load [lindex [lindex $record 2] 0]
          set net [[[$block findInst [escaped_name [lindex $load 0]]] findITerm [lindex $load 1]] getNet]
          if {$net ne "NULL" && [plain_name $net] in $nets} {
            lappend found $name
          }
        }
      }
      if {[llength $found] == 0} {
        set was [expr {[dict exists $thin $scene $endpoint] ? [format %+.1f [dict get $thin $scene $endpoint]] : "above"}]
        lappend unchanged [format "%-10s %-48s %+8.1f %8s" $scene $endpoint $slack $was]
        continue
      }
      foreach name [lsort -unique $found] {
        if {[dict exists $removed $name]} {
          restore $name
        } elseif {[dict exists $downsized $name]} {
          lassign [dict get $downsized $name] inst master chosen
          replace_cell [$inst getName] $master
          dict set touched [[$inst findITerm A] getNet] 1
          dict set touched [[$inst findITerm Y] getNet] 1
          dict unset downsized $name
          dict set restored $name [list $round $scene]
        } else {
          continue
        }
        incr changes
      }
    }
  }
  puts "Hold: round $round on extracted wires, $failing endpoints under the margin, $changes buffers put back"
  if {$changes == 0} {
    break
  }
}
global_route -end_incremental
if {$changes > 0} {
  utl::error FLW 996 "Hold: buffers still put back after $round rounds"
}

# An endpoint whose worst path holds no changed buffer and no changed net can
# still move a little, since the router moves wires beside it. It is listed,
# and only a hold miss stops the stage.
foreach line $unchanged {
  puts "Hold: no change on the path of $line"
  if {[lindex $line 2] < 0} {
    write_db $::env(RESULTS_DIR)/hold_failed.odb
    utl::error FLW 995 "Hold: [lindex $line 1] misses hold at [lindex $line 0] with no changed buffer on its path"
  }
}

# Record the worst slacks and the electrical misses on the extracted wires
set after {}
foreach scene $scenes {
  dict set after $scene [list [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
}
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]

# Write each buffer's fate, every one after the first pass and those put back after the others
set report [open $::env(REPORTS_DIR)/hold_buffers.txt [expr {$pass == 1 ? "w" : "a"}]]
if {$pass == 1} {
  puts $report [format "%-16s %-22s %-10s %s" buffer master action reason]
  dict for {name record} $removed {
    puts $report [format "%-16s %-22s %-10s" $name [[[lindex $record 0] getMaster] getName] removed]
  }
  dict for {name record} $downsized {
    lassign $record inst master chosen
    puts $report [format "%-16s %-22s %-10s %s" $name $chosen downsized "from $master"]
  }
  dict for {name reason} $kept {
    lassign $reason why binding
    set master [[[$block findInst [escaped_name $name]] getMaster] getName]
    puts $report [format "%-16s %-22s %-10s %s" $name $master kept [string trim "$why [join $binding {, }]"]]
  }
}
dict for {name record} $restored {
  lassign $record round scene
  set master [[[$block findInst [escaped_name $name]] getMaster] getName]
  puts $report [format "%-16s %-22s %-10s %s" $name $master restored "pass $pass, round $round, $scene"]
}
close $report

# Summary of the pass
set reasons {}
dict for {name reason} $kept {
  lassign $reason why binding
  dict incr reasons [string trim "$why [join $binding {, }]"]
}
set summary [open $::env(REPORTS_DIR)/hold_recovery.txt [expr {$pass == 1 ? "w" : "a"}]]
foreach channel [list stdout $summary] {
  puts $channel "Pass $pass at $corner: [dict size $removed] removed and [dict size $downsized] downsized after the pass,\
    [dict size $restored] put back, margin $margin ps"
  foreach {reason number} [lsort -stride 2 -index 0 $reasons] {
    puts $channel "  kept, $reason: $number"
  }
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

# Hand the changes to the next pass
if {!$last} {
  set listing [open $::env(RESULTS_DIR)/hold_changes.txt w]
  dict for {name record} $removed {
    puts $listing [list removed $name {*}[lindex $record 2]]
  }
  dict for {name record} $downsized {
    puts $listing [list downsized $name {*}[lrange $record 1 2]]
  }
  close $listing
  write_db $::env(RESULTS_DIR)/hold_pass.odb
  exit
}

# Delete the removed buffers and their output nets, and fill the sites
# that they and the smaller buffers freed
dict for {name record} $removed {
  lassign $record inst output
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_spares "hold recovery"
check_guarded $::env(RESULTS_DIR)/hold_guarded.txt "hold recovery"
set summary [open $::env(REPORTS_DIR)/hold_recovery.txt a]
foreach channel [list stdout $summary] {
  puts $channel "Hold buffers: $count_before before, [expr {$count_before - [dict size $removed]}] after,\
    [dict size $removed] removed, [dict size $downsized] downsized"
}
close $summary
write_db $::env(HOLD_OUTPUT)
