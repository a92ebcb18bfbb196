source $::env(SALTPAN_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(HTREE_DELAY_BUFFER)]

# Clock nets that are not leaves are estimated on the H-tree's layers.
set_wire_rc -clock -layer M6

# Buffer named name on the row site nearest to x y (um), input on net from,
# output on a new net of the same name. It is FIRM, so legalization moves
# the cells around it and never the buffer. The spare cells are FIRM from
# placement on, so a site that a fixed cell takes is passed over for the
# nearest free one in the same row.
set ::saltpan_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::saltpan_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc tree_buffer {name master x y from} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set want_x [expr {round($x * $dbu)}]
  set want_y [expr {round($y * $dbu)}]
  set width [$master getWidth]
  set best ""
  set best_distance 0
  set nearest_distance -1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} {
      continue
    }
    set step [$row getSpacing]
    set row_x [expr {min(max($want_x, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $step) * $step}]
    set distance [expr {abs($row_x - $want_x) + abs([$box yMin] - $want_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest_distance $distance
    }
    set taken {}
    if {[dict exists $::saltpan_taken [$box yMin]]} {
      set taken [dict get $::saltpan_taken [$box yMin]]
    }
    set candidates [list $row_x]
    foreach span $taken {
      lappend candidates [expr {[lindex $span 0] - $width}] [lindex $span 1]
    }
    foreach candidate $candidates {
      foreach site [list [expr {[$box xMin] + (($candidate - [$box xMin]) / $step) * $step}] \
                         [expr {[$box xMin] + (($candidate - [$box xMin] + $step - 1) / $step) * $step}]] {
        if {$site < [$box xMin] || $site + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$site < [lindex $span 1] && [lindex $span 0] < $site + $width} {
            set free 0
          }
        }
        set distance [expr {abs($site - $want_x) + abs([$box yMin] - $want_y)}]
        if {$free && ($best eq "" || $distance < $best_distance)} {
          set best [list $site [$box yMin] [$row getOrient]]
          set best_distance $distance
        }
      }
    }
  }
  lassign $best site_x site_y orientation
  if {$best_distance > $nearest_distance} {
    utl::info FLW 948 [format "%s placed %.2f um farther from its point, past a fixed cell" $name \
      [expr {double($best_distance - $nearest_distance) / $dbu}]]
  }
  dict lappend ::saltpan_taken $site_y [list $site_x [expr {$site_x + $width}]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orientation
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $from
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# SRAM CLOCK PINS
# Each SRAM clock pin leaves the clock net while the trees are built, with the
# ungated registers of that net, so that cts_post.tcl can hang it on the leaf
# of the nearest one. The tree builder would otherwise give the SRAMs a macro
# tree of their own.
set root [[$block findBTerm clk] getNet]
set ::saltpan_sram_clocks {}
foreach pin [$root getITerms] {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "ltj_engine"} {
    lappend ::saltpan_sram_clocks $pin
  }
}
foreach pin $::saltpan_sram_clocks {
  $pin disconnect
}

# CLOCK GATE COPIES
# The tree behind a gate is balanced to its farthest register, so a gate
# whose registers spread over more than HTREE_GATE_SPAN um made its whole
# group late (the merger's landing entries in top 9, up to 135 um tall), and
# so did the deeper tree of a gate with more than HTREE_GATE_SINKS registers
# (the staging buffer's 256). Such a gate gets a copy for each further
# cluster of its registers, placed at the cluster's centre, with the same
# enables. The divider gate is left
# alone, since ctrl_clk is defined on its output.
set span [expr {$::env(HTREE_GATE_SPAN) * $dbu}]
proc ::saltpan_clusters {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx <= $span && $dy <= $span && [llength $sinks] <= $::env(HTREE_GATE_SINKS)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {[llength $sorted] / 2}]
  set widest 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_index $index
    }
  }
  # split at the widest gap when one stands out, else at the middle
  if {$widest > $span / 4} {
    set cut $widest_index
  }
  return [concat [::saltpan_clusters [lrange $sorted 0 [expr {$cut - 1}]] $span] \
    [::saltpan_clusters [lrange $sorted $cut end] $span]]
}

set copies 0
foreach pin [$root getITerms] {
  set gate [$pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [string match *clkgen* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      lappend sinks [list $x $y $sink]
    }
  }
  set clusters [::saltpan_clusters $sinks $span]
  if {[llength $clusters] < 2} {
    continue
  }
  set clusters [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $clusters]
  foreach cluster [lrange $clusters 1 end] {
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] htree_gate_copy_$copies]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block htree_gate_copy_$copies]
    [$copy findITerm GCLK] connect $net
    set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / double([llength $cluster])}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster])}]
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    foreach sink $cluster {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    utl::info FLW 949 [format "%s: copy htree_gate_copy_%d for %d of its registers at %.1f %.1f um" \
      [$gate getName] $copies [llength $cluster] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

# SINKS
# The partitions' clk pins become the four taps. Clock gates, the divider
# gate among them, go to the end of the fifth branch, and every other sink
# (ungated flops and lockup latches) to a branch behind it.
set taps [dict create]
set gates {}
set registers {}
foreach pin [$root getITerms] {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "ltj_engine"} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    dict set taps $number $pin
  } elseif {[string match ICG* $master]} {
    lappend gates $pin
  } elseif {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
    lappend registers $pin
  }
}
if {[dict size $taps] != 4} {
  utl::error FLW 950 "expected the clk pins of four partitions on the clock net, found [dict size $taps]"
}
foreach pin [concat [dict values $taps] $gates $registers] {
  $pin disconnect
}
set ::saltpan_ungated [lmap pin $registers {[$pin getInst] getName}]

# TRUNK
# The port drives only the root buffer beside it. The trunk runs up the
# centre line on M7 to the crossing, with one buffer halfway.
set crossing [expr {($channel_bottom + $channel_top) / 2}]
set width [expr {[$tree_master getWidth] / double($dbu)}]
set net [tree_buffer htree_root $tree_master [expr {$centre_x - $width / 2}] $core_bottom $root]
set net [tree_buffer htree_trunk $tree_master [expr {$centre_x - $width / 2}] [expr {($core_bottom + $crossing) / 2}] $net]
set crossing_net [tree_buffer htree_crossing $tree_master [expr {$centre_x - $width / 2}] $crossing $net]

# CROSSBAR, BARS, STUBS AND PIN BUFFERS
# The crossbar on M6 reaches the bar heads 12 um either side of the centre
# line. Each bar head drives its bar on M7 north and south to the height of
# the partitions' clk pins, which sit at their mid-height. The tap buffer at
# the bar end drives the stub on M6 to a buffer beside the partition's clk
# pin. The stub then drives no register, so the router's clock layer range
# (M6 and M7) holds it: a net that reaches a partition's clk pin counts as a
# register's. The bars pass 2 um outside the keep-out, and every buffer of
# the east side mirrors one of the west side.
set bar_offset 12.0
foreach {side sign} {west -1 east 1} {
  set bar_x [expr {$centre_x + $sign * $bar_offset}]
  set cell_x [expr {$sign < 0 ? $bar_x - $width : $bar_x}]
  set bar_net [tree_buffer htree_${side} $tree_master $cell_x $crossing $crossing_net]
  foreach half {north south} {
    set number [dict get {west,north 0 east,north 1 east,south 2 west,south 3} $side,$half]
    set tap [dict get $taps $number]
    lassign [$tap getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set tap_net [tree_buffer htree_tap$number $tree_master $cell_x $pin_y $bar_net]
    # 1.5 um from the partition edge: past the macro halo of the rows, with
    # room for the detailed placer's padding at the row end
    set buffer_x [expr {$sign < 0 ? $pin_x + 1.5 : $pin_x - 1.5 - $width}]
    set pin_net [tree_buffer htree_pin$number $tree_master $buffer_x $pin_y $tap_net]
    $tap connect $pin_net
  }
}

# FIFTH BRANCH
# The top's own leaves must land where the partitions' leaves do: tap
# arrival plus the partition's insertion delay, which its view gives as the
# clock tree path of its clk pin. The branch leaves the crossing through its
# own buffer in the centre column, and at its end it splits. One buffer
# feeds every clock gate but the divider's. The ungated registers
# hang from chains of their own, which stand in for a gate and the tree
# below it. cts_post.tcl balances the gates and the chains on the built
# trees.
set below [expr {$crossing - 2 * $row_height}]
set net $crossing_net
for {set stage 1} {$stage <= $::env(HTREE_FIFTH_STAGES)} {incr stage} {
  set net [tree_buffer htree_fifth_$stage $tree_master [expr {$centre_x + 2.0}] $below $net]
}
set fifth_end $net
set gate_net [tree_buffer htree_gates_1 $delay_master [expr {$centre_x + 2.0}] [expr {$below - $row_height}] $fifth_end]
foreach pin $gates {
  if {[string match *clkgen* [[$pin getInst] getName]]} {
    # The divider gate has a buffer of its own beside it on the fifth
    # branch's end. Behind the tree of the other gates its registers came
    # 60 ps after every other group.
    lassign [[$pin getInst] getLocation] gate_x gate_y
    $pin connect [tree_buffer htree_divider $tree_master [expr {$gate_x / double($dbu)}] \
      [expr {$gate_y / double($dbu)}] $fifth_end]
  } else {
    $pin connect $gate_net
  }
}

# The ungated registers reach from the die's south edge to its north edge,
# and one tree for all of them put the merger's registers at the north edge
# 60 ps after the rest. Each half of the die has a chain of its own, which
# starts beside the centre of its registers.
set ::saltpan_ungated_groups [dict create]
set register_nets {}
foreach {half low high} [list south -1e12 $crossing north $crossing 1e12] {
  set members {}
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] x y
    if {$y / double($dbu) >= $low && $y / double($dbu) < $high} {
      lappend members [list $x $y $pin]
    }
  }
  if {![llength $members]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]) / $dbu}]
  set net $fifth_end
  for {set stage 1} {$stage <= $::env(HTREE_UNGATED_STAGES)} {incr stage} {
    set net [tree_buffer htree_ungated_${half}_$stage $delay_master $x $y $net]
  }
  foreach member $members {
    [lindex $member 2] connect $net
  }
  lappend register_nets $net
  dict set ::saltpan_ungated_groups htree_ungated_${half}_1 [lmap member $members {[[lindex $member 2] getInst] getName}]
}

# TREES BELOW THE FIFTH BRANCH
# Listed nets get a tree and nothing else does, so the H-tree is kept as
# built. Each gate's output is listed, or its registers would get none.
set tree_nets [list [$gate_net getName] {*}[lmap net $register_nets {$net getName}]]
foreach pin $gates {
  lappend tree_nets [[[[$pin getInst] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -repair_clock_nets]
utl::info FLW 952 [format "H-tree: %d gates (%d copies) and %d registers on the fifth branch, %d SRAM clock pins held back" \
  [llength $gates] $copies [llength $registers] [llength $::saltpan_sram_clocks]]

source $::env(SALTPAN_FLOW_DIR)/legalize.tcl
