# ECO guard listing

# The trial mapping sources this in place of the edit. It runs the edit, then
# lists what the edit changes in the base's own cells, so that the recoveries
# after routing can leave those paths as the trial timed them:
#   pin     an input pin of a base cell that the edit moves to another net
#           (a D pin behind a new gate, or the first cell after a split hop)
#   hop     a scan hop that new flops split, by its two ends
#   source  a base cell's output that a new gate reads
set block [ord::get_db_block]

# Note the net of every input pin of the base's own cells
set inputs_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [is_listed_spare $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_pin $iterm]} {
      dict set inputs_before $iterm [$iterm getNet]
    }
  }
}

# Note each chain's hops, the last to the chain's end cell
proc chain_end {number} {
  foreach name [list scan_out_inverter_$number scan_out_gate_$number] {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      return $name
    }
  }
  utl::error FLW 985 "ECO guard: chain $number has no end cell"
}

proc chain_hops {} {
  set hops {}
  dict for {number members} $::eco_chains {
    set names [lmap member $members {lindex $member 1}]
    lappend names [chain_end $number]
    for {set index 0} {$index + 1 < [llength $names]} {incr index} {
      dict set hops [list [lindex $names $index] [lindex $names [expr {$index + 1}]]] $number
    }
  }
  return $hops
}
set hops_before [chain_hops]

# Run the edit itself
puts "ECO guard: edit [file tail $::env(ECO_GUARD_EDIT)]"
source $::env(ECO_GUARD_EDIT)

# List the moved pins, the split hops and the base outputs that new gates read
set listing [open $::env(ECO_GUARD_LIST) w]
set counts {}
dict for {iterm net} $inputs_before {
  if {[$iterm getNet] ne $net} {
    puts $listing [list pin [plain_name [$iterm getInst]] [[$iterm getMTerm] getName]]
    dict incr counts pin
  }
}
set hops_after [chain_hops]
dict for {hop number} $hops_before {
  if {![dict exists $hops_after $hop]} {
    lassign $hop from to
    set pin [expr {[string match scan_out_* $to] ? "A" : "SI"}]
    puts $listing [list hop [string map {\\ {}} $from] [string map {\\ {}} $to] $pin]
    dict incr counts hop
  }
}
set sources {}
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [is_clock_pin $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || [is_listed_spare [$driver getInst]]} {
      continue
    }
    dict set sources [list [plain_name [$driver getInst]] [[$driver getMTerm] getName]] 1
  }
}
foreach source [dict keys $sources] {
  puts $listing [list source {*}$source]
  dict incr counts source
}
close $listing
puts "ECO guard: [join [lmap {kind number} $counts {format "%d %s" $number $kind}] {, }] listed in\
  [file normalize $::env(ECO_GUARD_LIST)]"
if {![dict exists $counts pin] || ![dict exists $counts hop]} {
  utl::error FLW 986 "ECO guard: the edit moved no D pin or split no scan hop, so the listing cannot guard it"
}
