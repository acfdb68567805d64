# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source [file join [file dirname [info script]] odb_procs.tcl]

# Contents of a group, all LVT. AO22 stands in for a two-input multiplexer,
# which the library lacks. Inputs of the flops, the OR-type gates and AND5
# are tied high and the rest low, so each tie cell carries about half the loads.
set group_cells {
  SDFHx1 2 INVx2 4 BUFx2 2 BUFx4f 1 NAND2x1 1 NOR2x1 1 NOR3x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
  AND2x2 2 AND3x1 1 AND4x1 2 AND5x1 2 OR2x2 2 OR3x1 1 AO22x1 1
}
set tied_high {SDFH* NOR* OR* OAI* AND5*}

# Groups at the places of the halted-series change, as many as its trial
# mapping needs, and a scatter over the bands in between
set place_groups {
  "lane * node_valid" 2
  "lane * rd_out*" 0
  "lane * stat_rdata*" 1
  "host *" 2
  "ahb *" 2
}
set spare_reach [expr {25 * $dbu}]
set macro_clearance [expr {4 * $dbu}]

# Find each register's clock port, through the clock gates
set clock_ports {}
foreach name {core_clk fabric_clk} {
  dict set clock_ports $name [[$block findBTerm $name] getNet]
}
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set port ""
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL" && $port eq ""} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set port [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set clock_input [[$driver getInst] findITerm CLK]
      if {$clock_input eq "NULL"} {
        set clock_input [lindex [signal_inputs [$driver getInst]] 0]
      }
      set net [$clock_input getNet]
    }
    if {[dict exists $clock_ports $port]} {
      lappend registers [list $port {*}[center $inst]]
    }
  }
}

# Find the places of the change. The groups at a place take the clock of
# the register there, so the groups at the AHB slave carry the fabric
# domain's spare flops.
index_instances
set ::eco_anchors {}
source $::env(SPARE_PLACES)
set points {}
foreach anchor $::eco_anchors {
  lassign $anchor label point
  lassign $point x y
  foreach {pattern count} $place_groups {
    if {[string match $pattern $label]} {
      set clock ""
      set closest 1e18
      foreach register $registers {
        lassign $register port register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$distance < $closest} {
          set clock $port
          set closest $distance
        }
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend points [list $label $x [expr {$y + $copy * 3 * $dbu}] $clock]
      }
      break
    }
  }
}
set anchored [llength $points]

# Scatter groups over the rest of the logic, clear of the macros. Each new
# group goes to the place of logic farthest from every group so far, until
# every place that holds a cell is within reach of one. Groups in empty
# corners would only stretch the clock tree.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
      [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
  }
}
set step [expr {2 * $dbu}]
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lassign [center $inst] x y
    dict set occupied [expr {($x - [$core xMin]) / $step}],[expr {($y - [$core yMin]) / $step}] 1
  }
}
set samples {}
foreach bin [dict keys $occupied] {
  lassign [split $bin ,] column row
  set x [expr {[$core xMin] + $column * $step + $step / 2}]
  set y [expr {[$core yMin] + $row * $step + $step / 2}]
  set free 1
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend samples $x $y
  }
}
set nearest {}
foreach {x y} $samples {
  set distance 1e18
  foreach point $points {
    set distance [expr {min($distance, abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y))}]
  }
  lappend nearest $distance
}
while {1} {
  set farthest 0
  set index 0
  set at 0
  foreach distance $nearest {
    if {$distance > $farthest} {
      set farthest $distance
      set at $index
    }
    incr index
  }
  if {$farthest <= $spare_reach} {
    break
  }
  set x [lindex $samples [expr {2 * $at}]]
  set y [lindex $samples [expr {2 * $at + 1}]]
  lappend points [list scatter $x $y core_clk]
  set updated {}
  foreach {sample_x sample_y} $samples distance $nearest {
    lappend updated [expr {min($distance, abs($sample_x - $x) + abs($sample_y - $y))}]
  }
  set nearest $updated
}
puts [format "Spares: %d groups, %d at the places of the halted-series change, every place of the logic\
  within %.1f um of one" [llength $points] $anchored [expr {double($farthest) / $dbu}]]

# Make the groups. Gates and tie cells are held from the start, and flops stay
# free until the clock tree is built, since a held flop stops the tree builder.
set listing [open $::env(RESULTS_DIR)/spares.txt w]
set row_width [expr {6 * $dbu}]
set row_height [[$db findMaster TIEHIx1_ASAP7_75t_L] getHeight]
set count 0
set flops {}
set index 0
foreach point $points {
  lassign $point label x y clock
  set group [format g%02d $index]
  set region "central band"
  foreach column [lane_columns] {
    lassign $column lane band west x0 x1 y0 y1
    if {$x >= $west && $x < $x1 && $y >= $y0 - $macro_clearance && $y < $y1 + $macro_clearance} {
      set region "lane $lane column"
    }
  }
  incr index

  # Tie cells and their nets
  set ties {}
  foreach {polarity master_name} {high TIEHIx1_ASAP7_75t_L low TIELOx1_ASAP7_75t_L} {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_tie_$polarity]
    set net [odb::dbNet_create $block spare_${group}_tie_${polarity}_net]
    [$tie findITerm [expr {$polarity eq "high" ? "H" : "L"}]] connect $net
    dict set ties $polarity $net
  }

  # Spare cells, each input on a tie net and each output open
  set cells [list [$block findInst spare_${group}_tie_high] [$block findInst spare_${group}_tie_low]]
  foreach {short number} $group_cells {
    set master [$db findMaster ${short}_ASAP7_75t_L]
    set polarity low
    foreach pattern $tied_high {
      if {[string match $pattern $short]} {
        set polarity high
      }
    }
    for {set copy 0} {$copy < $number} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${group}_[string tolower $short]_$copy]
      foreach iterm [$inst getITerms] {
        if {[is_clock_pin $iterm]} {
          $iterm connect [dict get $clock_ports $clock]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $polarity]
        }
      }
      lappend cells $inst
    }
  }

  foreach net [dict values $ties] {
    $net setDoNotTouch 1
  }

  # Lay the group out in short rows around its point for legalization
  set width 0
  foreach inst $cells {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set rows [expr {int(ceil(double($width) / $row_width))}]
  set cursor_x [expr {$x - $row_width / 2}]
  set cursor_y [expr {$y - $rows * $row_height / 2}]
  foreach inst $cells {
    set master [$inst getMaster]
    if {$cursor_x + [$master getWidth] > $x + $row_width / 2} {
      set cursor_x [expr {$x - $row_width / 2}]
      incr cursor_y $row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    if {![is_register $inst]} {
      $inst setDoNotTouch 1
    }
    incr cursor_x [$master getWidth]
    puts $listing [list [$inst getName] [$master getName] $group $label \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
      [expr {[is_register $inst] ? $clock : ""}] $region]
    if {[is_register $inst]} {
      dict incr flops $clock
    }
    incr count
  }
}
close $listing
read_spare_listing $::env(RESULTS_DIR)/spares.txt
puts "Spares: $count cells in [llength $points] groups, listed in spares.txt, flops on\
  [join [lmap {clock number} $flops {list $clock $number}] {, }]"

# Stop if a clock domain has no spare flop, since a change in it could add no register
foreach clock [dict keys $clock_ports] {
  if {![dict exists $flops $clock]} {
    utl::error FLW 982 "Spares: no spare flop on $clock"
  }
}
check_spares placement
