set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $::env(ENGINE_VIEWS)

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With both loaded, the fast
# view would get the slow clock-to-output.
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${flavour}_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
read_db $::env(ENGINE_ODB)
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [[$inst getMaster] getName] 1
  }
}
foreach sram [dict keys $srams] {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# CONSTRAINTS
# The clock port's driving cell would be counted into every arc of the model.
# The partition's SDC is read with set_driving_cell held back on clk.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# A routed partition is read with its extracted SPEF and its built tree, so
# the arcs carry the tree's insertion. A placed one has ideal clocks.
if {[info exists ::env(ENGINE_SPEF)] && $::env(ENGINE_SPEF) ne ""} {
  read_spef $::env(ENGINE_SPEF)
  set_propagated_clock [all_clocks]
  puts "engine_views: $corner view from $::env(ENGINE_ODB) with $::env(ENGINE_SPEF), propagated clock"
} else {
  estimate_parasitics -placement
  puts "engine_views: $corner view from $::env(ENGINE_ODB) with placement parasitics, ideal clock"
}

# VIEWS
write_timing_model -library_name ltj_engine_$corner -cell_name ltj_engine $views/ltj_engine_$corner.lib
source [file dirname [info script]]/../common/pin_limits.tcl
::saltpan_input_max_transition $views/ltj_engine_$corner.lib \
  [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${flavour}_nldm_*.lib] 0]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ltj_engine.lef
}
