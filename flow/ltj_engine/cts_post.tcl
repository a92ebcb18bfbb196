source $::env(ENGINE_FLOW)/report_stage.tcl

# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf of a register near it. An SRAM pin
# loads a leaf like a dozen registers, so among the leaves within
# ENGINE_SRAM_LEAF_REACH um it takes one that has no SRAM yet, the one with
# fewest sinks. Two SRAMs on one leaf broke the clock slew limit before.
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set reach [expr {$::env(ENGINE_SRAM_LEAF_REACH) * $dbu}]
set sram_leaves [dict create]
foreach entry $::engine_sram_clocks {
  lassign $entry pin net_name registers
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set candidates {}
  foreach register $registers {
    set box [[$register getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set leaf [$register getNet]
    set srams [expr {[dict exists $sram_leaves [$leaf getName]] ? [dict get $sram_leaves [$leaf getName]] : 0}]
    lappend candidates [list [expr {$distance > $reach}] $srams [llength [$leaf getITerms]] $distance $register]
  }
  if {![llength $candidates]} {
    error "cts_post: no register left on $net_name for [[$pin getInst] getName]"
  }
  lassign [lindex [lsort -index 0 -integer [lsort -index 1 -integer     [lsort -index 2 -integer [lsort -index 3 -real $candidates]]]] 0] far srams sinks distance register
  set leaf [$register getNet]
  $pin connect $leaf
  dict incr sram_leaves [$leaf getName]
  puts [format "cts_post: %s/clk on %s (%d sinks), beside %s (%.1f um)" [[$pin getInst] getName] [$leaf getName] \
    $sinks [[$register getInst] getName] [expr {$distance / $dbu}]]
}

# CLOCK GATES
source $::env(ENGINE_FLOW)/clock_gates.tcl

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::engine_report cts_built

# REPAIR
# Hold repair may use the kit's delay cells, which the flow's dont-use list
# bars with the other xp cells. With BUFx2 alone the port paths took six
# buffers each for their hold margin and crowded the pin edge at global route.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
::engine_report cts
