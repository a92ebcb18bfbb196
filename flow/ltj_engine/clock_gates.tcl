# CLOCK GATE PILES
# The tree builder moves every clock gate to the centre of its registers and
# puts the root buffer of the gated tree beside it. The scheduler's 32 gates
# drive bit-interleaved registers with one common centre, so they and their
# root buffers were packed into 7 x 11 um, where the detailed route stalled.
# Gates nearer each other than ENGINE_GATE_PITCH are spread on a grid of that
# pitch around their common centre, each with its root buffer on the row
# above, and legalized before timing repair.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pitch [expr {round($::env(ENGINE_GATE_PITCH) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Gates and root buffers
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach pin [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [$pin getInst]
    }
  }
  set root {}
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] getName] in $::env(CTS_BUF_LIST)} {
    set root [lindex $loads 0]
  }
  set box [$inst getBBox]
  lappend gates [list $inst $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $gates]} {
  error "clock gates: no clock gate found"
}

# Piles of gates linked by distances under the pitch
proc pile_of {index} {
  upvar pile pile
  while {$pile($index) != $index} {
    set index $pile($index)
  }
  return $index
}
set count [llength $gates]
for {set i 0} {$i < $count} {incr i} {
  set pile($i) $i
}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $gates $i] - - x_i y_i
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $gates $j] - - x_j y_j
    if {abs($x_i - $x_j) < $pitch && abs($y_i - $y_j) < $pitch} {
      set pile([pile_of $i]) [pile_of $j]
    }
  }
}
set piles [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict lappend piles [pile_of $i] [lindex $gates $i]
}

# Each pile onto the grid slots nearest its centre, in the gates' own order
set spread 0
set largest 0
set farthest 0
dict for {key pile_gates} $piles {
  set size [llength $pile_gates]
  set largest [expr {max($largest, $size)}]
  if {$size < 2} {
    continue
  }
  set centre_x 0.0
  set centre_y 0.0
  foreach gate $pile_gates {
    set centre_x [expr {$centre_x + [lindex $gate 2] / double($size)}]
    set centre_y [expr {$centre_y + [lindex $gate 3] / double($size)}]
  }
  set side [expr {int(ceil(sqrt($size)))}]
  set slots {}
  for {set row 0} {$row < $side} {incr row} {
    for {set column 0} {$column < $side} {incr column} {
      set x [expr {round($centre_x + ($column - ($side - 1) / 2.0) * $pitch)}]
      set y [expr {round($centre_y + ($row - ($side - 1) / 2.0) * $pitch)}]
      lappend slots [list $x $y [expr {hypot($x - $centre_x, $y - $centre_y)}]]
    }
  }
  set slots [lrange [lsort -real -index 2 $slots] 0 [expr {$size - 1}]]
  set slots [lsort -integer -index 0 [lsort -integer -index 1 $slots]]
  set pile_gates [lsort -integer -index 2 [lsort -integer -index 3 $pile_gates]]
  foreach gate $pile_gates slot $slots {
    lassign $gate inst root x y
    lassign $slot slot_x slot_y
    set farthest [expr {max($farthest, abs($slot_x - $x) + abs($slot_y - $y))}]
    $inst setLocation [expr {$slot_x - [[$inst getMaster] getWidth] / 2}] [expr {$slot_y - $row_height / 2}]
    if {$root ne ""} {
      $root setLocation [expr {$slot_x - [[$root getMaster] getWidth] / 2}] [expr {$slot_y + $row_height / 2}]
    }
    incr spread
  }
}
detailed_placement
puts [format "clock gates: %d gates, largest pile %d, %d spread on a %.2f um grid, moved up to %.1f um" \
  $count $largest $spread [expr {$pitch / $dbu}] [expr {$farthest / $dbu}]]
