# SPARES HELD IN PLACE
# From the first detailed placement on, every spare is FIRM, so that later
# legalizations move other cells around it and never the spare. The list as
# placed is recorded for spares_check.tcl.
source [file join [file dirname [info script]] spares_list.tcl]
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
if {!$spares} {
  error "spares: no spare cell in the placed block"
}
set record [open $::env(SPARE_RECORD) w]
puts $record [join [::spare_rows $block] \n]
close $record
puts "spares: $spares cells FIRM, recorded in $::env(SPARE_RECORD)"

# TIE NETS
# A cluster's TIELO drives 18 inputs. TIELO has no timing arc and no
# capacitance limit in the kit, so the inputs' slew limits are what binds;
# any spare pin among the violators stops the flow. The reports go to a
# file, since a report to a variable comes back empty inside the flow.
estimate_parasitics -placement
set ties [lsort [lmap net [$block getNets] {
  if {![string match spare_*_tie_lo [$net getName]]} continue
  $net getName
}]]
set report $::env(REPORTS_DIR)/spare_ties.rpt
report_check_types -max_slew -max_capacitance -violators > $report
foreach name $ties {
  report_net -digits 2 $name >> $report
}
set file [open $report]
set lines [split [read $file] \n]
close $file
set faults [lsearch -all -inline -glob [lsearch -all -inline -glob $lines *VIOLATED*] *spare_*]
if {[llength $faults]} {
  error "spares: [llength $faults] tie pins over a limit: [join [lrange $faults 0 4] {; }]"
}
set loads [lmap line [lsearch -all -inline -glob $lines { Total capacitance: *}] {
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)$} $line -> load]} {
    error "spares: unread line in $report: $line"
  }
  set load
}]
if {[llength $loads] != [llength $ties] || ![llength $ties]} {
  error "spares: $report gives [llength $loads] loads for [llength $ties] tie nets"
}
puts [format "spares: %d tie nets, largest load %.2f fF, no spare pin over a slew or capacitance limit" \
  [llength $ties] [tcl::mathfunc::max {*}$loads]]
