# ECO trial mapping timed on a routed base

source [file join [file dirname [info script]] .. flow eco_procs.tcl]

# Read one corner's libraries and the routed layout. The edit's new nets have
# no wires yet, so every net is timed on the global router's estimate after
# the edit, the base's nets too, as the same estimate on two layouts compares
# them fairly.
set corner $::env(TRIAL_CORNER)
set modes $::env(TRIAL_MODES)
set corner_libraries [dict create ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
set libraries [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TRIAL_LAYOUT)
set block [ord::get_db_block]
puts "ECO trial timing: [file normalize $::env(TRIAL_LAYOUT)] at $corner in [join $modes {, }]"

# Map the edit as the trial does, onto the spares of the layout's own listing
index_instances
index_spares
read_chains $::env(ECO_LAYOUT_BASE)/scan_chains_ordered.txt
set ::eco_anchors {}
source $::env(ECO_PLACES)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
source $::env(ECO_EDIT)
global_route -end_incremental
puts "ECO trial timing: [llength $::eco_cells] spares used, [llength $::eco_nets] nets touched"

# Make one scene for each mode, on the global router's estimate
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  if {$mode eq "shift"} {
    read_sdc -mode shift $::env(HOLD_SHIFT_SDC)
  } else {
    read_sdc -mode func $::env(HOLD_FUNC_SDC)
  }
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

# List the edit's endpoints: the base pins that it moved and the new flops' data and scan inputs
set endpoints {}
set listing [open $::env(ECO_GUARD_LIST)]
while {[gets $listing line] >= 0} {
  if {[lindex $line 0] eq "pin"} {
    lappend endpoints [list [lindex $line 1] [lindex $line 2] [lindex $line 1]]
  }
}
close $listing
foreach inst $::eco_cells {
  if {[is_register $inst]} {
    set role [lindex [dict get $::spare_roles $inst] 0]
    foreach pin {D SI} {
      lappend endpoints [list [plain_name $inst] $pin $role]
    }
  }
}

# Time each endpoint, setup at SS and hold at FF, in every mode of the pass
set check [expr {$corner eq "ss" ? "max" : "min"}]
set summaries {}
set output [open $::env(TRIAL_OUT) a]
foreach mode $modes {
  set worst 1e6
  set worst_pin ""
  foreach endpoint $endpoints {
    lassign $endpoint inst_name pin_name role
    set pin [get_pins -quiet [escaped_name $inst_name]/$pin_name]
    if {$pin eq ""} {
      utl::error FLW 945 "ECO trial timing: no pin $inst_name/$pin_name"
    }
    set path [lindex [find_timing_paths -to $pin -path_delay $check -scenes ${mode}_$corner] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    puts $output [format "%-10s %-6s %-5s %-52s %-4s %9.1f  %s" [file rootname [file tail $::env(TRIAL_LAYOUT)]] \
      $mode $corner $inst_name $pin_name $slack $role]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin "$inst_name/$pin_name"
    }
  }
  set summary [format "%s, %s at %s: worst %s slack %+.1f ps at %s" [file rootname [file tail $::env(TRIAL_LAYOUT)]] \
    $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $worst_pin]
  puts "ECO trial timing: $summary"
  lappend summaries $summary
}
close $output
set output [open $::env(TRIAL_SUMMARY) a]
puts $output [join $summaries \n]
close $output
