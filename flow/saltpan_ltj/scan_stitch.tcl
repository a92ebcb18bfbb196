set block [ord::get_db_block]
set db [ord::get_db]

# The net that carries a port's signal inside the block: behind the port
# buffer when the flow has put one there.
proc inner_net {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${port_name}_net]
    $port connect $net
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1} {
    set buffer [[lindex $pins 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc output_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Remove a net that nothing reads any more, with the tie cell on it.
proc drop_if_unused {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1} {
    set driver [[lindex $pins 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      set pins {}
    }
  }
  if {![llength $pins]} {
    odb::dbNet_destroy $net
  }
}

proc reconnect {pin net} {
  set old [$pin getNet]
  if {$old eq $net} {
    return
  }
  $pin disconnect
  $pin connect $net
  drop_if_unused $old
}

# The net that an output drives, created when the output is open.
proc driven_net {pin name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $pin connect $net
  }
  return $net
}

# The clock a register's clock pin comes from, through clock gates and
# buffers: the port clk or the divider gate.
proc clock_root {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] && [string match *clkgen* [$driver getName]]} {
      return ctrl_clk
    }
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Registers in serpentine order: bands 10 um high, alternately left to right
# and right to left, so that each link is short.
proc serpentine {instances} {
  set band_height [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The clock gate whose output clocks a register's clock pin, through
# buffers, or "ungated"
proc clock_gate {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ungated
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return ungated
    }
    set net [[$driver findITerm A] getNet]
  }
  return ungated
}

# Registers gate group by gate group: the groups in serpentine order of their
# centres, each group's registers in serpentine order. Registers behind one
# gate share a branch of the clock tree, so that a link inside a group sees
# little skew and needs few hold buffers in shift; links between groups,
# where the trees can be tens of picoseconds apart, are then few.
proc by_gate {instances} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band_height [expr {10 * $dbu}]
  set groups [dict create]
  foreach inst $instances {
    dict lappend groups [clock_gate [$inst findITerm CLK]] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $gate]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $entry 2]]]
  }
  utl::info FLW 933 "scan: [llength $instances] registers in [dict size $groups] clock gate groups"
  return $ordered
}

# ENGINES
set engines [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltj_engine"} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    dict set engines $number $inst
  }
}

# A spare is unconnected while every signal pin is open or on a net of the
# prefix, which is its cluster's tie net. Spares go in after stitching, and
# one found here unconnected stays off the chains.
proc unconnected_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND} && ![string match spare_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# TOP SEGMENTS
# The top's own scan flops, by the clock they are on. A core segment comes
# first in each chain, behind the engine's chains, and a control segment last.
set core_flops {}
set control_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [unconnected_spare $inst]} {
    continue
  }
  switch [clock_root [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    ctrl_clk { lappend control_flops $inst }
    default { utl::error FLW 931 "scan flop [$inst getName] has no clock from clk or the divider" }
  }
}
set chains 8
set core_flops [by_gate $core_flops]
set control_flops [serpentine $control_flops]
set core_share [expr {([llength $core_flops] + $chains - 1) / $chains}]
set control_share [expr {([llength $control_flops] + $chains - 1) / $chains}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Segments are handed out south to north, to the chains of the southern
# engines first, so that each chain's link from its engine stays short.
set by_height {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [[dict get $engines [expr {$chain / 2}]] getLocation] x y
  lappend by_height [list $y $x $chain]
}
set segment_of [dict create]
set segment 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $by_height]] {
  dict set segment_of [lindex $entry 2] $segment
  incr segment
}

# CHAINS
# Top chain c runs through chains 2 (c mod 2) and 2 (c mod 2) + 1 of engine
# c / 2, then through its core and control segments.
for {set chain 0} {$chain < $chains} {incr chain} {
  set engine [dict get $engines [expr {$chain / 2}]]
  set segment [dict get $segment_of $chain]
  set first [expr {2 * ($chain % 2)}]
  set second [expr {$first + 1}]

  reconnect [$engine findITerm scan_in\[$first\]] [inner_net scan_in\[$chain\]]
  set link [driven_net [$engine findITerm scan_out\[$first\]] scan_link_${chain}_engine]
  reconnect [$engine findITerm scan_in\[$second\]] $link
  set link [driven_net [$engine findITerm scan_out\[$second\]] scan_link_${chain}_top]

  set core_part [lrange $core_flops [expr {$segment * $core_share}] [expr {($segment + 1) * $core_share - 1}]]
  set control_part [lrange $control_flops [expr {$segment * $control_share}] [expr {($segment + 1) * $control_share - 1}]]
  set core_clock [[$engine findITerm clk] getNet]
  foreach flop $core_part {
    reconnect [$flop findITerm SI] $link
    set link [driven_net [$flop findITerm QN] [$flop getName]_scan]
    set core_clock [[$flop findITerm CLK] getNet]
  }
  if {[llength $control_part]} {
    # A lockup latch, open while the core clock is low, holds the last core
    # bit for half a cycle where the chain passes to the control clock. It
    # sits beside the last core flop, on that flop's leaf of the tree.
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    [$latch findITerm CLK] connect $core_clock
    [$latch findITerm D] connect $link
    set link [driven_net [$latch findITerm Q] scan_lockup_${chain}_q]
    if {[llength $core_part]} {
      lassign [[lindex $core_part end] getLocation] x y
    } else {
      lassign [[lindex $control_part 0] getLocation] x y
    }
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
  foreach flop $control_part {
    reconnect [$flop findITerm SI] $link
    set link [driven_net [$flop findITerm QN] [$flop getName]_scan]
  }

  # chain end to the port, behind its buffer
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  set driver [output_pin $port_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    reconnect [[$driver getInst] findITerm A] $link
  } else {
    $port disconnect
    $port connect $link
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    drop_if_unused $port_net
  }
  utl::info FLW 932 "scan chain $chain: engine [expr {$chain / 2}] chains $first and $second, [llength $core_part] core and [llength $control_part] control flops"
}

# SPARE CELLS
# Spares go in the vertical spine only, since the arms are plain channels.
# They keep clear of the centre line and of the rows of the crossbar and of
# the four stubs, where the clock tree stage puts the H-tree's mirrored
# buffers: a spare there would push one buffer of a pair aside.
source $::env(SALTPAN_FLOW_DIR)/plan.tcl
set spare_region [list $spine_left $core_bottom $spine_right $core_top]
set crossing [expr {($channel_bottom + $channel_top) / 2}]
set spare_keepout [list \
  [list [expr {$centre_x - 1.5}] $core_bottom [expr {$centre_x + 1.5}] $core_top] \
  [list $spine_left [expr {$crossing - 1.5}] $spine_right [expr {$crossing + 1.5}]]]
foreach engine [dict values $engines] {
  lassign [[$engine findITerm clk] getAvgXY] found x y
  set pin_y [expr {double($y) / [$block getDbUnitsPerMicron]}]
  lappend spare_keepout [list $spine_left [expr {$pin_y - 1.5}] $spine_right [expr {$pin_y + 1.5}]]
}
source $::env(SALTPAN_ROOT)/flow/common/spares.tcl
