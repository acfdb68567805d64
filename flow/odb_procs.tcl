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
