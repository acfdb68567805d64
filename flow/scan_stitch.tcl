# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Chains per clock, numbered in this order
set chain_plan {core_clk 15 fabric_clk 1}
set async_inputs {core_rst_n fabric_rst_n}

source [file join [file dirname [info script]] odb_procs.tcl]

# Trace a clock pin back through buffers and clock gates to its port
set ::clock_of_net {}
proc clock_source {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  set visited {}
  set source ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $clock_of_net $name]} {
      set source [dict get $clock_of_net $name]
      break
    }
    lappend visited $name
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set next [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set next [lindex $inputs 0]
    } else {
      break
    }
    set net [$next getNet]
  }
  foreach name $visited {
    dict set clock_of_net $name $source
  }
  return $source
}

# Trace a data pin back through buffers and inverters to a port or a flop
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    # An output port on the way, such as dst_link_up, is passed by.
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Sort scan flops by clock
set flops {}
set clock_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  dict set clock_of $inst $clock
  dict lappend flops $clock $inst
}
dict for {clock members} $flops {
  puts "Scan: [llength $members] flops on [expr {$clock eq {} ? {no clock} : $clock}]"
}
foreach clock [dict keys $flops] {
  if {![dict exists $chain_plan $clock]} {
    utl::error FLW 920 "Scan flops on [expr {$clock eq {} ? {no traceable clock} : $clock}] have no chain"
  }
}

# Mark first synchronizer stages, which no chain may end on
set first_stages {}
foreach inst [dict keys $clock_of] {
  set source [data_source [$inst findITerm D]]
  lassign $source kind what
  if {($kind eq "port" && $what in $async_inputs)
      || ($kind eq "flop" && [dict get $clock_of $what] ne [dict get $clock_of $inst])} {
    dict set first_stages $inst 1
  }
}
puts "Scan: [dict size $first_stages] first synchronizer stages"

# Cut each clock's flops into strips by x, and run each chain up the west half
# of its strip and back down the east half
set chains {}
dict for {clock count} $chain_plan {
  if {![dict exists $flops $clock]} {
    utl::error FLW 921 "No scan flops on $clock"
  }
  set placed {}
  foreach inst [dict get $flops $clock] {
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }

    # Move the last flop that is no first stage to the end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [lindex $order $index]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 922 "A chain on $clock holds only synchronizer stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains [list $clock $order]
  }
}

# Take away what drove a port net, and any logic left without loads
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        return
      }
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  set feeding {}
  foreach iterm [signal_inputs $inst] {
    if {[$iterm getNet] ne "NULL"} {
      lappend feeding [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $feeding {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    set loads [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
    if {$loads > 0} {
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
    } else {
      remove_dangling [$driver getInst]
    }
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 923 "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Wire each chain from scan_in through SI and QN to scan_out
set inverter [$db findMaster [regsub {^BUF} $::env(HOLD_BUF_CELL) INV]]
set gate [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable [port_net scan_en]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set number 0
foreach chain $chains {
  lassign $chain clock order
  set net [port_net "scan_in\[$number\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] "scan_chain_${number}_$position"]
    puts $listing [list $number $position $clock [$inst getName] [dict exists $first_stages $inst]]
    incr position
  }

  # Free scan_out from its tie and drive it from the chain
  set out [port_net "scan_out\[$number\]"]
  set driver [driver_of $out]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    remove_dangling $old
  }
  set last [lindex $order end]

  # An SDFH gives QN, so a chain of odd length ends on an inverter.
  set length [llength $order]
  if {$length % 2} {
    set cell [odb::dbInst_create $block $inverter "scan_out_inverter_$number"]
    $cell setLocation {*}[$last getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_chain_${number}_tail"]
    [$cell findITerm Y] connect $net
    $cell setDoNotTouch 1
  }

  # Gate scan_out with scan_en, so that it reads 0 in functional mode
  # rather than the state of a flop that no reset clears. The end
  # inverter and its net are kept from repair, which could otherwise
  # share them with functional loads of the same flop.
  set cell [odb::dbInst_create $block $gate "scan_out_gate_$number"]
  $cell setLocation {*}[$last getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  [$cell findITerm B] connect $scan_enable
  [$cell findITerm Y] connect $out
  if {$length % 2} {
    $net setDoNotTouch 1
  }
  puts [format "Scan: chain %2d on %s, %d flops%s" $number $clock $length \
    [expr {$length % 2 ? ", inverted at the end" : ""}]]
  incr number
}
close $listing
