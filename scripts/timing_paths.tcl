# Worst path of each endpoint near or past its limit

# Load one corner's libraries, the routed layout and its parasitics
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
if {[info exists ::env(PATHS_FREE_SCAN_ENABLE)]} {
  unset_case_analysis [get_ports scan_en]
}
puts "Paths: [file tail $::env(PATHS_DEF)] with [file tail $::env(PATHS_SDC)]"
report_worst_slack -max -digits 1
report_tns -digits 1

# Report slew and capacitance misses against Liberty and the constraints
report_check_types -max_slew -max_capacitance -violators

# Write the worst setup path of every endpoint below the threshold, in the constraints' unit (ps)
set threshold $::env(PATHS_SLACK_PS)
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold \
  -format json > $::env(PATHS_JSON)
puts "Paths: written to $::env(PATHS_JSON)"
