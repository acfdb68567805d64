#!/usr/bin/env tclsh
# Threshold-voltage mix

# Tap, fill and decap cells are left out because they hold no logic and the placer adds them by area.
array set flavour_name {L LVT R RVT SL SLVT SRAM SRAM}
proc flavour_of {cell} {
  if {![regexp {_ASAP7_75t_(SL|SRAM|L|R)$} $cell -> tag]} {
    return ""
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    return physical
  }
  return $::flavour_name($tag)
}

# report the shares and exit with the verdict
proc report {path counts physical spares spare_ties limit} {
  set total 0
  foreach name {LVT RVT SLVT SRAM} {
    if {[dict exists $counts $name]} {
      incr total [dict get $counts $name]
    }
  }
  if {$total == 0} {
    puts "vt_share: FAIL, no standard cells found in $path"
    exit 1
  }
  foreach name {LVT RVT SLVT SRAM} {
    if {[dict exists $counts $name]} {
      set count [dict get $counts $name]
      puts [format "  %-5s %8d  %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
    }
  }
  if {$physical} {
    puts [format "  %-5s %8d  (tap, fill and decap, not counted)" other $physical]
  }
  if {$spares ne ""} {
    puts [format "  %-5s %8d  (unused spares, not counted)" spare $spares]
    puts [format "  %-5s %8d  (tie cells of unused spares, not counted)" tie $spare_ties]
  }
  set slvt [expr {[dict exists $counts SLVT] ? [dict get $counts SLVT] : 0}]
  set share [expr {100.0 * $slvt / $total}]
  if {$share > $limit} {
    puts [format "vt_share: FAIL, %.1f%% SLVT of %d cells is above the limit of %s%%" $share $total $limit]
    exit 1
  }
  puts [format "vt_share: PASS, %.1f%% SLVT of %d cells, limit %s%%" $share $total $limit]
  exit 0
}

# Count a layout inside the layout database. Unused spares and their tie
# cells are found by the connection rule of the layout scripts and counted
# apart. A spare that a change uses counts as a design cell.
if {[info commands ord::get_db_block] ne ""} {
  set path $::env(VT_SHARE_DEF)
  set limit $::env(VT_SHARE_LIMIT)
  set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach lef [concat [lsort [glob [file join $lef_dir asap7sc7p5t_28_*_1x_*.lef]]] \
                 [lsort [glob [file join $lef_dir fake*.lef]]]] {
    read_lef $lef
  }
  read_def $path
  source [file join [file dirname [info script]] .. flow odb_procs.tcl]

  set counts {}
  set physical 0
  set spares 0
  set spare_ties 0
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {$flavour eq ""} {
      continue
    } elseif {$flavour eq "physical"} {
      incr physical
    } elseif {[is_unused_spare $inst]} {
      incr spares
    } elseif {[is_spare_tie $inst]} {
      incr spare_ties
    } else {
      dict incr counts $flavour
    }
  }
  report $path $counts $physical $spares $spare_ties $limit
}

# usage: vt_share.tcl NETLIST.v|LAYOUT.def[.gz] [LIMIT_PERCENT]
if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: vt_share.tcl NETLIST.v|LAYOUT.def\[.gz\] \[LIMIT_PERCENT\]"
  exit 2
}
lassign $argv path limit
if {$limit eq ""} {
  set limit 28
}
if {![file readable $path]} {
  puts "vt_share: FAIL, cannot read $path"
  exit 1
}
puts "vt_share: counting cells in $path"

# Hand a layout to OpenROAD, which reads the DEF's connections, and pass on its
# verdict. A run that ends without one fails.
if {[regexp {\.def(\.gz)?$} $path]} {
  set ::env(VT_SHARE_DEF) [file normalize $path]
  set ::env(VT_SHARE_LIMIT) $limit
  set command [list openroad -no_init -no_splash -exit [file normalize [info script]]]
  if {[catch {open "|$command 2>@1" r} channel]} {
    puts "vt_share: FAIL, cannot start the layout reader: $channel"
    exit 1
  }
  set verdict ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^vt_share: (PASS|FAIL)} $line -> verdict] || [string match "  *" $line]
        || [regexp {ERROR|Error} $line]} {
      puts $line
    }
  }
  if {[catch {close $channel} message] && $verdict eq ""} {
    puts "vt_share: FAIL, the layout reader stopped: $message"
    exit 1
  }
  if {$verdict eq ""} {
    puts "vt_share: FAIL, the layout reader gave no verdict"
    exit 1
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Count a netlist as text. A synthesized netlist holds no spares, so every cell
# is counted. Give the DEF of a layout with spares.
if {[catch {open $path r} channel]} {
  puts "vt_share: FAIL, cannot read $path"
  exit 1
}
if {[string match *.gz $path]} {
  zlib push gunzip $channel
}
puts "vt_share: netlist counted whole, with no spare cells told apart"
set counts {}
set physical 0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s} $line -> cell]} {
    continue
  }
  set flavour [flavour_of $cell]
  if {$flavour eq "physical"} {
    incr physical
  } elseif {$flavour ne ""} {
    dict incr counts $flavour
  }
}
close $channel
report $path $counts $physical "" "" $limit
