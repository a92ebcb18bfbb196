set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HTREE_CORNER)
set stage $::env(HTREE_STAGE)
set results $::env(TOP_RESULTS)

# LIBRARIES OF ONE CORNER
# A generated clock's latency mixes the corners when both are loaded.
set flavour [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${flavour}_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(ENGINE_VIEWS)/ltj_engine_$corner.lib

# DATABASE AND PARASITICS
# The final database is the top's final file: the ECO's result, or the base
# run's when the ECO found nothing to mend.
if {$stage eq "final"} {
  read_db $::env(TOP_FINAL).odb
} else {
  read_db $results/4_cts.odb
}
set ::clock_tree_built 1
read_sdc $::env(SALTPAN_ROOT)/constraints/saltpan_ltj.func.sdc
source $platform/setRC.tcl
if {$stage eq "final"} {
  read_spef $::env(TOP_FINAL).spef
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source $::env(SALTPAN_FLOW_DIR)/report_stage.tcl
set arrivals [::saltpan_arrivals]

# TAPS
set report [open $::env(TOP_REPORTS)/htree_${stage}_$corner.txt w]
puts $report "H-tree at the $corner corner after $stage, clock arrivals in ps"
set taps {}
foreach number {0 1 2 3} {
  set pin [get_pins u_engine$number/clk]
  set time [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e12}]
  lappend taps $time
  puts $report [format "tap u_engine%d/clk %.1f" $number $time]
}
set tap_low [tcl::mathfunc::min {*}$taps]
set tap_high [tcl::mathfunc::max {*}$taps]
puts $report [format "tap_spread %.1f (limit 20)" [expr {$tap_high - $tap_low}]]

# PARTITION LEAVES
# The partition's registers are placed from its view: tap arrival plus the
# minimum and maximum clock tree path of its clk pin.
set file [open $::env(ENGINE_VIEWS)/ltj_engine_$corner.lib]
set text [read $file]
close $file
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> path($kind)]} {
    error "no ${kind}_clock_tree_path in the $corner view"
  }
}
set engine_low [expr {$tap_low + $path(min)}]
set engine_high [expr {$tap_high + $path(max)}]
puts $report [format "partition_tree %.1f to %.1f (view)" $path(min) $path(max)]
puts $report [format "partition_registers %.1f to %.1f" $engine_low $engine_high]

# TOP LEAVES
set low $engine_low
set high $engine_high
foreach group {ungated gated ctrl_clk srams} {
  if {![dict exists $arrivals $group $corner]} {
    continue
  }
  set values [dict get $arrivals $group $corner]
  set group_low [tcl::mathfunc::min {*}$values]
  set group_high [tcl::mathfunc::max {*}$values]
  puts $report [format "top_%s %d  min %.1f mean %.1f max %.1f" $group [llength $values] $group_low \
    [::saltpan_mean $values] $group_high]
  set low [expr {min($low, $group_low)}]
  set high [expr {max($high, $group_high)}]
}
set clk_high $engine_high
foreach group {ungated gated srams} {
  set clk_high [expr {max($clk_high, [tcl::mathfunc::max {*}[dict get $arrivals $group $corner]])}]
}
puts $report [format "insertion_clk_max %.1f (limit 600)" $clk_high]
if {[dict exists $arrivals ctrl_clk $corner]} {
  puts $report [format "insertion_ctrl_clk_max %.1f (limit 715)" [tcl::mathfunc::max {*}[dict get $arrivals ctrl_clk $corner]]]
}
puts $report [format "skew_both_levels %.1f (limit 100)" [expr {$high - $low}]]
close $report
