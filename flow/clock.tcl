# Clock tree preparation

set block [ord::get_db_block]
source [file join [file dirname [info script]] odb_procs.tcl]
check_spares "placement, before the tree"

# Estimate clock wires on M5, where the tree is routed, not on the platform's average
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the clock nets, so the tree is built for the
# registers alone. Each memory gets a buffer of its own after the tree.
set listing [open $::env(RESULTS_DIR)/macro_clocks.txt w]
set count 0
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
    set ports [$net getBTerms]
    set source [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : [$net getName]}]
    puts $listing [list [$inst getName] [[$iterm getMTerm] getName] $source]
    $iterm disconnect
    incr count
  }
}
close $listing
puts "Clock: $count memory clock pins held off the tree"

# Lay the core clock trunk and its branches
source [file join [file dirname [info script]] clock_trunk.tcl]
