source $::env(SALTPAN_FLOW_DIR)/plan.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# global_connect skips every dont_touch instance (ODB-0383), and the
# metal-revision ties are dont_touch from synthesis on. Their supply pins are
# joined here with the flag lifted for the moment of the connection.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach {pin net} {VDD VDD VSS VSS} {
    set supply [$inst findITerm $pin]
    if {$supply ne "NULL" && [$supply getNet] eq "NULL"} {
      $supply connect [$block findNet $net]
    }
  }
  $inst setDoNotTouch 1
}

# PARTITION BANDS
# The grid follows the partitions as placed: one band of rows for the
# southern pair and one for the northern pair, one column bank for the
# western pair and one for the eastern pair.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bands {}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ltj_engine"} {
    continue
  }
  set box [$inst getBBox]
  lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lappend banks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set bands [lsort -unique -real -index 0 $bands]
set banks [lsort -unique -real -index 0 $banks]
if {[llength $bands] != 2 || [llength $banks] != 2} {
  utl::error FLW 930 "expected a 2x2 array of placed ltj_engine, found bands {$bands} and banks {$banks}"
}

# A VDD strap centred on first and a VSS strap beside it (spacing apart),
# then the pair again every pitch, count pairs in all. pdngen takes the
# offset to the centre of the first strap, but asks for the whole width of
# both straps beyond it inside the core, so a pair at the core's far edge
# moves in by up to half a strap.
proc add_pairs {layer width spacing pitch first count} {
  upvar core_left left core_bottom bottom core_right right core_top top
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set origin $left
    set extent [expr {$right - $left}]
  } else {
    set origin $bottom
    set extent [expr {$top - $bottom}]
  }
  set offset [expr {$first - $origin}]
  set last [expr {$extent - ($count - 1) * $pitch - 2 * $width - $spacing - 0.001}]
  if {$offset > $last} {
    set offset $last
  }
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing \
    -pitch [format %.3f $pitch] -offset [format %.3f $offset] \
    -number_of_straps $count -starts_with POWER
}

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -spacing 2.58 -offset 1.44 -starts_with POWER

# M6 AND M8 ROWS
# Sign-off draws a partition's current from each of its M5 supply straps at
# the two ends and at the middle, so an M6 pair stands on each of those
# three places: VDD and VSS 0.18 um either side of the middle, and both
# inside the partition at the ends. Further pairs every sixteenth of the
# partition height keep the stretch of M5 between feeds under 12 um. An M8
# pair lies over every M6 pair. The M8 and M9 rules ask for 1 um between
# straps longer than 1 um, and we keep 1.04 um, one track more.
set m6_width 0.288
set m6_spacing 0.072
set m6_step [expr {$m6_width + $m6_spacing}]
set m8_width 1.6
set m8_spacing 1.04
set m8_step [expr {$m8_width + $m8_spacing}]
set rows 16
foreach band $bands {
  lassign $band low high
  set pitch [expr {($high - $low) / $rows}]
  add_pairs M6 $m6_width $m6_spacing $pitch [expr {$low + $pitch - $m6_step / 2}] [expr {$rows - 1}]
  add_pairs M6 $m6_width $m6_spacing $pitch [expr {$low + $m6_width / 2}] 1
  add_pairs M6 $m6_width $m6_spacing $pitch [expr {$high - $m6_width / 2 - $m6_step}] 1
  add_pairs M8 $m8_width $m8_spacing $pitch [expr {$low + $pitch - $m8_step / 2}] [expr {$rows - 1}]
  add_pairs M8 $m8_width $m8_spacing $pitch [expr {$low + $m8_width / 2}] 1
  add_pairs M8 $m8_width $m8_spacing $pitch [expr {$high - $m8_width / 2 - $m8_step}] 1
}

# The channel between the bands holds top cells: one more M6 pair on its
# centre line.
set channel_centre [expr {([lindex $bands 0 1] + [lindex $bands 1 0]) / 2}]
add_pairs M6 $m6_width $m6_spacing 10.0 [expr {$channel_centre - $m6_step / 2}] 1

# M7 COLUMNS
# Over each partition pair, VDD and VSS about every 2.7 um, from 0.5 um
# inside one edge to 0.5 um inside the other. pdngen ends each M6 row at the
# last M7 strap that it meets, and the partition's outermost M5 straps lie
# 2.2 um inside its edge. In the spine the straps stand 16.2 um either side
# of the centre line and then every 10.8 um, clear of the clock trunk on the
# centre line, the H-tree bars 12 um from it and the keep-out. An M7 strap
# cut short by the keep-out ended inside an M8 strap and got a via of one
# row of cuts that stuck out of the M8 (V7.AUX.1).
set m7_width 0.544
foreach bank $banks {
  lassign $bank low high
  set span [expr {$high - $low - 1.0 - $m7_width}]
  set count [expr {round($span / 5.4 + 0.5)}]
  set pitch [expr {floor($span / ($count - 0.5) * 1000) / 1000.0}]
  set spacing [expr {floor(($pitch / 2 - $m7_width) * 1000) / 1000.0}]
  add_pairs M7 $m7_width $spacing $pitch [expr {$low + 0.5 + $m7_width / 2}] $count
}
set spine_half [expr {($spine_right - $spine_left) / 2}]
for {set step 0} {16.2 + 10.8 * $step + $m7_width / 2 + 1.0 < $spine_half} {incr step} {
  set offset [expr {16.2 + 10.8 * $step}]
  set nets [expr {$step % 2 ? {VSS VDD} : {VDD VSS}}]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -nets [lindex $nets 0] -number_of_straps 1 \
    -pitch 21.6 -offset [format %.3f [expr {$centre_x - $offset - $core_left}]]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -nets [lindex $nets 1] -number_of_straps 1 \
    -pitch 21.6 -offset [format %.3f [expr {$centre_x + $offset - $core_left}]]
}

# M9 COLUMNS
# VDD and VSS alternate every 2.64 um, so a 16 um bump covers two or three
# straps of its own net wherever it stands.
set m9_width 1.6
set m9_pitch 5.28
set m9_first [expr {$centre_x - 10.0}]
set m9_first [expr {$m9_first - floor(($m9_first - $core_left - $m9_width) / $m9_pitch) * $m9_pitch}]
add_pairs M9 $m9_width [expr {$m9_pitch / 2 - $m9_width}] $m9_pitch $m9_first \
  [expr {int(($core_right - $m9_width - $m9_pitch / 2 - $m9_first) / $m9_pitch) + 1}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partitions bring VDD and VSS up on M5 straps, reached from the M6
# rows that cross them. The top's M5 straps in the channel stop 0.5 um
# short of a partition, so that they still reach the rail of the last row
# before it (with 1 um that rail had no via, and its cells drew their
# current along M1 from the spine).
define_pdn_grid -name partitions -macro -cells ltj_engine -voltage_domains CORE \
  -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMS
# fakeram supply lines run on M4 across the macro and meet the M5 straps.
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram_256x128} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
