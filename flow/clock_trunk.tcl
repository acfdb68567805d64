# Core clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Build every clock cell in LVT, the flavour of the clock gates, so that
# the balance made at SS holds at the other corners too.
set clock_flavour L
set trunk_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_flavour]
set branch_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_flavour]
set tree_cells [lmap size {x2 x3 x4f x6f x8 x12f x16f} {format BUF%s_ASAP7_75t_%s $size $clock_flavour}]
set trunk_step [expr {60 * $dbu}]

source [file join [file dirname [info script]] odb_procs.tcl]

# Find the bands and lane columns from the node memories. Sinks up to a
# column's own memory's east edge join its branch, and those east of a
# band's last memory join that band's last column.
set south_top [$core yMin]
set north_bottom [$core yMax]
set column_bounds {}
set last_lane {}
foreach column [lane_columns] {
  lassign $column lane band west x0 x1 y0 y1
  dict set column_bounds $lane [list $band $west $x0 $x1]
  dict set last_lane $band $lane
  if {$band eq "south"} {
    set south_top [expr {max($south_top, $y1)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
  }
}

# Place the hub in the central band, midway between the outer columns, so
# that both headers reach their branches evenly
set centers {}
dict for {lane bounds} $column_bounds {
  lassign $bounds band west x0
  lappend centers [expr {($west + $x0) / 2}]
}
set hub_x [expr {([tcl::mathfunc::min {*}$centers] + [tcl::mathfunc::max {*}$centers]) / 2}]
set hub_y [expr {($south_top + $north_bottom) / 2}]

# Lay the trunk from the pin up its column and across to the hub
set clock_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$core yMin] + [$trunk_cell getHeight]}]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

set rise [expr {$hub_y - $pin_y}]
set run [expr {abs($hub_x - $pin_x)}]
set length [expr {$rise + $run}]
set segments [expr {int(ceil(double($length) / $trunk_step))}]
set input $clock_net
set trunk_cells {}
set trunk_nets {}
for {set index 0} {$index < $segments} {incr index} {
  set along [expr {$length * $index / $segments}]
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + $along}]
  } else {
    set x [expr {$pin_x + ($hub_x > $pin_x ? 1 : -1) * ($along - $rise)}]
    set y $hub_y
  }
  set inst [add_buffer $trunk_cell clock_trunk_$index $x $y $input]
  set input [driven_net $inst]
  lappend trunk_cells $inst
  lappend trunk_nets $input
}
set hub [add_buffer $trunk_cell clock_hub $hub_x $hub_y $input]
set hub_net [driven_net $hub]
lappend trunk_nets $hub_net

# Feed the central tap and the two headers from the hub
set row [$trunk_cell getHeight]
set central [add_buffer $branch_cell clock_tap_central [expr {$hub_x + 4 * $row}] $hub_y $hub_net]
set headers [dict create \
  south [add_buffer $trunk_cell clock_header_south $hub_x [expr {$south_top + 2 * $row}] $hub_net] \
  north [add_buffer $trunk_cell clock_header_north $hub_x [expr {$north_bottom - 2 * $row}] $hub_net]]
foreach band {south north} {
  lappend trunk_nets [driven_net [dict get $headers $band]]
}

# Put a branch buffer at the foot of each lane column
set taps [dict create central [driven_net $central]]
dict for {lane bounds} $column_bounds {
  lassign $bounds band west x0
  set x [expr {($west + $x0) / 2}]
  set y [expr {$band eq "south" ? $south_top - 2 * $row : $north_bottom + 2 * $row}]
  set input [driven_net [dict get $headers $band]]
  set branch [add_buffer $branch_cell clock_branch_lane$lane $x $y $input]
  dict set taps $lane [driven_net $branch]
}

# Move every sink to the tap of its column or of the central band
set counts [dict create]
foreach iterm $sinks {
  lassign [center [$iterm getInst]] x y
  set tap central
  if {$y < $south_top || $y > $north_bottom} {
    set band [expr {$y < $south_top ? "south" : "north"}]
    dict for {lane bounds} $column_bounds {
      lassign $bounds column_band west x0 x1
      if {$column_band eq $band && $x < $x1} {
        set tap $lane
        break
      }
    }
    if {$tap eq "central"} {
      set tap [dict get $last_lane $band]
    }
  }
  $iterm disconnect
  $iterm connect [dict get $taps $tap]
  dict incr counts $tap
}
dict for {tap count} $counts {
  puts "Clock trunk: tap $tap has $count sinks"
}

# Keep the trunk and branches as placed, with wide spaced wires
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst [concat $trunk_cells $hub $central [dict values $headers]] {
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net [dict values $taps] {
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Find the nets behind the clock gates
set gated_nets {}
set pending [concat [dict values $taps] [[$block findBTerm fabric_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [driven_net $inst]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
      lappend pending $gated
    }
  }
}

# Build the trees behind the gates first, then those below the taps. The
# taps' trees then see each gate's delay to its registers and start that
# gate early by as much. Listed with the taps in one pass, the gated trees
# are built but not balanced, and gated registers came up to 300 ps late.
clock_tree_synthesis -buf_list $tree_cells -root_buf [$branch_cell getName] \
  -sink_clustering_buffer [$branch_cell getName] -sink_clustering_enable -repair_clock_nets -clk_nets $gated_nets
set leaf_nets [lmap net [dict values $taps] {$net getName}]
lappend leaf_nets fabric_clk
puts "Clock trunk: $segments trunk buffers, [dict size $taps] taps, [llength $gated_nets] gated nets"
set ::env(CTS_ARGS) [list -buf_list $tree_cells -root_buf [$branch_cell getName] \
  -sink_clustering_buffer [$branch_cell getName] -sink_clustering_enable -repair_clock_nets -clk_nets $leaf_nets]
