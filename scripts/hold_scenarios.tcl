# Hold and setup of a routed layout in one mode at one corner

# Load one corner's libraries, the routed layout and its parasitics
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(SCENARIO_ODB)
read_spef $::env(SCENARIO_SPEF)
set ::clock_tree_built 1
set mode $::env(SCENARIO_MODE)
set corner $::env(SCENARIO_CORNER)
puts "Scenario: [file normalize $::env(SCENARIO_ODB)] in $mode at $corner"

# Read the mode's constraints, with scan_en left free in the free mode
if {$mode eq "shift"} {
  read_sdc $::env(SCENARIO_SHIFT_SDC)
} elseif {$mode in {func free}} {
  read_sdc $::env(SCENARIO_FUNC_SDC)
  if {$mode eq "free"} {
    unset_case_analysis [get_ports scan_en]
  }
} else {
  puts "Scenario: unknown mode $mode"
  exit 1
}

# Count the hold buffers by master
set block [ord::get_db_block]
set masters {}
set count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
    incr count
  }
}

# Count the hold endpoints below zero and below the margin
set margin $::env(SCENARIO_MARGIN_PS)
set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set thin [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin]]

# Append one line to the table
set hold [worst_slack -min]
set setup [worst_slack -max]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set line [format "%-6s %-4s %8.1f %6d %6d %8.1f %6d %6d %7d  %s" $mode $corner $hold $failing $thin $setup $slews \
  $capacitances $count [join [lmap {name number} $masters {format "%s %d" [regsub {_ASAP7_75t_} $name _] $number}] ", "]]
set output [open $::env(SCENARIO_OUT) a]
if {[tell $output] == 0} {
  puts $output [format "%-6s %-4s %8s %6s %6s %8s %6s %6s %7s  %s" mode corner hold "< 0" "< $margin" setup slew \
    cap buffers masters]
}
puts $output $line
close $output
puts "Scenario: $line"
