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
