# ECO database procedures

source [file join [file dirname [info script]] odb_procs.tcl]

set ::eco_cells {}
set ::eco_nets {}
set ::eco_created {}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "ECO: [plain_name $inst] has no pin $pin"
  }
  $iterm getNet
}

proc note_net {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

# Connect a pin to a net, and note both its old and new net for rerouting
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  note_net $old
  note_net $net

  # Lift dont_touch for the change, as on the chain's end cells
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  note_net $net
  lappend ::eco_created $net
  return $net
}

# spare cells

# Index the unused spares of the routed base by master, each with its place,
# after the base's own listing
proc index_spares {} {
  read_spare_listing $::env(ECO_LAYOUT_BASE)/spares.txt
  set ::spare_pool {}
  set ::spare_roles {}
  foreach inst [unused_spares] {
    if {![is_tie_cell $inst]} {
      dict lappend ::spare_pool [[$inst getMaster] getName] $inst
    }
  }
}

# Take the unused spare of a master nearest a point, on an ungated leaf of a
# given clock for a flop, and free its inputs from the tie nets
proc take_spare {master_name point {clock ""}} {
  if {![dict exists $::spare_pool $master_name]} {
    utl::error FLW 962 "ECO: no spare $master_name left"
  }
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach inst [dict get $::spare_pool $master_name] {
    if {$clock ne "" && [clock_port [pin_net $inst CLK] 0] ne $clock} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 963 "ECO: no spare $master_name left on $clock"
  }
  dict set ::spare_pool $master_name [lsearch -all -inline -not -exact [dict get $::spare_pool $master_name] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      note_net $tie
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
  }
  return $best
}

# Give the edit a cell: the nearest unused spare of the master, which keeps
# its own name and place. The edit's name for it stays in the index.
proc eco_cell {master_name name point} {
  set inst [take_spare $master_name $point]
  lappend ::eco_cells $inst
  set role [string map {\\ {}} $name]
  dict set ::instance_index $role $inst
  dict set ::spare_roles $inst [list $role $point]
  return $inst
}

proc midpoint {args} {
  set xs {}
  set ys {}
  foreach point $args {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# scan chain listing

proc read_chains {path} {
  set ::eco_chains {}
  set listing [open $path]
  while {[gets $listing line] >= 0} {
    lassign $line number position clock name first_stage
    dict lappend ::eco_chains $number [list $clock $name $first_stage]
  }
  close $listing
}

proc write_chains {path} {
  set listing [open $path w]
  dict for {number members} $::eco_chains {
    set position 0
    foreach member $members {
      lassign $member clock name first_stage
      puts $listing [list $number $position $clock $name $first_stage]
      incr position
    }
  }
  close $listing
}

# Thread new flops into a chain right after a neighbour. A scan flop gives
# only QN, so an odd number of flops gets an inverter behind the last one to
# keep the chain's parity, and its end inverter stays right.
proc join_scan_chain {flops neighbour inverter_master} {
  set neighbour_name [$neighbour getName]
  set found ""
  dict for {number members} $::eco_chains {
    set index [lsearch -exact -index 1 $members $neighbour_name]
    if {$index >= 0} {
      set found $number
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 964 "ECO: [plain_name $neighbour] is on no scan chain"
  }
  set clock [lindex $members $index 0]

  # Find what the neighbour's QN feeds along the chain: the next flop's SI,
  # or the chain's end cell
  set chain_net [pin_net $neighbour QN]
  if {$index + 1 < [llength $members]} {
    set next [[ord::get_db_block] findInst [lindex $members [expr {$index + 1}] 1]]
    set next_pin SI
  } else {
    set next [[ord::get_db_block] findInst "scan_out_inverter_$found"]
    if {$next eq "NULL"} {
      set next [[ord::get_db_block] findInst "scan_out_gate_$found"]
    }
    set next_pin A
  }

  # Walk back from there through buffers and inverters to the pin on the
  # neighbour's QN net that carries the chain on. Timing repair can leave the
  # chain behind a pair of inverters that also feed logic. Where a cell on the
  # way drives anything else, the new flops feed the next pin itself instead,
  # so that no logic moves.
  set load [$next findITerm $next_pin]
  set first_load $load
  set inversions 0
  set shared 0
  while {[$load getNet] ne $chain_net} {
    set driver [driver_of [$load getNet]]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 965 "ECO: [plain_name $next] does not follow [plain_name $neighbour] in chain $found"
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    if {[llength [[$load getNet] getITerms]] > 2} {
      set shared 1
    }
    set load [lindex [signal_inputs [$driver getInst]] 0]
  }
  if {$inversions % 2} {
    utl::error FLW 967 "ECO: chain $found inverts between [plain_name $neighbour] and [plain_name $next]"
  }
  if {$shared} {
    set load $first_load
  }

  # Rewire neighbour QN -> SI ... QN of each new flop, then on to the next
  set net $chain_net
  set entries {}
  foreach flop $flops {
    eco_connect $flop SI $net
    set net [output_net_of $flop QN]
    lappend entries [list $clock [$flop getName] 0]
  }
  if {[llength $flops] % 2} {
    set last [lindex $flops end]
    set inverter [eco_cell $inverter_master "[cell_name $last]_scan_inverter" [pin_center $last QN]]
    eco_connect $inverter A $net
    set net [eco_net "[$inverter getName]_net"]
    eco_connect $inverter Y $net
  }
  eco_connect [$load getInst] [[$load getMTerm] getName] $net
  dict set ::eco_chains $found [linsert $members [expr {$index + 1}] {*}$entries]
  puts "ECO: [join [lmap flop $flops {plain_name $flop}] {, }] join scan chain $found after\
    [plain_name $neighbour][expr {[llength $flops] % 2 ? ", with an inverter" : ""}]"
}

# Turn a hierarchical name into one for a new cell or net
proc cell_name {inst} {
  string trim [regsub -all {[^A-Za-z0-9]+} [plain_name $inst] _] _
}

# Give an output pin a net of its own if it has none
proc output_net_of {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [eco_net "[cell_name $inst]_$pin"]
    eco_connect $inst $pin $net
  }
  return $net
}

# signals

# List the nets that carry a signal through buffers and inverters, each as
# {net inverted}, starting from a net that carries it inverted or not.
# Cells under dont_touch, such as the scan chains' end inverters, are left out.
proc signal_nets {net inverted} {
  set found [list [list $net $inverted]]
  set pending $found
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isDoNotTouch]
          || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [driven_net $inst]
      if {$output eq "NULL"} {
        continue
      }
      set flip [string match INV* [[$inst getMaster] getName]]
      set entry [list $output [expr {$inverted ^ $flip}]]
      lappend found $entry
      lappend pending $entry
    }
  }
  return $found
}

proc net_point {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the net nearest a point that carries a signal in the wanted sense
# (inverted 1 for its complement). If none does, add an inverter there,
# fed from the nearest net of the other sense.
proc signal_at {net inverted want point {name ""}} {
  lassign $point x y
  set best(0) ""
  set best(1) ""
  set distance(0) 1e18
  set distance(1) 1e18
  foreach entry [signal_nets $net $inverted] {
    lassign $entry candidate sense
    lassign [net_point $candidate] cx cy
    set length [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$length < $distance($sense)} {
      set best($sense) $candidate
      set distance($sense) $length
    }
  }
  if {$best($want) ne ""} {
    return $best($want)
  }
  if {$name eq ""} {
    set name "eco_[string trim [regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]_inverted"
  }
  eco_gate INVx2_ASAP7_75t_L $name $point [list A $best([expr {!$want}])]
}

# Give a register's value, or its complement, near a point
proc register_at {inst want point} {
  signal_at [output_net_of $inst QN] 1 $want $point "eco_[cell_name $inst]_[expr {$want ? "inverted" : "value"}]"
}

# Give a port's signal, or its complement, near a point
proc port_at {name want point} {
  # Start behind the port's buffer, since every port must meet a buffer first
  set port_net [[[ord::get_db_block] findBTerm $name] getNet]
  set inside ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set inside [driven_net $inst]
      break
    }
  }
  if {$inside eq "" || $inside eq "NULL"} {
    utl::error FLW 964 "ECO: port $name has no buffer"
  }
  signal_at $inside 0 $want $point \
    "eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]_inverted"
}

# Add a gate near a point, wire its inputs and give its output a new net
proc eco_gate {master name point inputs} {
  set inst [eco_cell $master $name $point]
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  set output [eco_net ${name}_y]
  eco_connect $inst Y $output
  return $output
}

# Take a spare scan flop on an ungated leaf of a neighbouring register's
# clock, near it or near a given point, with the neighbour's scan enable
# and an output net of its own. The spare's leaf stays as the tree built it.
# The neighbour may sit behind a clock gate, as most fabric registers do,
# and the spare is then still on an ungated leaf of the same clock.
proc eco_flop {name neighbour {point ""}} {
  if {$point eq ""} {
    set point [center $neighbour]
  }
  set clock [clock_port [pin_net $neighbour CLK]]
  if {$clock eq ""} {
    utl::error FLW 963 "ECO: [plain_name $neighbour] has no clock port"
  }
  set flop [take_spare SDFHx1_ASAP7_75t_L $point $clock]
  lappend ::eco_cells $flop
  dict set ::instance_index $name $flop
  dict set ::spare_roles $flop [list $name $point]
  eco_connect $flop SE [pin_net $neighbour SE]
  output_net_of $flop QN
  puts "ECO: $name on spare [plain_name $flop], leaf [[pin_net $flop CLK] getName] of $clock"
  return $flop
}
