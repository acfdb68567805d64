#!/usr/bin/env tclsh
# Threshold-voltage mix

# usage: vt_share.tcl NETLIST.v|LAYOUT.def[.gz] [LIMIT_PERCENT]
if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: vt_share.tcl NETLIST.v|LAYOUT.def\[.gz\] \[LIMIT_PERCENT\]"
    exit 2
}
lassign $argv path limit
if {$limit eq ""} { set limit 28 }

# open the netlist or layout
if {[catch {open $path r} channel]} {
    puts "vt_share: FAIL, cannot read $path"
    exit 1
}
if {[string match *.gz $path]} { zlib push gunzip $channel }
set is_def [regexp {\.def(\.gz)?$} $path]
puts "vt_share: counting cells in $path"

# count instances by flavour
# Tap, fill and decap cells are left out because they hold no logic and the placer adds them by area.
array set flavour_name {L LVT R RVT SL SLVT SRAM SRAM}
array set count {}
set physical 0
set in_components 0
while {[gets $channel line] >= 0} {
    if {$is_def} {
        if {[regexp {^\s*COMPONENTS\s} $line]} { set in_components 1; continue }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} { set in_components 0; continue }
        if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} continue
    } elseif {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s} $line -> cell]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|SRAM|L|R)$} $cell -> tag]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical
        continue
    }
    incr count($flavour_name($tag))
}
close $channel

# report the shares
set total 0
foreach name [array names count] { incr total $count($name) }
if {$total == 0} {
    puts "vt_share: FAIL, no standard cells found in $path"
    exit 1
}
foreach name {LVT RVT SLVT SRAM} {
    if {![info exists count($name)]} continue
    puts [format "  %-5s %8d  %5.1f%%" $name $count($name) [expr {100.0 * $count($name) / $total}]]
}
if {$physical} { puts [format "  %-5s %8d  (tap, fill and decap, not counted)" other $physical] }
set slvt [expr {[info exists count(SLVT)] ? $count(SLVT) : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $limit} {
    puts [format "vt_share: FAIL, %.1f%% SLVT of %d cells is above the limit of %s%%" $share $total $limit]
    exit 1
}
puts [format "vt_share: PASS, %.1f%% SLVT of %d cells, limit %s%%" $share $total $limit]
