# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Rebuild one flop on its scan twin, keeping name, place and nets
proc swap_to_scan {inst scan_master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
}

# Swap each plain flop for the scan flop of the same drive
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^DFFHQN(x[0-9]+_)} $name {SDFH\1} scan_name]} {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      lappend refused "[$inst getName] ($name)"
      continue
    }
    swap_to_scan $inst $scan_master
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}
puts "Scan: $swapped flops swapped to SDFH"

# Open every clock gate in shift. Gates that synthesis inferred come with
# their test enable tied low, which would stop the chains behind them.
set scan_enable [[$block findBTerm scan_en] getNet]
set retied 0
set loose {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable connect $scan_enable
  incr retied
  if {$net ne "NULL"} {
    dict set loose $net 1
  }
}

# Drop ties left without loads
foreach net [dict keys $loose] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "Scan: $retied clock gates moved onto scan_en"

# Stop on any storage cell that has no scan twin
if {[llength $refused] > 0} {
  foreach entry [lrange $refused 0 19] {
    puts "Scan: no scan twin for $entry"
  }
  utl::error FLW 901 "[llength $refused] storage cells cannot join a scan chain"
}
