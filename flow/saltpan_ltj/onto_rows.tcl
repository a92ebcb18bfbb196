# CELLS OFF THE ROWS
# Repair puts buffers on the Steiner route of a long net, which may cross a
# partition, an SRAM or the keep-out. There is no row there, and in the middle
# of a partition the nearest site lies beyond the legalizer's search window
# (DPL-0036). Every movable cell that does not sit inside a row is therefore
# moved to the nearest row position first, and detailed placement then
# legalizes it there. Source this before every detailed_placement. Spare
# cells are left where they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_bottoms [lsort -integer [dict keys $spans]]
set first_bottom [lindex $row_bottoms 0]
set row_height [expr {[lindex $row_bottoms 1] - $first_bottom}]

set moved 0
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  set centre_y [expr {($y + [$box yMax]) / 2}]
  set bottom [expr {$first_bottom + (($centre_y - $first_bottom) / $row_height) * $row_height}]
  set inside 0
  if {[dict exists $spans $bottom]} {
    foreach span [dict get $spans $bottom] {
      lassign $span left right
      if {$x >= $left && $x + $width <= $right} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    continue
  }

  set best {}
  set best_distance -1
  dict for {row_y row_spans} $spans {
    foreach span $row_spans {
      lassign $span left right
      if {$right - $left < $width} {
        continue
      }
      set row_x [expr {min(max($x, $left), $right - $width)}]
      set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $row_x $row_y]
        set best_distance $distance
      }
    }
  }
  $inst setLocation {*}$best
  incr moved
  set farthest [expr {max($farthest, $best_distance)}]
  if {$best_distance > 10 * $dbu} {
    utl::info FLW 970 [format "%s moved %.2f um onto a row" [$inst getName] [expr {double($best_distance) / $dbu}]]
  }
}
utl::info FLW 971 [format "%d cells moved onto rows, farthest %.2f um" $moved [expr {double($farthest) / $dbu}]]
