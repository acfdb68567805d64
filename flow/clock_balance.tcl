# Clock tap balance

# The tree builder balances each tap's tree on its own, and the taps differ
# in sinks and in their way from the trunk, so their mean arrivals spread by
# up to 70 ps. Delay every tap but the latest with buffers ahead of its tap
# buffer, and size the last of them, until its mean is nearest the latest.

set block [ord::get_db_block]
# Take the delays in the trunk's flavour
regexp {_([A-Z]+)$} [[[$block findInst clock_hub] getMaster] getName] -> clock_flavour
set delay_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$clock_flavour]
set delay_sizes [lmap size {x2 x3 x4f x5 x6f} {format BUF%s_ASAP7_75t_%s $size $clock_flavour}]
set most_delays 8

proc tap_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK"} {
        continue
      }
      if {[is_register [$iterm getInst]]} {
        lappend pins [get_pins [$iterm getName]]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Measure each tap at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(tap_central\d+|branch_lane\d+)$} [$inst getName]]} {
    lappend taps [list $inst [tap_pins [driven_net $inst]]]
  }
}

# Build the latest tap's tree again while it ends more than 15 ps behind the
# next. The tree builder may make a tree wait for a later one to spare hold
# buffers (43 ps in one run), which the delays below then add to every tap.
for {set round 0} {$round < 3} {incr round} {
  set order [lsort -real -decreasing -index 1 [lmap tap $taps {list [lindex $tap 0] [mean_arrival [lindex $tap 1]]}]]
  lassign [lindex $order 0] latest latest_mean
  set next_mean [lindex [lindex $order 1] 1]
  if {$latest_mean - $next_mean <= 15} {
    break
  }
  # Take the trunk's tree settings, whose last word is the list of tap nets
  clock_tree_synthesis {*}[lrange $::env(CTS_ARGS) 0 end-1] [list [[driven_net $latest] getName]]
  estimate_parasitics -placement
  puts [format "Clock balance: %s built again, mean %.1f ps, next %.1f ps, now %.1f ps" [$latest getName] \
    $latest_mean $next_mean [mean_arrival [tap_pins [driven_net $latest]]]]
}
set taps [lmap tap $taps {list [lindex $tap 0] [tap_pins [driven_net [lindex $tap 0]]]}]

# Keep every tree cell in the trunk's flavour. Setup repair swapped the
# gated trees' buffers to SLVT, which spoils the balance at the fast corner,
# so the trees' cells are kept from repair from here on.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[regsub {_[A-Z]+$} $master_name _$clock_flavour twin] && $twin ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "Clock: $kept tree buffers kept in $clock_flavour, $swapped swapped to it"
estimate_parasitics -placement

set target 0.0
set means {}
foreach tap $taps {
  lassign $tap inst pins
  set mean [mean_arrival $pins]
  dict set means [$inst getName] $mean
  set target [expr {max($target, $mean)}]
}

# Add delay buffers ahead of each early tap
set added 0
foreach tap $taps {
  lassign $tap inst pins
  set name [$inst getName]
  set before [dict get $means $name]
  set mean $before
  set step 0.0
  set count 0
  while {$count < $most_delays && $target - $mean > $step / 2} {
    set input [lindex [signal_inputs $inst] 0]
    set feed [$input getNet]
    $inst setDoNotTouch 0
    $feed setDoNotTouch 0
    lassign [$inst getLocation] x y
    set x [expr {$x - ($count + 1) * [$delay_cell getWidth] + [$delay_cell getWidth] / 2}]
    set y [expr {$y + [$delay_cell getHeight] / 2}]
    set buffer [add_buffer $delay_cell ${name}_delay_$count $x $y $feed]
    set net [driven_net $buffer]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    foreach object [list $inst $feed $buffer $net] {
      $object setDoNotTouch 1
    }
    estimate_parasitics -placement
    set last $mean
    set mean [mean_arrival $pins]
    set step [expr {$mean - $last}]
    incr count
    incr added

    # Take the delay out again where it leaves the tap further from the aim
    if {abs($target - $mean) >= abs($target - $last)} {
      foreach object [list $inst $feed $buffer $net] {
        $object setDoNotTouch 0
      }
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $inst setDoNotTouch 1
      $feed setDoNotTouch 1
      estimate_parasitics -placement
      set mean [mean_arrival $pins]
      incr count -1
      incr added -1
      if {$count > 0} {
        set buffer [[driver_of $feed] getInst]
      }
      break
    }
  }

  # Size the last delay buffer for the closest mean
  if {$count > 0} {
    $buffer setDoNotTouch 0
    set best [$buffer getMaster]
    set best_error [expr {abs($target - $mean)}]
    foreach size $delay_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set trial [mean_arrival $pins]
      if {abs($target - $trial) < $best_error} {
        set best [$buffer getMaster]
        set best_error [expr {abs($target - $trial)}]
      }
    }
    $buffer swapMaster $best
    $buffer setDoNotTouch 1
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
  }
  puts [format "Clock balance: %-24s %5d registers, mean %6.1f ps, %d delays, now %6.1f ps" \
    $name [llength $pins] $before $count $mean]
}
puts [format "Clock balance: %d delay buffers, taps aimed at %.1f ps" $added $target]
