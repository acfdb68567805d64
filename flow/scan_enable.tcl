# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster [regsub {x[0-9]+_} $::env(HOLD_BUF_CELL) {x4_}]]
set leaf_size 24

source [file join [file dirname [info script]] odb_procs.tcl]

proc add_enable_buffer {master name points input} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$cell findITerm Y] connect $output
  return $output
}

# Drive a group of pins from one buffer, and runs of them sorted by y from buffers below it
proc add_branch {master name pins input leaf_size} {
  set entries {}
  set points {}
  foreach iterm $pins {
    set point [center [$iterm getInst]]
    lappend points $point
    lappend entries [list $iterm {*}$point]
  }
  set branch [add_enable_buffer $master $name $points $input]
  set entries [lsort -integer -index 2 $entries]
  set leaves 0
  for {set first 0} {$first < [llength $entries]} {incr first $leaf_size} {
    set run [lrange $entries $first [expr {$first + $leaf_size - 1}]]
    set run_points {}
    foreach entry $run {
      lappend run_points [lrange $entry 1 2]
    }
    set leaf [add_enable_buffer $master ${name}_$leaves $run_points $branch]
    foreach entry $run {
      [lindex $entry 0] connect $leaf
    }

    # Keep repair from merging leaves, as it did once the lanes kept to
    # their columns (66 loads on one leaf)
    $leaf setDoNotTouch 1
    [[$leaf getFirstOutput] getInst] setDoNotTouch 1
    incr leaves
  }
  return $leaves
}

# Read the chains as stitched
set chains {}
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $listing line] >= 0} {
  lassign $line number position clock name
  dict lappend chains $number [[$block findInst $name] findITerm SE]
}
close $listing

# Start below the port buffer, if placement gave the port one
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $loads 0] getInst]
  set scan_enable [[$port_buffer findITerm Y] getNet]
}

# One branch for each chain's flops
set leaves 0
dict for {number pins} $chains {
  incr leaves [add_branch $buffer scan_enable_chain_$number $pins $scan_enable $leaf_size]
}

# One branch for each strip of clock gates, cut by x like the chains
set gates {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list $iterm {*}[center $inst]]
  }
}
set gates [lsort -integer -index 1 $gates]
set strips [dict size $chains]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * [llength $gates] / $strips}]
  set last [expr {($strip + 1) * [llength $gates] / $strips - 1}]
  set pins {}
  foreach entry [lrange $gates $first $last] {
    lappend pins [lindex $entry 0]
  }
  if {[llength $pins] > 0} {
    incr leaves [add_branch $buffer scan_enable_gates_$strip $pins $scan_enable $leaf_size]
  }
}
puts "Scan: scan_en drives [llength [$scan_enable getITerms]] branch buffers and pins, with $leaves leaf buffers below"

# Lay a trunk of repeaters from the port to the branches. The port sits on
# the south edge, about 180 um from the central band, and a port buffer alone
# left 345 ps of slew at the first branches against the limit of 320. Without
# a port buffer the first repeater stands at the pin and serves as one.
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[info exists port_buffer]} {
  lassign [center $port_buffer] start_x start_y
  set first 1
} else {
  set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set start_y [expr {[$box yMax] + [$buffer getHeight]}]
  set first 0
}
set end_x 0
set end_y 0
foreach iterm $loads {
  lassign [center [$iterm getInst]] x y
  incr end_x $x
  incr end_y $y
}
set end_x [expr {$end_x / [llength $loads]}]
set end_y [expr {$end_y / [llength $loads]}]
set trunk_step [expr {60 * [$block getDbUnitsPerMicron]}]
set rise [expr {$end_y - $start_y}]
set run [expr {$end_x - $start_x}]
set length [expr {abs($rise) + abs($run)}]
set last [expr {max(1, int(ceil(double($length) / $trunk_step)) - 1)}]
foreach iterm $loads {
  $iterm disconnect
}
set trunk_cell [$db findMaster [regsub {x[0-9]+_} [$buffer getName] {x8_}]]
set net $scan_enable
set trunk {}
for {set index $first} {$index <= $last} {incr index} {
  set along [expr {$length * $index / ($last + 1)}]
  if {$along <= abs($rise)} {
    set x $start_x
    set y [expr {$start_y + ($rise < 0 ? -$along : $along)}]
  } else {
    set x [expr {$start_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
    set y $end_y
  }
  set net [add_enable_buffer $trunk_cell scan_enable_trunk_$index [list [list $x $y]] $net]
  lappend trunk $net
}

# Feed the branch loads in runs sorted by y, each run from a buffer of its own at its centre. The branches of the
# chains spread over most of the height, and one repeater driving them all left 340 ps of slew at the farthest.
set group_span [expr {100 * [$block getDbUnitsPerMicron]}]
set entries {}
foreach iterm $loads {
  lappend entries [list $iterm {*}[center [$iterm getInst]]]
}
set entries [lsort -integer -index 2 $entries]
set groups {}
set group {}
foreach entry $entries {
  if {[llength $group] > 0 && [lindex $entry 2] - [lindex $group 0 2] > $group_span} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
}
lappend groups $group
set index 0
foreach group $groups {
  set points [lmap entry $group {lrange $entry 1 2}]
  set feed [add_enable_buffer $trunk_cell scan_enable_feed_$index $points $net]
  foreach entry $group {
    [lindex $entry 0] connect $feed
  }
  lappend trunk $feed
  incr index
}

# Keep repair from merging the trunk, as on the leaves
foreach net $trunk {
  $net setDoNotTouch 1
  [[$net getFirstOutput] getInst] setDoNotTouch 1
}
puts [format "Scan: scan_en trunk of %d repeaters over %.0f um to %d feed buffers of its %d branch loads" \
  [expr {$last - $first + 1}] [expr {double($length) / [$block getDbUnitsPerMicron]}] [llength $groups] [llength $loads]]
