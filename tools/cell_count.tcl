# margilan-sxe cells by module

# usage: gatesyn tools/cell_count.tcl OUT LANES [SOURCES..]
lassign $argv out lanes
set sources [lrange $argv 2 end]
if {![llength $sources]} {
    set sources [list rtl/sxe_pkg.sv]
    foreach file [lsort [glob rtl/*.sv]] {
        if {$file ni $sources} { lappend sources $file }
    }
}
file mkdir $out
puts "cell count: margilan_sxe with LANES=$lanes into $out"

set_thread_count 3

# libraries, cells and registers as synth.tcl sets them
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty [list \
    $platform/lib/NLDM/fakeram7_2048x39.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib \
    $platform/lib/NLDM/fakeregfile_64x64.lib]
read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_2048x39.lef \
    $platform/lef/fakeram7_256x32.lef \
    $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_clock_gating -cells ICGx3_ASAP7_75t_L -min_bits 4

# Keep every module apart with the ports of its text, so that a change shows in its own module.
set_keep_hierarchy -all -ports

read_rtl -top margilan_sxe -parameter LANES=$lanes {*}$sources
link_design
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} { set_dont_touch $gates }
read_sdc -read_dir /opt/signoff constraints/margilan_sxe_func.sdc
set_clock_latency 0 [all_clocks]
synthesize

report_cell_usage > $out/cells_by_module.txt

# write each module's cells and flops as a plain table
set report [open $out/cells_by_module.txt]
set table [open $out/cells_by_module.tsv w]
puts $table "module\tcells\tflops"
set module ""
while {[gets $report line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        if {$module ni {"" "design hierarchy"}} { puts $table "$module\t$cells\t$flops" }
        set module $name
        set cells 0
        set flops 0
    } elseif {[regexp {^\s+(\d+)\s+[0-9.]+ cells$} $line -> count]} {
        set cells $count
    } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+DFF\S+$} $line -> count]} {
        incr flops $count
    }
}
if {$module ni {"" "design hierarchy"}} { puts $table "$module\t$cells\t$flops" }
close $report
close $table
puts "cell count: $out/cells_by_module.tsv"
