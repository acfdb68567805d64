# Scan chain order by clock leaf

# Neighbours in a chain that hang on different leaves of the tree see its
# skew on a path with no logic, and each such pair costs hold buffers. Keep
# every chain's flops together by leaf, in the order the stitch gave them.

set block [ord::get_db_block]

source [file join [file dirname [info script]] odb_procs.tcl]

proc single_input {inst} {
  set inputs [signal_inputs $inst]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

# Take away a buffer or inverter left without loads, and any behind it
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] != 1 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {$input eq "NULL" || [string match SDFH* [[$inst getMaster] getName]]} {
      return
    }
    set next [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Read the chains as stitched
set chains {}
set clocks {}
set first_stages {}
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $listing line] >= 0} {
  lassign $line number position clock name first_stage
  set inst [$block findInst $name]
  dict lappend chains $number $inst
  dict set clocks $number $clock
  if {$first_stage} {
    dict set first_stages $inst 1
  }
}
close $listing

set new_listing [open $::env(RESULTS_DIR)/scan_chains_ordered.txt w]
set moved 0
dict for {number members} $chains {
  set first [lindex $members 0]
  set last [lindex $members end]

  # Find the chain's head net and the load that carries its tail to
  # scan_out: the end inverter of an odd chain, else the scan_out gate,
  # behind any buffers that repair put on the last flop's output
  set head [[$first findITerm SI] getNet]
  set end_cell [$block findInst "scan_out_inverter_$number"]
  if {$end_cell eq "NULL"} {
    set end_cell [$block findInst "scan_out_gate_$number"]
  }
  if {$end_cell eq "NULL"} {
    utl::error FLW 941 "Chain $number has no scan_out gate"
  }
  set last_net [[$last findITerm QN] getNet]
  set tail_load NULL
  foreach input [$end_cell getITerms] {
    if {![$input isInputSignal]} {
      continue
    }
    # Follow buffers and inverter pairs back to the last flop. The tail moves
    # at the farthest cell that serves the chain alone with an even number of
    # inverters behind it, since repair may share the cells nearer the flop
    # with functional loads.
    set load $input
    set candidate $input
    set alone 1
    set flips 0
    while {$load ne "NULL" && [$load getNet] ne $last_net} {
      set net [$load getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
      set kind [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {![string match BUF* $kind] && ![string match INV* $kind]} {
        set load NULL
      } else {
        if {[llength [$net getITerms]] != 2} {
          set alone 0
        }
        if {[string match INV* $kind]} {
          incr flips
        }
        set load [single_input [$driver getInst]]
        if {$alone && $flips % 2 == 0} {
          set candidate $load
        }
      }
    }
    if {$load ne "NULL" && $flips % 2} {
      utl::error FLW 942 "Chain $number reaches scan_out\[$number\] through an odd number of inverters"
    }
    if {$load ne "NULL"} {
      set tail_load $candidate
    }
  }
  if {$tail_load eq "NULL"} {
    utl::error FLW 940 "Chain $number has no traceable end at scan_out\[$number\]"
  }

  # Group by leaf, groups in the order of their first flop
  set groups {}
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {leaf group} $groups {
    lappend order {*}$group
  }

  # Keep a first synchronizer stage off the end, as the stitch did
  set index [expr {[llength $order] - 1}]
  while {[dict exists $first_stages [lindex $order $index]]} {
    incr index -1
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # Rewire SI pins along the new order
  set old_nets {}
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set net $head
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    if {$inst ne [lindex $members $position]} {
      incr moved
    }
    puts $new_listing [list $number $position [dict get $clocks $number] [$inst getName] \
      [dict exists $first_stages $inst]]
    set net [[$inst findITerm QN] getNet]
    incr position
  }

  # Move the tail to the new last flop
  set new_last [[lindex $order end] findITerm QN]
  set tail_cell [$tail_load getInst]
  set held [$tail_cell isDoNotTouch]
  $tail_cell setDoNotTouch 0
  $tail_load connect [$new_last getNet]
  $tail_cell setDoNotTouch $held
  foreach old $old_nets {
    remove_unloaded $old
  }
}
close $new_listing
puts "Scan: chains reordered by clock leaf, $moved flops moved"
