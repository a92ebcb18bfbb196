source $::env(SALTPAN_FLOW_DIR)/plan.tcl

set pin_depth 0.24

# Every step-th track of a layer between low and high, as {position layer}.
proc track_slots {layer low high {step 2}} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  for {set index 0} {$index < [llength $tracks]} {incr index $step} {
    set position [expr {[lindex $tracks $index] / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      lappend slots [list $position $layer]
    }
  }
  return $slots
}

# The count slots nearest to centre, in order of position.
proc nearest {slots centre count} {
  set ranked [lsort -real -index 0 [lmap slot $slots {list [expr {abs([lindex $slot 0] - $centre)}] $slot}]]
  return [lsort -real -index 0 [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}]]
}

proc place_on_edge {pins slots edge} {
  upvar pin_depth depth die_width width
  if {[llength $slots] < [llength $pins]} {
    utl::error FLW 920 "$edge edge: [llength $pins] pins for [llength $slots] slots"
  }
  foreach pin $pins slot [lrange $slots 0 [expr {[llength $pins] - 1}]] {
    lassign $slot position layer
    switch $edge {
      west  { set location [list 0 $position]; set size [list $depth 0.032] }
      east  { set location [list $width $position]; set size [list $depth 0.032] }
      south { set location [list $position 0]; set size [list 0.032 $depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# PORT GROUPS
set ports [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]]
set read_pins [lsearch -all -inline -regexp $ports {^m_axi_}]
set stream_pins [lsearch -all -inline -regexp $ports {^m_axis_}]
set south_pins [lsearch -all -inline -not -regexp $ports {^m_axis?_|^clk$}]

# AXI4 READ AND STREAM PINS
# M4 pins stay inside the channel, where M4 is free of the partitions. M6
# pins fill out the window around it, since M6 runs over the partitions.
# Pins on every second track left 123 spacing, end-of-line and cut spacing
# violations at the pins that detailed routing did not clear: each pin drops
# a via to the vertical layer beside it. They sit on every fourth M4 track
# and every third M6 track.
set channel_centre [expr {($channel_bottom + $channel_top) / 2}]
set m4_slots [track_slots M4 [expr {$channel_bottom + 0.5}] [expr {$channel_top - 0.5}] 4]
set m6_slots [track_slots M6 $core_bottom $core_top 3]
foreach {edge pins} [list west $read_pins east $stream_pins] {
  set m4_count [expr {min([llength $pins], [llength $m4_slots])}]
  set m6_count [expr {[llength $pins] - $m4_count}]
  set slots [concat [nearest $m4_slots $channel_centre $m4_count] [nearest $m6_slots $channel_centre $m6_count]]
  place_on_edge $pins [lsort -real -index 0 $slots] $edge
}

# CLOCK AND CONTROL PINS
# clk enters on M7 on the centre line, where the clock trunk starts. The
# control, reset and test pins sit on M5 either side of it.
set clock_x [lindex [nearest [track_slots M7 [expr {$centre_x - 1}] [expr {$centre_x + 1}]] $centre_x 1] 0 0]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -pin_size [list 0.032 $pin_depth] -force_to_die_boundary
set m5_slots [lmap slot [track_slots M5 $centre_left $centre_right] {
  if {abs([lindex $slot 0] - $clock_x) < 0.5} continue
  set slot
}]
place_on_edge $south_pins [nearest $m5_slots $clock_x [llength $south_pins]] south
