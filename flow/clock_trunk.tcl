# Core clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Build every clock cell in LVT, the flavour of the clock gates, so that
# the balance made at SS holds at the other corners too.
set clock_flavour L
set trunk_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_$clock_flavour]
set branch_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_flavour]
set tree_cells [lmap size $::env(CTS_TREE_BUFFERS) {format BUF%s_ASAP7_75t_%s $size $clock_flavour}]

# Build the trees from buffers up to x8, and drive the sink clusters and the
# roots behind the gates with a small buffer at a relaxed slew. With x12f and
# x16f cells at the libraries' slew, the leaves drove about nine pins each and
# the tree above the gates drew a fifth of the standard-cell power in traffic.
set leaf_cell [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)_ASAP7_75t_$clock_flavour]
set gated_root_cell [[ord::get_db] findMaster $::env(CTS_GATED_ROOT_BUFFER)_ASAP7_75t_$clock_flavour]
set leaf_options [list -sink_clustering_buffer [$leaf_cell getName] -max_slew $::env(CTS_LEAF_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
set gated_cells [lmap size $::env(CTS_GATED_BUFFERS) {format BUF%s_ASAP7_75t_%s $size $clock_flavour}]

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

# Sort every sink into its lane column or the central band
set clock_net [[$block findBTerm core_clk] getNet]
set regions [dict create]
set central_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [center [$iterm getInst]] x y
  if {$y >= $south_top && $y <= $north_bottom} {
    lappend central_sinks [list $iterm $x $y]
    continue
  }
  set band [expr {$y < $south_top ? "south" : "north"}]
  set region [dict get $last_lane $band]
  dict for {lane bounds} $column_bounds {
    lassign $bounds column_band west x0 x1
    if {$column_band eq $band && $x < $x1} {
      set region $lane
      break
    }
  }
  dict lappend regions $region [list $iterm $x $y]
}

# Split the central band into six taps of equal sink count, three from west
# to east and each of them south and north, so that no central tree spans
# more sinks than about two lane columns
set central_parts 3
set by_x [lsort -integer -index 1 $central_sinks]
set count [llength $by_x]
set index 0
for {set part 0} {$part < $central_parts} {incr part} {
  set first [expr {$count * $part / $central_parts}]
  set last [expr {$count * ($part + 1) / $central_parts - 1}]
  set slice [lsort -integer -index 2 [lrange $by_x $first $last]]
  set half [expr {[llength $slice] / 2}]
  dict set regions central$index [lrange $slice 0 [expr {$half - 1}]]
  dict set regions central[expr {$index + 1}] [lrange $slice $half end]
  incr index 2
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

# Lay the trunk from the pin to the hub, with one buffer at the pin and one
# beside the hub. A third buffer halfway made the routed trunk no faster at
# SS (143 ps to its end against 140 ps), since each buffer costs about 30 ps.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$core yMin] + [$trunk_cell getHeight]}]
set trunk_cells [list [add_buffer $trunk_cell clock_trunk_0 $pin_x $pin_y $clock_net]]
lappend trunk_cells [add_buffer $trunk_cell clock_trunk_1 $hub_x $hub_y [driven_net [lindex $trunk_cells 0]]]
set trunk_end [driven_net [lindex $trunk_cells end]]
set trunk_nets [lmap inst $trunk_cells {driven_net $inst}]

# Feed the hub and both headers from the trunk's end. The trunk's end is where
# the taps part, so the wire behind it is shared by every register and the
# balance made at SS holds at FF.
set row [$trunk_cell getHeight]
set hub [add_buffer $trunk_cell clock_hub $hub_x [expr {$hub_y + $row}] $trunk_end]
set hub_net [driven_net $hub]
lappend trunk_nets $hub_net
set headers [dict create \
  south [add_buffer $trunk_cell clock_header_south $hub_x [expr {$south_top + 2 * $row}] $trunk_end] \
  north [add_buffer $trunk_cell clock_header_north $hub_x [expr {$north_bottom - 2 * $row}] $trunk_end]]
foreach band {south north} {
  lappend trunk_nets [driven_net [dict get $headers $band]]
}

# Put a tap at the mean of each central part's sinks, fed from the hub, and a
# branch buffer at the foot of each lane column, fed from its band's header
set taps [dict create]
set tap_cells {}
dict for {region sinks} $regions {
  if {[string match central* $region]} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set inst [add_buffer $branch_cell clock_tap_$region $x $y $hub_net]
  } else {
    lassign [dict get $column_bounds $region] band west x0
    set x [expr {($west + $x0) / 2}]
    set y [expr {$band eq "south" ? $south_top - 2 * $row : $north_bottom + 2 * $row}]
    set inst [add_buffer $branch_cell clock_branch_lane$region $x $y [driven_net [dict get $headers $band]]]
  }
  lappend tap_cells $inst
  dict set taps $region [driven_net $inst]
}

# Move every sink to its tap
dict for {region sinks} $regions {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect [dict get $taps $region]
  }
  puts "Clock trunk: tap $region has [llength $sinks] sinks"
}

# Keep the trunk and branches as placed. The trunk's nets ask for wide spaced
# wires, which the router draws at the least width where the vias below
# cannot be as wide, as they cannot on this kit.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst [concat $trunk_cells $hub [dict values $headers]] {
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net [dict values $taps] {
  $net setSigType CLOCK
}
foreach inst $tap_cells {
  $inst setDoNotTouch 1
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
clock_tree_synthesis -buf_list $gated_cells -root_buf [$gated_root_cell getName] \
  {*}$leaf_options -sink_clustering_enable -repair_clock_nets -clk_nets $gated_nets

# Keep the trees behind the gates as built. The taps' tree builder otherwise
# sizes every buffer behind a gate up to the fastest cell to start the gates
# late, and those buffers toggle with every enabled cycle.
set kept 0
set pending [lmap name $gated_nets {$block findNet $name}]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept
    lappend pending [driven_net $inst]
  }
}
puts "Clock trunk: $kept buffers behind the gates kept as built"
set leaf_nets [lmap net [dict values $taps] {$net getName}]
lappend leaf_nets fabric_clk
puts "Clock trunk: [llength $trunk_cells] trunk buffers, [dict size $taps] taps, [llength $gated_nets] gated nets"
set ::env(CTS_ARGS) [list -buf_list $tree_cells -root_buf [$branch_cell getName] \
  {*}$leaf_options -sink_clustering_enable -repair_clock_nets -clk_nets $leaf_nets]
