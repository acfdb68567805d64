# Clock latency at the port registers

# Load one corner's libraries, the routed layout and its parasitics
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(LATENCY_DEF)
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set block [ord::get_db_block]
set corner $::env(LATENCY_CORNER)
puts "Latency: [file tail $::env(LATENCY_DEF)] at $corner"
foreach clock {core_clk fabric_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "Latency: the constraints define no $clock"
    exit 1
  }
}

source [file join [file dirname [info script]] .. flow odb_procs.tcl]

proc plain_name {name} {
  string map {\\ ""} $name
}

# Walk from a port through logic to the first registers
proc port_registers {bterm} {
  set found [dict create]
  set seen [dict create]
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [plain_name [$inst getName]]/CLK 1
        continue
      }
      if {[[$inst getMaster] getType] eq "BLOCK" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  dict keys $found
}

# Index the clock pins of every register and memory. Each arrival is taken
# midway between the early and the late arrival, as sign-off takes it, because
# the constraints derate the tree by 5% each way and the late arrival alone
# reads about 30 ps above the tree's delay at SS.
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrivals [plain_name [get_full_name $pin]] [expr {($early + $late) / 2}]
}

proc summary {label clock names} {
  global arrivals corner
  set values {}
  foreach name $names {
    if {![dict exists $arrivals $name]} {
      puts "Latency: no clock arrival at $name"
      exit 1
    }
    lappend values [dict get $arrivals $name]
  }
  if {[llength $values] == 0} {
    puts "Latency: no registers for $label"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set line [format "%-4s %-20s %-11s %6d %7.1f %7.1f %7.1f %6.1f %6.1f" $corner $label $clock \
    [llength $values] $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
  puts $line
  puts $::output $line
}

set output [open $::env(LATENCY_OUT) a]
if {[tell $output] == 0} {
  puts $output [format "%-4s %-20s %-11s %6s %7s %7s %7s %6s %6s" \
    corner group clock pins min mean max spread off]
}

# Port registers of each interface
foreach interface {
  {ingress        core_clk   {in_*}}
  {credits        core_clk   {dst_credit*}}
  {link           core_clk   {dst_link_up}}
  {destinations   core_clk   {dst_valid* dst_data*}}
  {host           fabric_clk {ahb_*}}
} {
  lassign $interface label clock patterns
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [plain_name [$bterm getName]]]} {
        foreach name [port_registers $bterm] {
          dict set registers $name 1
        }
      }
    }
  }
  summary $label $clock [dict keys $registers]
}

# Registers below each tap of the core trunk
proc tap_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      if {[is_register $inst]} {
        lappend found [plain_name [$inst getName]]/CLK
        continue
      }
      set next [driven_net $inst]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $found
}

set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(?:tap|branch)_([a-z]+\d*)$} [$inst getName] -> place]} {
    dict set taps $place $inst
  }
}
if {[dict size $taps] == 0} {
  puts "Latency: no tap of the core trunk found"
  exit 1
}
foreach place [lsort -dictionary [dict keys $taps]] {
  summary "tap $place" core_clk [tap_registers [driven_net [dict get $taps $place]]]
}

# Every register and memory of each clock
foreach clock {core_clk fabric_clk} {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [plain_name [get_full_name $pin]]
    if {[[[$block findInst [file dirname $name]] getMaster] getType] eq "BLOCK"} {
      lappend memories $name
    } else {
      lappend registers $name
    }
  }
  summary "all registers" $clock $registers
  if {[llength $memories] > 0} {
    summary "all memories" $clock $memories
  }
}

# Memory clock pins by kind. A pin behind a clock gate counts the gate's delay.
foreach kind {
  {node memories fakeram7_2048x39  clk}
  {head tables   fakeram7_256x32   clk}
  {queue writes  fakeregfile_64x64 wclk}
  {queue reads   fakeregfile_64x64 rclk}
} {
  lassign $kind first second master pin_name
  set names {}
  set gated 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set name [plain_name [$iterm getName]]
    set pin [get_pins [$iterm getName]]
    dict set arrivals $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend names $name
    set net [$iterm getNet]
    if {[clock_port $net 0] eq "" && [clock_port $net] ne ""} {
      incr gated
    }
  }
  if {[llength $names] == 0} {
    puts "Latency: no $master in the layout"
    exit 1
  }
  set label "$first $second"
  if {$gated == [llength $names]} {
    append label ", gated"
  } elseif {$gated > 0} {
    append label ", $gated gated"
  }
  summary $label core_clk $names
}
close $output
