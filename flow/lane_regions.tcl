# Lane regions

source [file join [file dirname [info script]] odb_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
interp recursionlimit {} 100000

# Hold each lane's cells in its column during global placement. The crossbar
# input FIFOs belong to the crossbar, so they stay in the central band.
set members [lane_cells]
foreach column [lane_columns] {
  lassign $column lane band west memory_west memory_east bottom top
  set x0 [expr {$west == [[$block getCoreArea] xMin] ? $west : $west + $halo}]
  set x1 [expr {$memory_west - $halo}]
  set region [odb::dbRegion_create $block lane${lane}_column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $bottom $x1 $top
  set group [odb::dbGroup_create $region lane${lane}_cells]
  set area 0.0
  set count 0
  dict for {inst owner} $members {
    if {$owner != $lane} {
      continue
    }
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr count
  }
  set region_area [expr {double($x1 - $x0) * ($top - $bottom) / ($dbu * $dbu)}]
  puts [format "Regions: lane %d column %.1f to %.1f um, %d cells of %.0f um2 in %.0f um2 (%.0f%%)" \
    $lane [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $count $area $region_area \
    [expr {100.0 * $area / $region_area}]]
}
