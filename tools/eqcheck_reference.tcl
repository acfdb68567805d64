# Equivalence reference

# usage: gatesyn tools/eqcheck_reference.tcl OUT LANES [SOURCES..]
lassign $argv out lanes
set sources [lrange $argv 2 end]
file mkdir $out
puts "eqcheck: reference of margilan_sxe with LANES=$lanes into $out"

# libraries of every threshold flavor that layout may use
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavor {LVT SLVT RVT} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]]
}
read_liberty [list \
    $platform/lib/NLDM/fakeram7_2048x39.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib \
    $platform/lib/NLDM/fakeregfile_64x64.lib]

# design
if {![llength $sources]} {
    set sources [list rtl/sxe_pkg.sv]
    foreach file [lsort [glob rtl/*.sv]] {
        if {$file ni $sources} { lappend sources $file }
    }
}
read_rtl -top margilan_sxe -parameter LANES=$lanes {*}$sources
link_design

# Drop scan_out, which the chains drive only after layout. The netlist's copy loses it too.
remove_ports scan_out

write_reference -findings $out/reference.findings $out/reference.v
