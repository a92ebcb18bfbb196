source $::env(SALTPAN_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# METAL-REVISION TIE PAIRS
# One pair to a row, TIEHI west and TIELO east, in eight rows at the south
# end of the centre column among the control registers, west of the clock
# trunk. The ties are FIRM from here on, so that placement and repair work
# around them and a metal-only change finds both cells of a pair where they
# were released.
set pair_x [expr {$centre_x - 6.0}]
set first_row 2

set ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_metal_revision[./]u_tie_(high|low)_([0-7])$} [$inst getName] -> kind bit]} {
    dict set ties $bit $kind $inst
  }
}
foreach bit {0 1 2 3 4 5 6 7} {
  if {![dict exists $ties $bit high] || ![dict exists $ties $bit low]} {
    utl::error FLW 917 "metal-revision tie pair $bit is incomplete"
  }
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    lappend placed [$inst getBBox]
  }
}

foreach bit {0 1 2 3 4 5 6 7} {
  set high [dict get $ties $bit high]
  set low [dict get $ties $bit low]
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set want_x [expr {round($pair_x * $dbu)}]
  set want_y [expr {round(($core_bottom + ($first_row + $bit) * $row_height) * $dbu)}]

  # First free row position at or east of the wanted one, within 4 um
  set spot {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $want_y || $want_x < [$box xMin] || $want_x >= [$box xMax]} {
      continue
    }
    set step [$row getSpacing]
    set x [expr {[$box xMin] + (($want_x - [$box xMin]) / $step) * $step}]
    while {$spot eq "" && $x + $width <= [$box xMax] && $x - $want_x <= 4 * $dbu} {
      set free 1
      foreach other $placed {
        if {[$other xMin] < $x + $width && [$other xMax] > $x && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        set spot [list $x [$box yMin] [$row getOrient]]
      }
      incr x $step
    }
  }
  if {$spot eq ""} {
    utl::error FLW 918 [format "no free row position for metal-revision pair %d near %.3f %.3f um" \
      $bit $pair_x [expr {$want_y / double($dbu)}]]
  }

  lassign $spot x y orientation
  foreach inst [list $high $low] {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed [$inst getBBox]
    incr x [[$inst getMaster] getWidth]
  }
}
set first [[dict get $ties 0 high] getBBox]
utl::info FLW 919 [format "8 metal-revision tie pairs placed, pair 0 at %.3f %.3f um" \
  [expr {[$first xMin] / double($dbu)}] [expr {[$first yMin] / double($dbu)}]]
