# Clock tree preparation

set block [ord::get_db_block]
source [file join [file dirname [info script]] odb_procs.tcl]
check_spares "placement, before the tree"

# Estimate clock wires on M5, where the tree is routed, not on the platform's average
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the clock nets, so the tree is built for the
# registers alone. Each memory gets a buffer of its own after the tree. A pin
# behind a clock gate is listed with its gate, and the gate is taken off the
# clock net as well, so that it is hung beside the memory after the tree.
set listing [open $::env(RESULTS_DIR)/macro_clocks.txt w]
set count 0
set gate_sources [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate ""
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [[$driver getInst] getName]
      set clock_pin [[$driver getInst] findITerm CLK]
      if {![dict exists $gate_sources $gate]} {
        set clock_net [$clock_pin getNet]
        if {$clock_net eq "NULL"} {
          utl::error FLW 931 "Clock gate $gate of [$inst getName] has no clock"
        }
        set ports [$clock_net getBTerms]
        dict set gate_sources $gate [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : [$clock_net getName]}]
        $clock_pin disconnect
      }
      set source [dict get $gate_sources $gate]
    } else {
      set ports [$net getBTerms]
      set source [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    puts $listing [list [$inst getName] [[$iterm getMTerm] getName] $source $gate]
    $iterm disconnect
    incr count
  }
}
close $listing
puts "Clock: $count memory clock pins held off the tree, with [dict size $gate_sources] memory clock gates"

# Move each clock gate to the middle of the registers behind it. The placer
# puts a gate by its enable logic, up to 75 um from its registers, and the tree
# behind such a gate took three levels and set its whole tap's latency.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set net [driven_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [center $inst] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 10 * $dbu} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved
  }
}
detailed_placement
puts "Clock: $moved clock gates moved to the middle of their registers"

# Lay the core clock trunk and its branches
source [file join [file dirname [info script]] clock_trunk.tcl]
