# Hand-off views

set block $::env(DESIGN_NAME)
set source $::env(HANDOFF_SOURCE)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $out

# Read and write whole files
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Find the edge of a box {x0 y0 x1 y1} nearest a point
proc edge_side {x y box} {
    lassign $box x0 y0 x1 y1
    set gaps [list [expr {$x - $x0}] W [expr {$x1 - $x}] E [expr {$y - $y0}] S [expr {$y1 - $y}] N]
    return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

if {$view eq "abstract"} {
    puts "handoff: reading the routed block"
    read_db $source.odb

    puts "handoff: writing the abstract"
    write_abstract_lef -bloat_occupied_layers $out/$block.lef

    # Take the port order from the RTL
    set rtl [read_text $::env(HANDOFF_RTL)]
    set start [string first "module $block" $rtl]
    set start [string first ") (" $rtl $start]
    set end [string first "\n);" $rtl $start]
    set order {}
    foreach line [split [string range $rtl $start $end] "\n"] {
        if {[regexp {^\s*(?:input|output|inout)\s+(?:logic\s+)?(?:\[[^]]*\]\s*)?(\w+)} $line -> name]} {
            lappend order $name
        }
    }

    # Write the netlist with its ports in that order
    puts "handoff: writing the netlist in RTL port order"
    set netlist [read_text $source.v]
    set head [regexp -indices -inline "module $block \\(\[^;\]*\\);\n" $netlist]
    lassign [lindex $head 0] head_start head_end
    set position [expr {$head_end + 1}]
    set declarations {}
    while {[regexp -start $position -indices {\A\s*(input|output|inout)\s[^;]*?(\S+);\n} $netlist line]} {
        set text [string range $netlist {*}$line]
        regexp {(\S+);\n$} $text -> name
        dict set declarations $name $text
        set position [expr {[lindex $line 1] + 1}]
    }
    if {[lsort [dict keys $declarations]] ne [lsort $order]} {
        error "handoff: the netlist's ports differ from the RTL's"
    }
    set header "module $block ([join $order ",\n    "]);\n"
    foreach name $order {
        append header [dict get $declarations $name]
    }
    write_text $out/$block.v [string replace $netlist $head_start [expr {$position - 1}] $header]
    exit
}

if {$view eq "check"} {
    set failed 0

    # Read the pins of the DEF
    puts "handoff: reading the DEF pins"
    set def [read_text $source.def]
    regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> x0 y0 x1 y1
    set die [list $x0 $y0 $x1 $y1]
    set start [string first "\nPINS " $def]
    set pins_text [string range $def $start [string first "\nEND PINS" $def $start]]
    unset def
    set def_sides {}
    set name ""
    foreach line [split $pins_text "\n"] {
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set signal [string match "*USE SIGNAL*" $line]
        } elseif {[string match "*USE SIGNAL*" $line]} {
            set signal 1
        }
        if {$name ne "" && $signal && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            dict set def_sides $name [edge_side $x $y $die]
            set name ""
        }
    }

    # Read the pins of the abstract
    puts "handoff: reading the abstract pins"
    set lef_sides {}
    set name ""
    foreach line [split [read_text $out/$block.lef] "\n"] {
        if {[regexp {^\s*SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} {
            set outline [list 0 0 $width $height]
        } elseif {[regexp {^\s*PIN (\S+)} $line -> name]} {
            set signal 0
        } elseif {$name ne "" && [regexp {^\s*USE SIGNAL} $line]} {
            set signal 1
        } elseif {$name ne "" && $signal && [regexp {^\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)} $line -> left bottom right top]} {
            dict set lef_sides $name [edge_side [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $outline]
            set name ""
        }
    }

    # Compare pin count and sides
    puts "handoff: [dict size $def_sides] signal pins in the DEF, [dict size $lef_sides] in the abstract"
    if {[dict size $def_sides] == 0 || [dict size $def_sides] != [dict size $lef_sides]} {
        set failed 1
    }
    set count {W 0 E 0 S 0 N 0}
    dict for {name side} $def_sides {
        dict incr count $side
        if {![dict exists $lef_sides $name] || [dict get $lef_sides $name] ne $side} {
            puts "handoff: pin $name lies on another side in the abstract"
            set failed 1
        }
    }
    puts "handoff: pins by side $count"

    # Read every corner's timing view
    set corners $::env(HANDOFF_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        puts "handoff: reading the $corner timing view"
        read_liberty -corner $corner $out/${block}_$corner.lib
    }

    # Compare the views' ports with the abstract's
    set widths {}
    foreach name [lsort -dictionary [dict keys $lef_sides]] {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict set widths $base [expr {$index + 1}]
        } else {
            dict set widths $name 0
        }
    }
    set library ${block}_[lindex $corners 0]
    set bits {}
    foreach port [get_lib_pins $library/$block/*] {
        set name [get_name $port]
        if {![dict exists $widths $name] || [dict get $widths $name] == 0} {
            lappend bits $name
        }
    }
    set bits [lsort $bits]
    puts "handoff: [llength $bits] port bits in the timing views"
    if {$bits ne [lsort [dict keys $lef_sides]]} {
        puts "handoff: the timing views' ports differ from the abstract's"
        set failed 1
    }

    # Link the model inside a wrapper
    set wrapper "module ${block}_views ([join [dict keys $widths] ", "]);\n"
    dict for {name width} $widths {
        set bit [expr {$width ? "$name\[0\]" : $name}]
        set direction [get_property [get_lib_pins $library/$block/$bit] direction]
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        append wrapper "  $direction $range$name;\n"
    }
    set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
    append wrapper "  $block u_block ([join $connections ", "]);\nendmodule\n"
    write_text $out/${block}_views_check.v $wrapper
    read_verilog $out/${block}_views_check.v
    link_design ${block}_views
    file delete $out/${block}_views_check.v

    # Report the clock-to-output of one port at each corner
    set port $::env(HANDOFF_PORT)
    create_clock -name core_clk -period 714 [get_ports core_clk]
    set_propagated_clock [get_clocks core_clk]
    set_output_delay 0 -clock core_clk [get_ports $port]
    set delays {}
    foreach corner $corners {
        set path [find_timing_paths -to [get_ports $port] -path_delay max -corner $corner]
        if {$path eq ""} {
            puts "handoff: no path to $port at $corner"
            set failed 1
            continue
        }
        dict set delays $corner [get_property [lindex [get_property $path points] end] arrival]
        puts [format "handoff: clock-to-output of %s at %s is %.1f ps" $port $corner [dict get $delays $corner]]
    }

    # Check that the slow view is slower than the fast one
    # A view written with several corners loaded takes the slow corner's clock-to-output, so equal delays show a
    # mixed-up view.
    if {[dict exists $delays SS] && [dict exists $delays FF] && [dict get $delays SS] <= [dict get $delays FF]} {
        puts "handoff: the SS view is not slower than the FF view"
        set failed 1
    }

    if {$failed} {
        error "handoff: views FAIL"
    }
    puts "handoff: views PASS"
    exit
}

# Read one corner's libraries
puts "handoff: reading the $view libraries"
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}

# Read the routed block and its parasitics
puts "handoff: reading the routed block"
read_db $source.odb
read_spef $source.spef

# Check that every cell with signal pins has a timing model
# A cell without one leaves its paths out of the view without an error, as when the layout settings no longer list
# a threshold voltage that the layout uses.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
dict for {name master} $masters {
    set signal_pins [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {SIGNAL CLOCK}}}]
    if {[lsearch $signal_pins 1] >= 0 && [llength [get_lib_cells -quiet */$name]] == 0} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "handoff: no $view timing model for [llength $missing] cell types of the layout: [lrange [lsort $missing] 0 9]"
}
puts "handoff: [dict size $masters] cell types in the layout, and each one with signal pins has a $view timing model"

# Apply the view constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write one grade's constraints as the routed block reads them, with the clock arrivals of its tree
if {[info exists ::env(HANDOFF_GRADE_OUT)]} {
    puts "handoff: writing the constraints of [file tail $::env(HANDOFF_SDC)]"
    write_sdc -digits 4 $::env(HANDOFF_GRADE_OUT)
    exit 0
}

# Write the timing view
puts "handoff: writing the $view timing view"
write_timing_model -library_name ${block}_$view -cell_name $block $out/${block}_$view.lib

# Count the port paths through the memories
# The memories have typical timing only, so a port arc through one would be an estimate at every corner.
set memories [get_cells -filter "ref_name =~ fake*"]
set into [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins -of_objects $memories] \
  -path_delay min_max -unconstrained -group_path_count 1]
set out_of [find_timing_paths -through [get_pins -of_objects $memories -filter "direction == output"] \
  -to [all_outputs] -path_delay min_max -unconstrained -group_path_count 1]
puts "handoff: [llength $memories] memories, [llength $into] port paths into them and [llength $out_of] out of them at $view"
