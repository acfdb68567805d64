# Register map for the equivalence check

# usage: tclsh tools/eqcheck_register_map.tcl MAP NETLIST REFERENCE
lassign $argv map_file netlist_file reference_file
set failures 0

proc fail {message} {
    global failures
    puts "eqcheck: register map: $message"
    incr failures
}

# read the map
set renames [dict create]
set targets [dict create]
set line_number 0
set channel [open $map_file]
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} { continue }
    if {[llength $line] != 2} {
        fail "line $line_number of $map_file is not 'instance register'"
        continue
    }
    lassign $line instance register
    if {[dict exists $renames $instance]} { fail "$instance is mapped twice" }
    if {[dict exists $targets $register]} { fail "$register is the target of two instances" }
    dict set renames $instance $register
    dict set targets $register $instance
}
close $channel
if {![dict size $renames]} { fail "$map_file maps no register" }

# index the reference's nets, with their widths
set channel [open $reference_file]
set reference [read $channel]
close $channel
set widths [dict create]
foreach {- msb lsb name} [regexp -all -inline {\m(?:wire|reg|output)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;} $reference] {
    dict set widths $name [list $msb $lsb]
}

# check that each register is one of the reference's
dict for {register instance} $targets {
    if {![regsub {\$_[A-Z]+_[A-Z]*_?$} $register "" name]} {
        fail "$register is not a register's instance name (NAME\$_DFF_P_ or NAME\[BIT\]\$_DFF_P_)"
        continue
    }
    if {[dict exists $widths $name] && [lindex [dict get $widths $name] 0] eq ""} { continue }
    if {![regexp {^(.*)\[(\d+)\]$} $name - base bit] || ![dict exists $widths $base]} {
        fail "$register: no register $name in the reference"
        continue
    }
    lassign [dict get $widths $base] msb lsb
    if {$msb eq "" || $bit > max($msb, $lsb) || $bit < min($msb, $lsb)} {
        fail "$register: bit $bit is outside $base in the reference"
    }
}

# find each instance in the netlist, and check that it is a flop
set channel [open $netlist_file]
set lines [split [read $channel] "\n"]
close $channel
set found [dict create]
set index 0
foreach line $lines {
    if {[regexp {^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line - master instance]} {
        set instance [string trimleft $instance "\\"]
        if {[dict exists $renames $instance]} {
            if {![regexp {^(S?DFF|SDF)} $master]} { fail "$instance ($master) is not a flop" }
            dict lappend found $instance $index
        }
        if {[dict exists $targets $instance]} { fail "$instance is already an instance of the netlist" }
    }
    incr index
}
dict for {instance register} $renames {
    if {![dict exists $found $instance]} {
        fail "no instance $instance in the netlist"
    } elseif {[llength [dict get $found $instance]] > 1} {
        fail "$instance is declared more than once in the netlist"
    }
}
if {$failures} {
    puts "eqcheck: register map: $failures faults, no register renamed"
    exit 1
}

# rename the flops to their registers
dict for {instance indices} $found {
    set index [lindex $indices 0]
    set register [dict get $renames $instance]
    set line [lindex $lines $index]
    regsub {^(\s*\w+\s+)\\?[^\s(]+} $line "\\1\\\\[string map {& \\& \\ \\\\} $register] " line
    lset lines $index $line
}
set channel [open $netlist_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "eqcheck: register map: [dict size $renames] flops renamed to their registers after $map_file"
