# Database helpers

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# List each lane column as {lane band west memory_west memory_east memory_bottom
# memory_top}, west to east in each band. A column runs from the node memory
# to its west, or the core's edge, to its own node memory.
proc lane_columns {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
      continue
    }
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set box [$inst getBBox]
    set band [expr {[$box yMin] > $middle ? "north" : "south"}]
    lappend memories [list $lane $band [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set columns {}
  foreach band {north south} {
    set west [$core xMin]
    foreach memory [lsort -integer -index 2 $memories] {
      lassign $memory lane memory_band x0 x1 y0 y1
      if {$memory_band ne $band} {
        continue
      }
      lappend columns [list $lane $band $west $x0 $x1 $y0 $y1]
      set west $x1
    }
  }
  return $columns
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Place a buffer centred on x y, fed from a net, and give it a new output net
proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $input
    } else {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the lane that a name of the lanes' hierarchy belongs to, or ""
proc lane_of_name {name} {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
    return $lane
  }
  return ""
}

# Map each standard cell of a lane to its lane. Synthesis keeps the module
# path only in the names of registers, instantiated clock gates and macros, so
# a cell without a path (a gate or an inferred clock gate) goes with the
# registers that its output reaches before the next register: to a lane if
# they all belong to that lane, and to the central band otherwise.
proc lane_cells {} {
  global lane_cone
  array unset lane_cone
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set labels [lane_reach $inst 1]
    if {[llength $labels] == 1 && [lindex $labels 0] ne "central"} {
      dict set lanes $inst [lindex $labels 0]
    }
  }
  array unset lane_cone
  return $lanes
}

proc lane_reach {inst own} {
  global lane_cone
  if {[info exists lane_cone($inst)]} {
    return $lane_cone($inst)
  }
  set lane [lane_of_name [$inst getName]]
  set label [expr {$lane eq "" ? "central" : $lane}]
  if {[string match *.* [$inst getName]]} {
    return $label
  }
  if {!$own && ([[$inst getMaster] getType] ne "CORE" || [is_register $inst])} {
    return $label
  }
  set lane_cone($inst) {}
  set labels {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend labels central
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend labels {*}[lane_reach [$load getInst] 0]
      }
    }
  }
  set lane_cone($inst) [lsort -unique $labels]
}

# Drop the lane regions once global placement has spread the cells
proc release_lane_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    if {[string match lane*_cells [$group getName]]} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {[string match lane*_column [$region getName]]} {
      odb::dbRegion_destroy $region
    }
  }
}

# Give an instance's name as the netlist spells it, without escapes
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Spell a plain name as the database keeps it, with its brackets escaped
proc escaped_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Index every instance by its plain name, once
proc index_instances {} {
  set ::instance_index {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::instance_index [plain_name $inst] $inst
  }
}

# Find exactly one instance whose plain name matches a glob pattern
proc find_instance {pattern} {
  set names [dict keys $::instance_index $pattern]
  if {[llength $names] != 1} {
    utl::error FLW 960 "[llength $names] instances match $pattern, not one"
  }
  dict get $::instance_index [lindex $names 0]
}

# Find the instances whose plain names match a glob pattern, sorted by name
proc find_instances {pattern} {
  lmap name [lsort -dictionary [dict keys $::instance_index $pattern]] {dict get $::instance_index $name}
}

proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Trace a clock net up to its port through buffers and inverters, and through
# clock gates unless through_gates is 0, when a gate on the way gives no port
proc clock_port {net {through_gates 1}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {!$through_gates} {
        return ""
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# spare cells

proc is_tie_cell {inst} {
  string match TIE* [[$inst getMaster] getName]
}

proc is_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# A net that a tie cell drives and no port shares
proc is_tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [is_tie_cell [$driver getInst]]}
}

# Read the listing that was written when the spares were made, from
# SPARE_LISTING or else the stage's results. A cell that it does not name is
# design logic, even with its inputs tied and its output open, as a cell that
# a change has cut loose would be.
proc read_spare_listing {{path ""}} {
  if {$path eq "" && [info exists ::env(SPARE_LISTING)]} {
    set path $::env(SPARE_LISTING)
  }
  if {$path eq "" && [info exists ::env(RESULTS_DIR)]} {
    set path $::env(RESULTS_DIR)/spares.txt
  }
  if {$path eq "" || ![file readable $path]} {
    utl::error FLW 981 "No spare listing at '$path', so unused spares cannot be told from design logic"
  }
  set block [ord::get_db_block]
  set ::spare_listing {}
  set missing {}
  set listing [open $path]
  while {[gets $listing line] >= 0} {
    set name [lindex $line 0]
    dict set ::spare_listing $name 1
    if {[$block findInst $name] eq "NULL"} {
      lappend missing $name
    }
  }
  close $listing
  if {[llength $missing] > 0} {
    utl::error FLW 983 "[llength $missing] cells of the spare listing $path are not in the layout,\
      such as [lindex $missing 0]"
  }
  puts "Spares: [dict size $::spare_listing] cells listed in $path"
}

proc is_listed_spare {inst} {
  if {![info exists ::spare_listing]} {
    read_spare_listing
  }
  dict exists $::spare_listing [$inst getName]
}

# An unused spare is a cell of the spare listing whose connections show it
# unused: every input but the clock is on a tie net, and no output has a load.
# The listing only keeps design cells out. A spare that a change uses keeps
# its name and is design logic from then on.
proc is_unused_spare {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [is_tie_cell $inst] || ![is_listed_spare $inst]} {
    return 0
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && ![is_clock_pin $iterm]} {
      lappend inputs $iterm
    }
  }
  foreach iterm $inputs {
    if {![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  expr {[llength $inputs] > 0}
}

# A spare group's tie cell: a listed tie cell whose every load is an unused spare
proc is_spare_tie {inst} {
  if {![is_tie_cell $inst] || ![is_listed_spare $inst]} {
    return 0
  }
  set net [driven_net $inst]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && ![is_unused_spare [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# List every unused spare and spare tie cell of the block
proc unused_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_unused_spare $inst] || [is_spare_tie $inst]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Hold the spares to their listing: none lost, resized, swapped or used, and
# after the clock tree every spare flop on an ungated leaf of its clock
proc check_spares {stage} {
  set block [ord::get_db_block]
  set listing [open $::env(RESULTS_DIR)/spares.txt]
  set faults {}
  set count 0
  set leaves {}
  while {[gets $listing line] >= 0} {
    lassign $line name master group label x y clock
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name lost"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], not $master"
    }
    if {![is_unused_spare $inst] && ![is_spare_tie $inst]} {
      lappend faults "$name is no longer unused"
    }
    if {$clock ne ""} {
      set leaf [[$inst findITerm CLK] getNet]
      set port [clock_port $leaf 0]
      if {$port ne $clock} {
        lappend faults "$name is clocked from '$port', not an ungated leaf of $clock"
      } else {
        dict lappend leaves $clock [$leaf getName]
      }
    }
  }
  close $listing
  if {[llength $faults] > 0} {
    utl::error FLW 980 "Spares after $stage: [llength $faults] faults, such as [lrange $faults 0 2]"
  }

  # Name the leaves of a clock that has only one or two
  set counts {}
  dict for {clock names} $leaves {
    set distinct [lsort -unique $names]
    set where "[llength $distinct] leaves"
    if {[llength $distinct] <= 2} {
      set where [join $distinct {, }]
    }
    lappend counts "[llength $names] on $clock ($where)"
  }
  puts "Spares after $stage: all $count unused and unchanged, flops on ungated leaves: [join $counts {, }]"
}
