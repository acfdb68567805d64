# Memory clocks and repair after the tree

set block [ord::get_db_block]
source [file join [file dirname [info script]] odb_procs.tcl]

# Even out the taps of the core clock trunk, and keep the trees' cells in its flavour
source [file join [file dirname [info script]] clock_balance.tcl]

# Hold the spare flops now that the tree reaches them
set listing [open $::env(RESULTS_DIR)/spares.txt]
while {[gets $listing line] >= 0} {
  [$block findInst [lindex $line 0]] setDoNotTouch 1
}
close $listing

# Trace a clock net up to its port through buffers and inverters, giving none behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          }
        }
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the ungated register leaves of the tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0} {
    set root [ungated_root $net]
    if {$root ne ""} {
      lappend leaves [list $driver $root {*}[center $driver]]
    }
  }
}

# Give each memory a clock buffer of its own beside its clock pins, fed
# from the same net as the nearest register leaf, so the memory sees the
# registers' latency without loading their leaf. Pins behind one clock gate
# share a buffer, and the gate is put in front of it further below.
set pins {}
set listing [open $::env(RESULTS_DIR)/macro_clocks.txt]
while {[gets $listing line] >= 0} {
  lassign $line inst_name pin_name port gate_name
  dict lappend pins [list $inst_name $port $gate_name] $pin_name
}
close $listing

# Memory clock pins load 25 fF each, so their buffers take the tree's root cell.
set root_cell ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_cell [[$iterm getInst] getMaster]
  }
}

set dbu [$block getDbUnitsPerMicron]
set farthest 0
set count 0
set gated {}
dict for {key pin_names} $pins {
  lassign $key inst_name port gate_name
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf driver root leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$root eq $port && $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "No register leaf of $port for $inst_name"
  }
  set feed ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set name clkbuf_memory_$count
  set x [expr {$x - 2 * $dbu + [$root_cell getWidth] / 2}]
  set buffer [add_buffer $root_cell $name $x $y $feed]
  set output [driven_net $buffer]
  $output setSigType CLOCK
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $output
  }
  if {$gate_name ne ""} {
    lappend gated [list $inst $pin_names $buffer [$block findInst $gate_name] $feed]
  }
  set farthest [expr {max($farthest, $best_distance)}]
  incr count
}
puts [format "Clock: %d memories clocked by buffers beside register leaves, the farthest leaf %.1f um away" \
  $count [expr {double($farthest) / $dbu}]]

# Hang each gated memory's buffer behind its gate, and place the gate just
# west of the buffer. The gate adds about 30 ps at SS, so its clock is taken
# from higher up the register leaf's tree, one level at a time, while that
# brings the memory nearer the arrival that its buffer alone gave.
proc memory_arrival {entry} {
  lassign $entry inst pin_names
  get_property [get_pins [[$inst findITerm [lindex $pin_names 0]] getName]] arrival_max_rise
}

proc move_gate_clock {gate net} {
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $net
}

# Give the input net of a tree buffer that drives this net, or none at a tap
proc tree_parent {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    return NULL
  }
  set inputs [signal_inputs [$driver getInst]]
  if {[llength $inputs] != 1} {
    return NULL
  }
  [lindex $inputs 0] getNet
}

if {[llength $gated] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set targets {}
  foreach entry $gated {
    lappend targets [memory_arrival $entry]
  }

  foreach entry $gated {
    lassign $entry inst pin_names buffer gate feed
    set input [lindex [signal_inputs $buffer] 0]
    $input disconnect
    $input connect [driven_net $gate]
    [driven_net $gate] setSigType CLOCK
    move_gate_clock $gate $feed
    lassign [$buffer getLocation] buffer_x buffer_y
    $gate setLocation [expr {$buffer_x - [[$gate getMaster] getWidth]}] $buffer_y
    $gate setPlacementStatus PLACED
  }
  estimate_parasitics -placement

  # Step every gate that is still late one level up together, and take the
  # step back where it left the memory further from its aim
  set feeds [lmap entry $gated {lindex $entry 4}]
  set levels [lmap entry $gated {expr 0}]
  set climbing [lmap entry $gated {expr 1}]
  for {set round 0} {$round < 4} {incr round} {
    set before [lmap entry $gated {memory_arrival $entry}]
    set moved 0
    for {set index 0} {$index < [llength $gated]} {incr index} {
      set parent [tree_parent [lindex $feeds $index]]
      if {![lindex $climbing $index] || [lindex $before $index] <= [lindex $targets $index] || $parent eq "NULL"} {
        lset climbing $index 0
        continue
      }
      move_gate_clock [lindex $gated $index 3] $parent
      incr moved
    }
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
    set undone 0
    for {set index 0} {$index < [llength $gated]} {incr index} {
      if {![lindex $climbing $index]} {
        continue
      }
      set gate [lindex $gated $index 3]
      set target [lindex $targets $index]
      if {abs([memory_arrival [lindex $gated $index]] - $target) < abs([lindex $before $index] - $target)} {
        lset feeds $index [[$gate findITerm CLK] getNet]
        lset levels $index [expr {[lindex $levels $index] + 1}]
      } else {
        move_gate_clock $gate [lindex $feeds $index]
        lset climbing $index 0
        incr undone
      }
    }
    if {$undone > 0} {
      estimate_parasitics -placement
    }
  }

  set worst 0.0
  foreach entry $gated target $targets level $levels {
    set offset [expr {[memory_arrival $entry] - $target}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    puts [format "Clock: %-56s gated, %d levels up, %+5.1f ps from its buffer alone" \
      "[plain_name [lindex $entry 0]]/[join [lindex $entry 1] /]" $level $offset]
  }
  puts [format "Clock: %d memory clocks behind their gates, the farthest %+.1f ps from its buffer alone" \
    [llength $gated] $worst]
}

# Reorder the scan chains now that the leaves are known
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time with the propagated tree and port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

# Repair slew and hold once more with scan_en free. Functional mode holds it
# low, which hides the slews of the scan enable tree and the paths that only
# shift mode uses. Slews keep a 10% margin for the extraction at sign-off.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_spares "clock tree"
