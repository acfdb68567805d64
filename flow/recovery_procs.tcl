# Recovery procedures

# Read each mode's constraints. The free mode is the functional one with
# scan_en left free, as the flow's hold repair sees it.
proc read_constraints {} {
  foreach mode $::modes {
    if {$mode eq "shift"} {
      read_sdc -mode shift $::env(HOLD_SHIFT_SDC)
    } else {
      read_sdc -mode $mode $::env(HOLD_FUNC_SDC)
    }
    if {$mode eq "free"} {
      set_mode free
      unset_case_analysis [get_ports scan_en]
    }
  }
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Add a pin's fan-in to the guard, back to the registers, ports and memories
# that start it. The registers at the start are guarded too.
proc guard_fanin {iterm} {
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $::guarded $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    dict set ::guarded $inst 1
    if {[is_register $inst]} {
      continue
    }
    foreach input [signal_inputs $inst] {
      if {![is_clock_pin $input]} {
        lappend pending $input
      }
    }
  }
}

# Read the trial mapping's listing and guard the fan-in of every pin that the
# ECO moves, of every scan hop that it splits and of every output that its
# gates read, with the cells of each pin. The recoveries change no guarded cell.
proc read_eco_guard {path} {
  set block [ord::get_db_block]
  set ::guarded {}
  if {![file readable $path]} {
    utl::error FLW 987 "No ECO guard listing at '$path'. Run the trial mapping first."
  }
  set counts {}
  set listing [open $path]
  while {[gets $listing line] >= 0} {
    set kind [lindex $line 0]
    set names [lrange $line 1 end]
    switch $kind {
      pin - source {
        lassign $names inst_name pin_name
      }
      hop {
        lassign $names from inst_name pin_name
      }
      default {
        utl::error FLW 988 "ECO guard: unknown entry '$line' in $path"
      }
    }
    set inst [$block findInst [escaped_name $inst_name]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL"} {
      utl::error FLW 989 "ECO guard: $inst_name/$pin_name of the listing is not in the layout"
    }
    dict set ::guarded $inst 1
    if {$kind eq "source"} {
      foreach input [signal_inputs $inst] {
        if {![is_clock_pin $input] && ![is_register $inst]} {
          guard_fanin $input
        }
      }
    } else {
      guard_fanin $iterm
    }
    dict incr counts $kind
  }
  close $listing
  puts "ECO guard: [dict size $::guarded] cells guarded for\
    [join [lmap {kind number} $counts {format "%d %s" $number [expr {$kind eq "hop" ? "hops" : "${kind}s"}]}] {, }]"
}

proc is_guarded {inst} {
  dict exists $::guarded $inst
}

# Write the guarded cells with their masters and places, and later stop if a
# recovery changed one of them
proc write_guarded {path} {
  set listing [open $path w]
  foreach inst [dict keys $::guarded] {
    puts $listing [list [plain_name $inst] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  close $listing
}

proc check_guarded {path stage} {
  set block [ord::get_db_block]
  set faults {}
  set count 0
  set listing [open $path]
  while {[gets $listing line] >= 0} {
    lassign $line name master x y
    incr count
    set inst [$block findInst [escaped_name $name]]
    if {$inst eq "NULL"} {
      lappend faults "$name removed"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], not $master"
    } elseif {[$inst getLocation] ne [list $x $y]} {
      lappend faults "$name moved"
    }
  }
  close $listing
  if {[llength $faults] > 0} {
    utl::error FLW 984 "ECO guard after $stage: [llength $faults] of $count guarded cells changed, such as\
      [join [lrange $faults 0 2] {, }]"
  }
  puts "ECO guard after $stage: all $count guarded cells unchanged"
}
