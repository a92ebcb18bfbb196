# INPUT PIN LIMITS OF A PARTITION'S TIMING VIEW
# write_timing_model gives the partition's input pins no max_transition, so
# a top reading the view sees no limit where its wires end on the partition:
# on top 10, 346 such pins read over 320 ps at the slow corner, up to 865 ps,
# while every pin that the top judged was under it. Inside the partition each
# input pin drives its port buffer over a short wire, so the pin takes the
# buffer's limit: the kit's default_max_transition, read from its Liberty of
# the same corner. Each pin or bus group of an input gets the attribute after
# its direction line.
proc ::saltpan_input_max_transition {view kit_liberty} {
  set file [open $kit_liberty]
  set text [read $file]
  close $file
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
    error "pin_limits: no default_max_transition in $kit_liberty"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set count [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : $limit;" text]
  if {!$count} {
    error "pin_limits: no input pin in $view"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
  puts "pin_limits: $count input pins and buses of $view limited to $limit"
}
