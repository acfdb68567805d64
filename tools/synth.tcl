# margilan-sxe synthesis

# usage: gatesyn tools/synth.tcl OUT LANES [SOURCES..]
lassign $argv out lanes
set sources [lrange $argv 2 end]
if {![llength $sources]} {
    set sources [list rtl/sxe_pkg.sv]
    foreach file [lsort [glob rtl/*.sv]] {
        if {$file ni $sources} { lappend sources $file }
    }
}
file mkdir $out
puts "synthesis: margilan_sxe with LANES=$lanes into $out"

set_thread_count 8

# slow corner libraries, LVT first
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty [list \
    $platform/lib/NLDM/fakeram7_2048x39.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib \
    $platform/lib/NLDM/fakeregfile_64x64.lib]

# wires of the process
read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_2048x39.lef \
    $platform/lef/fakeram7_256x32.lef \
    $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# cells barred
# Bar DFFHQx4 and the falling-edge flops because they have no scan twin, and the scan step swaps every flop for SDFH.
# Bar the asynchronous-reset flop and the latches so that a stray one in the RTL stops synthesis instead of reaching
# layout. The fractional sizes follow the platform's own list.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# inferred clock gates
# Use the x3 gate, which drives a whole FIFO entry, so that the tree sees half as many gates as with the x1.
set_clock_gating -cells ICGx3_ASAP7_75t_L -min_bits 4

# design
read_rtl -top margilan_sxe -parameter LANES=$lanes {*}$sources
link_design

# keep the clock gate wrappers' cells
set gates [get_cells -hierarchical *u_icg]
puts "synthesis: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# functional constraints of the grade that the layout closes
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ideal clocks
# Time the clocks as ideal because every port budget counts from the registers' mean clock arrival, which the layout
# flow measures after the tree. A modelled tree would take its depth off the output budgets.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# netlist and equivalence hints
write_netlist $out/margilan_sxe.synth.v
write_hints $out/stages
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
report_results
