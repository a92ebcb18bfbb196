# SPARE CELLS
# Clusters of spare gates on a regular grid of SPARE_PITCH um over the
# standard-cell area, or over spare_region {x1 y1 x2 y2} in um when the
# calling hook sets it, and outside the rectangles of spare_keepout. They go
# in after stitching, so that no chain holds them, and every input is tied
# to the cluster's own TIELO with every output open, so that no clock or
# path reaches them until an ECO uses them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set half [expr {$pitch / 2}]

# Two rows a cluster: kind and master, west to east. The masters are the
# most used of each kind and flavour in the released netlists of both
# levels, the flop that of every scan register.
set cluster_rows {
  {flop SDFHx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
   nand2 NAND2x1_ASAP7_75t_R}
  {nor2 NOR2x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x2_ASAP7_75t_R buf BUFx2_ASAP7_75t_L
   hold HB4xp67_ASAP7_75t_R}
}
set row_widths {}
foreach cells $cluster_rows {
  set width 0
  foreach {kind name} $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: master $name is not loaded"
    }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# REGION
if {[info exists spare_region]} {
  lassign [lmap value $spare_region {expr {round($value * $dbu)}}] region_x1 region_y1 region_x2 region_y2
} else {
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] region_x1 region_y1 region_x2 region_y2
}

# FREE ROW SPANS
# Row segments inside the region less every fixed cell (macros, taps),
# every placement blockage and the caller's rectangles. Rows are already cut
# at the macro halos and the keep-out. Spans are {left right origin step
# orientation}.
set obstacles {}
if {[info exists spare_keepout]} {
  foreach box $spare_keepout {
    lappend obstacles [lmap value $box {expr {round($value * $dbu)}}]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spans [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [$box yMin]
  set row_height [$box dy]
  if {$bottom < $region_y1 || [$box yMax] > $region_y2} {
    continue
  }
  set left [expr {max([$box xMin], $region_x1)}]
  set right [expr {min([$box xMax], $region_x2)}]
  set cuts {}
  foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$y1 < [$box yMax] && $y2 > $bottom && $x1 < $right && $x2 > $left} {
      lappend cuts [list $x1 $x2]
    }
  }
  lassign [$row getOrigin] origin
  set step [$row getSpacing]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x1 x2
    if {$x1 > $left} {
      dict lappend spans $bottom [list $left [expr {min($x1, $right)}] $origin $step [$row getOrient]]
    }
    set left [expr {max($left, $x2)}]
  }
  if {$right > $left} {
    dict lappend spans $bottom [list $left $right $origin $step [$row getOrient]]
  }
}
if {![dict size $spans]} {
  error "spares: no free row in the region"
}

# Takes x1 to x2 out of the spans of the row at bottom
proc ::spare_take {spans_name bottom x1 x2} {
  upvar $spans_name spans
  set kept {}
  foreach span [dict get $spans $bottom] {
    lassign $span left right origin step orientation
    if {$x2 <= $left || $x1 >= $right} {
      lappend kept $span
      continue
    }
    if {$x1 > $left} {
      lappend kept [list $left $x1 $origin $step $orientation]
    }
    if {$x2 < $right} {
      lappend kept [list $x2 $right $origin $step $orientation]
    }
  }
  dict set spans $bottom $kept
}

# GRID
# As many points as cover the region at the pitch, centred, so that no row
# site lies more than half a pitch from a grid line.
set region_width [expr {$region_x2 - $region_x1}]
set region_height [expr {$region_y2 - $region_y1}]
set columns [expr {int(ceil(double($region_width) / $pitch))}]
set rows [expr {int(ceil(double($region_height) / $pitch))}]
set first_x [expr {$region_x1 + ($region_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {$region_y1 + ($region_height - ($rows - 1) * $pitch) / 2}]

# CLUSTERS
# A cluster takes two adjacent rows, its cells abutted from a common west
# edge. It goes to the nearest place by x and y distance where both rows
# are free for its width, at most half a pitch from its grid point in
# either direction. A point without such a place gets no cluster.
set clusters {}
set dropped {}
set cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {$first_x + $column * $pitch}]
    set grid_y [expr {$first_y + $row * $pitch}]
    set best {}
    set best_distance -1
    dict for {bottom lower_spans} $spans {
      set top [expr {$bottom + $row_height}]
      set dy [expr {abs($top - $grid_y)}]
      if {$dy > $half || ![dict exists $spans $top]} {
        continue
      }
      foreach lower $lower_spans {
        lassign $lower lower_left lower_right origin step
        foreach upper [dict get $spans $top] {
          lassign $upper upper_left upper_right upper_origin
          if {($upper_origin - $origin) % $step} {
            continue
          }
          set low [expr {max($lower_left, $upper_left)}]
          set high [expr {min($lower_right - [lindex $row_widths 0], $upper_right - [lindex $row_widths 1])}]
          set x [expr {min(max($grid_x - $cluster_width / 2, $low), $high)}]
          set x [expr {$origin + (($x - $origin + $step - 1) / $step) * $step}]
          if {$x > $high} {
            continue
          }
          set dx [expr {abs($x + $cluster_width / 2 - $grid_x)}]
          if {$dx <= $half && ($best_distance < 0 || $dx + $dy < $best_distance)} {
            set best [list $x $bottom]
            set best_distance [expr {$dx + $dy}]
          }
        }
      }
    }
    set prefix [format "spare_x%02d_y%02d" $column $row]
    if {![llength $best]} {
      lappend dropped $prefix
      continue
    }

    lassign $best x bottom
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    set created {}
    foreach cell_row $cluster_rows row_bottom [list $bottom [expr {$bottom + $row_height}]] {
      set cell_x $x
      set orientation [lindex [dict get $spans $row_bottom] 0 4]
      foreach span [dict get $spans $row_bottom] {
        if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
          set orientation [lindex $span 4]
        }
      }
      foreach {kind name} $cell_row {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orientation
        $inst setLocation $cell_x $row_bottom
        $inst setPlacementStatus PLACED
        lappend created $inst
        incr cell_x [$master getWidth]
      }
      ::spare_take spans $row_bottom $x $cell_x
    }

    # Tie, in this cluster's own net
    foreach inst $created {
      foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          continue
        }
        if {[string match *_tie [$inst getName]] && [$pin isOutputSignal]} {
          $pin connect $tie_net
        } elseif {[$pin isInputSignal]} {
          $pin connect $tie_net
        }
      }
    }
    incr cells [llength $created]
    lappend clusters [list $prefix [expr {$x + $cluster_width / 2}] [expr {$bottom + $row_height}] \
      [expr {abs($x + $cluster_width / 2 - $grid_x)}] [expr {abs($bottom + $row_height - $grid_y)}]]
  }
}

# SUPPLIES AND DONT_TOUCH
# In this order, since no pin of a dont_touch cell or net may be connected
# afterwards. A flop with dont_touch stops the clock tree builder
# (ODB-0370), so the flops alone stay free.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# FIGURES
# Largest distance from a free row site in the region to the nearest
# cluster centre, sampled every 1 um along every fourth row.
set farthest 0
set sample_step [expr {$dbu}]
set row_index 0
foreach bottom [lsort -integer [dict keys $spans]] {
  if {[incr row_index] % 4} {
    continue
  }
  set y [expr {$bottom + $row_height / 2}]
  foreach span [dict get $spans $bottom] {
    lassign $span left right
    for {set x $left} {$x < $right} {incr x $sample_step} {
      set nearest -1
      foreach cluster $clusters {
        set distance [expr {abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2])}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
}
set moved [lmap cluster $clusters {expr {max([lindex $cluster 3], [lindex $cluster 4])}}]
set standard_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr standard_cells
  }
}
puts [format "spares: %d clusters of %d cells on a %.0f um grid of %d x %d points, %d points dropped%s" \
  [llength $clusters] $cells [expr {double($pitch) / $dbu}] $columns $rows [llength $dropped] \
  [expr {[llength $dropped] ? " ([join $dropped { }])" : ""}]]
puts [format "spares: %d of %d standard cells are spares (%.2f%%), largest move from a grid point %.2f um, farthest row site %.2f um from a cluster" \
  $cells $standard_cells [expr {100.0 * $cells / $standard_cells}] \
  [expr {[llength $moved] ? [tcl::mathfunc::max {*}$moved] / double($dbu) : 0}] [expr {double($farthest) / $dbu}]]
