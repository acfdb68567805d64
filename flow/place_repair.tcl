# Port buffers and setup repair before legalization

set block [ord::get_db_block]

# Free the lane cells for legalization and repair
source [file join [file dirname [info script]] odb_procs.tcl]
release_lane_regions

proc on_clock {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp -nocase {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

# Find the ports that kept the buffer placement gave them, and those whose
# buffer an earlier repair took out
set kept {}
set bare {}
set port_cell ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [on_clock $net]} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    lappend kept [[lindex $cells 0] getName]
    set port_cell [[[lindex $cells 0] getMaster] getName]
  } else {
    lappend bare [$bterm getName]
  }
}

# Buffer those ports again and keep every port buffer, since sign-off wants
# one at each port that switches and later repairs may take them out.
foreach port $bare {
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_cell \
    -buffer_name port_buffer -net_name port_net]
  lappend kept [get_full_name $buffer]
}
set_dont_touch [get_cells $kept]
puts "Place: [llength $kept] port buffers kept, [llength $bare] of them put back"

# Repair setup on placement parasitics and ideal clocks. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Add the spare cell groups ahead of legalization
source [file join [file dirname [info script]] spares.tcl]
