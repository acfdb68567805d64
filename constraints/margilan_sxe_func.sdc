# margilan-sxe functional mode

# core clock
# Take the core period from the speed grade's constraints where they set it before reading this file.
if {![info exists core_period]} {
    set core_period 714
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# propagated clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
# Hold scan_en low because the functional mode captures through the flops' D pins and every clock gate follows its
# own enable.
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memory derates
# Derate the memory macros by 10% because their Liberty comes from a typical view alone.
foreach memory {fakeram7_2048x39 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

source /opt/signoff/sdc.tcl

# ingress link
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 320 [get_ports {in_valid in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 285 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# destination ports
set_output_delay {*}$outside -max 285 [get_ports {dst_valid* dst_data* dst_link_up}]
set_output_delay {*}$outside -min 0 [get_ports {dst_valid* dst_data* dst_link_up}]

# credit returns
set_input_delay {*}$outside -max 355 [get_ports dst_credit*]
set_input_delay {*}$outside -min 0 [get_ports dst_credit*]

# core scan chains
# Time the scan ports in this mode too, with the budgets of the neighbouring core and AHB ports, so that every port
# stays clocked. Only the tester drives and strobes them, in shift mode.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 320 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 285 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# AHB-Lite slave
set outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# fabric scan chain
set_input_delay {*}$outside -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# clock domain crossings
# Bound the bridge's crossings to one core period and drop their hold checks. The held address, data and read data stay
# stable for at least two cycles of the receiving clock before its synchronized request or acknowledge lets them be
# used, so a hold check across the clocks means nothing, and one core period keeps the data ahead of that control bit.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# resets
# Bound each raw reset to its own clock period and drop hold. Both reset ports are asynchronous and reach only the
# first stage of their domain's reset synchronizer. The zero input delay only clocks the port, so that no endpoint is
# left unconstrained, and the bound sets the limit.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside 0 [get_ports fabric_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]
