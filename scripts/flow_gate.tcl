# Layout gate

# Load the routed layout with both corners and its parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
puts "Gate: [$block getName], [llength [$block getInsts]] instances"

source [file join [file dirname [info script]] verdict.tcl]

# Read the open items with their reasons
set pending [dict create]
set listing [open $::env(GATE_PENDING)]
while {[gets $listing line] >= 0} {
  if {[regexp {^\s*(\S+)\s*(.*)$} $line -> key reason] && ![string match "#*" $key]} {
    dict set pending $key $reason
  }
}
close $listing
proc listed {key} {
  dict exists $::pending $key
}

# Read the functional constraints again, as after the tree, and check
# that every one matched something
set ::clock_tree_built 1
tee -quiet -variable sdc_log "read_sdc $::env(GATE_SDC)"
set unmatched [regexp -all -line -inline {^\[?(?:ERROR|Error).*$|^\[?(?:WARNING|Warning).*(?:not found|no objects|matches no|empty).*$} $sdc_log]
foreach line $unmatched {
  puts "    $line"
}
verdict constraints [expr {[llength $unmatched] == 0}] "[llength $unmatched] unmatched objects or errors while the SDC was read"

# Check for unconstrained endpoints
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
set unconstrained 0
foreach line [split $setup_log "\n"] {
  if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
    set unconstrained $count
  }
}
set warnings [regexp -all -line {^Warning} $setup_log]
verdict endpoints [expr {$unconstrained == 0 && $warnings == 0}] \
  "$unconstrained unconstrained endpoints, $warnings setup warnings"

# Check the placement, macros included
set illegal 0
if {[catch {check_placement -verbose} message]} {
  set illegal 1
  puts $message
}
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ne "R0"} {
      lappend loose [$inst getName]
    }
  }
}
verdict placement [expr {!$illegal && [llength $loose] == 0}] \
  "check_placement [expr {$illegal ? "failed" : "clean"}], [llength $loose] macros loose or turned"

# Check that every supply pin is on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr floating
      }
    }
  }
}
verdict supplies [expr {$floating == 0}] "$floating supply pins off the grid"

# Check that every signal net with two or more pins has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict routed [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

# Count the router's violations
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  verdict router_drc 0 "no router report at $drc_report"
} else {
  set stream [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  verdict router_drc [expr {$markers == 0 || [listed flow_router_drc]}] "$markers router violations"
}

# Time both corners on the extracted parasitics
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
set period [format %.0f [get_property [get_clocks core_clk] period]]
# Slack keys name the grade and, for the ECO revision, the revision
set revision [expr {[info exists ::env(GATE_REVISION)] ? $::env(GATE_REVISION) : ""}]
# A listed slack item holds the worst path to its row, which names it as
# "from START to END" and gives the miss as "by N ps". The path's start and
# end pins must begin with START and END, and the slack must be -N or better.
foreach {check key} {max flow_setup_slack min flow_hold_slack} {
  append key $::env(GATE_GRADE) $revision
  tee -quiet -variable slack_log "report_worst_slack -$check -digits 1"
  if {![regexp "worst slack $check (\\S+)" $slack_log -> slack]} {
    verdict slack_$check 0 "no worst slack in the report"
    continue
  }
  set detail "worst $check slack $slack ps over both corners at a core period of $period ps"
  if {![listed $key]} {
    verdict slack_$check [expr {$slack >= 0}] $detail
    continue
  }
  if {$slack >= 0} {
    verdict slack_$check 0 "$detail, but $key is still open"
    continue
  }
  set reason [dict get $pending $key]
  if {![regexp {from (\S+) to (\S+)} $reason -> listed_start listed_end] || ![regexp {by ([0-9.]+) ps} $reason -> miss]} {
    verdict slack_$check 0 "$detail, but the row of $key gives no path (from START to END) or no figure (by N ps)"
    continue
  }
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    verdict slack_$check 0 "$detail, but no worst path was found"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set ok 1
  append detail ", from $start to $end"
  if {[string first $listed_start $start] != 0 || [string first $listed_end $end] != 0} {
    set ok 0
    append detail ", not the path of $key (from $listed_start to $listed_end)"
  }
  if {$slack < -$miss} {
    set ok 0
    append detail ", worse than the $miss ps that $key gives"
  }
  if {$ok} {
    append detail ", open as $key (by $miss ps)"
  }
  verdict slack_$check $ok $detail
}

if {$failures} {
  puts "Gate: FAIL, $failures items"
  exit 1
}
puts "Gate: PASS"
exit 0
