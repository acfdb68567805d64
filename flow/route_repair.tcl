# Scan enable slew and hold margin after global routing

# Repair the scan enable tree's slews with scan_en free, since functional mode
# holds it low. Pad hold again to the clock tree's margin, which the stage's
# own repair leaves out, so detailed routing and extraction at sign-off have room.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min

source [file join [file dirname [info script]] odb_procs.tcl]
check_spares "global route"
