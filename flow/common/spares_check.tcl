# SPARES AS PLACED
# Every spare must stand where the first detailed placement put it, with its
# master and orientation, FIRM and with its dont_touch, as recorded then.
source [file join [file dirname [info script]] spares_list.tcl]
set block [ord::get_db_block]
set record [open $::env(SPARE_RECORD)]
set placed [dict create]
foreach line [split [string trim [read $record]] \n] {
  dict set placed [lindex $line 0] $line
}
close $record
if {![dict size $placed]} {
  error "spares: the record $::env(SPARE_RECORD) lists no spare"
}

set faults {}
set present [dict create]
foreach line [::spare_rows $block] {
  set name [lindex $line 0]
  dict set present $name 1
  if {![dict exists $placed $name]} {
    lappend faults "$name is new"
  } elseif {[dict get $placed $name] ne $line} {
    lappend faults "$name is now '[lrange $line 1 end]', placed as '[lrange [dict get $placed $name] 1 end]'"
  }
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {![string match *_flop $name] && ![$inst isDoNotTouch]} {
    lappend faults "$name lost its dont_touch"
  }
}
foreach name [dict keys $placed] {
  if {![dict exists $present $name]} {
    lappend faults "$name is gone"
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]] && ![$net isDoNotTouch]} {
    lappend faults "net [$net getName] lost its dont_touch"
  }
}
if {[llength $faults]} {
  error "spares: [llength $faults] differ from the placed record: [join [lrange $faults 0 9] {; }]"
}
puts "spares: [dict size $placed] cells where the first detailed placement put them, FIRM"
