# Free sites for the ECO

# Count the sites that filler and decap cells hold, which the ECO can take,
# in a square window around each anchor of the change. Anchors are given as
# {label point} in ::eco_anchors, and the figures go to the report named by
# the caller.

proc measure_free_sites {anchors window report_path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($window * $dbu / 2)}]

  # Window boxes, each with its rows' site spans
  set boxes {}
  foreach anchor $anchors {
    lassign $anchor label point
    lassign $point x y
    lappend boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  set spans {}
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set box [$row getBBox]
    set index 0
    foreach window_box $boxes {
      lassign $window_box x0 y0 x1 y1
      if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
        set first [expr {max(0, ($x0 - [$box xMin] + $site_width - 1) / $site_width)}]
        set last [expr {min([$row getSiteCount], ($x1 - [$box xMin]) / $site_width)}]
        if {$last > $first} {
          dict lappend spans $index [list [$box xMin] [$box yMin] $site_width $first $last]
        }
      }
      incr index
    }
  }

  # Sites held by cells other than fillers and decaps, per window and row
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set index 0
    foreach window_box $boxes {
      lassign $window_box x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict lappend held $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      incr index
    }
  }

  set report [open $report_path w]
  puts $report [format "%-34s %10s %8s %8s %6s %7s" anchor "x, y (um)" sites free share widest]
  set index 0
  set results {}
  foreach anchor $anchors {
    lassign $anchor label point
    set total 0
    set free 0
    set widest 0
    set cells [expr {[dict exists $held $index] ? [dict get $held $index] : {}}]
    set rows [expr {[dict exists $spans $index] ? [dict get $spans $index] : {}}]
    foreach span $rows {
      lassign $span row_x row_y site_width first last
      set taken [lrepeat [expr {$last - $first}] 0]
      foreach cell $cells {
        lassign $cell cx0 cy0 cx1 cy1
        if {$cy0 > $row_y || $cy1 <= $row_y} {
          continue
        }
        set from [expr {max($first, ($cx0 - $row_x) / $site_width)}]
        set to [expr {min($last, ($cx1 - $row_x + $site_width - 1) / $site_width)}]
        for {set site $from} {$site < $to} {incr site} {
          lset taken [expr {$site - $first}] 1
        }
      }
      set run 0
      foreach site $taken {
        incr total
        if {$site} {
          set run 0
        } else {
          incr free
          incr run
          set widest [expr {max($widest, $run)}]
        }
      }
    }
    set share [expr {$total > 0 ? 100.0 * $free / $total : 0.0}]
    lassign $point x y
    set line [format "%-34s %4.0f, %4.0f %8d %8d %5.1f%% %7d" $label \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $total $free $share $widest]
    puts $report $line
    puts "ECO sites: $line"
    lappend results [list $label $total $free $widest]
    incr index
  }
  puts $report "Window: $window um square around each anchor. Free sites are those under filler and decap cells."
  close $report
  return $results
}
