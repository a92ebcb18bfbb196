set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)

# SPARE LIST
# The spare cells of the final database with their masters and places, the
# lower-left corner in um as placement gives it. No library is needed.
if {$step eq "spares"} {
  read_db $::env(HANDOFF_ODB)
  source [file dirname [info script]]/../flow/common/spares_list.tcl
  set rows [::spare_rows [ord::get_db_block]]
  if {![llength $rows]} {
    error "handoff: $design has no spare cell"
  }
  set file [open $::env(HANDOFF_OUT) w]
  puts $file "instance master x_um y_um orientation"
  puts $file [join $rows \n]
  close $file
  puts "handoff: $design [llength $rows] spare cells from $::env(HANDOFF_ODB) into $::env(HANDOFF_OUT)"
  exit 0
}

# LIBRARIES OF ONE CORNER
# One corner a session: with several loaded, a view gets the slow corner's
# clock-to-output and a generated clock's latency mixes the corners.
define_corners $corner
foreach file [concat $::env(HANDOFF_CELL_LIBS) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)

# SRAMs have one typical view for every corner, read by the macro's name
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  }
}
foreach macro [dict keys $macros] {
  if {[sta::find_liberty_cell $macro] ne "NULL"} {
    continue
  }
  if {![file exists $platform/lib/NLDM/$macro.lib]} {
    error "handoff: no Liberty view of the macro $macro"
  }
  read_liberty $platform/lib/NLDM/$macro.lib
}

# FLOW SETTINGS
# The constraints read the flow's SALTPAN_* settings (free scan controls,
# extra hold at the ports). The hand-off reads them as sign-off does, without.
foreach name [array names ::env SALTPAN_*] {
  unset ::env($name)
}

# PARASITICS
# Read ahead of the SDC, so that the port budgets count from the mean clock
# arrival with the extracted wires.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# RESOLVED SDC
# The constraint is read as sign-off reads it, and written back with every
# value resolved, so that the hand-off SDC sources no helper.
if {$step eq "sdc"} {
  read_sdc $::env(HANDOFF_SDC_IN)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

  # The values are in the kit's ps and fF. A set_units line after
  # current_design makes a session in other units warn instead of misreading.
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    error "handoff: the session's units are not ps and fF"
  }
  set file [open $::env(HANDOFF_OUT)]
  set text [read $file]
  close $file
  if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
    error "handoff: write_sdc wrote no current_design"
  }
  set file [open $::env(HANDOFF_OUT) w]
  puts -nonewline $file $text
  close $file
  puts "handoff: $design [file tail $::env(HANDOFF_SDC_IN)] resolved at $corner into $::env(HANDOFF_OUT)"
  exit 0
}

# TIMING MODEL
# The model's SDC is the hand-off SDC without driving cells, which
# write_timing_model would count into every arc, and without port delays,
# which it sets aside anyway. A clock generated on an inner pin has no port in
# the model, so the registers that it clocks would get no arcs: it is left
# out, and they are timed from clk through the divider's gate, whose open
# edges are clk's rising edges.
set file [open $::env(HANDOFF_SDC_IN)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set generated [regexp -all -inline -line {^create_generated_clock .*-name (\S+)} $text]
set generated [lmap {line name} $generated {set name}]
set kept {}
foreach line [split $text \n] {
  if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay|create_generated_clock)\s} $line]} {
    continue
  }
  set mentioned 0
  foreach name $generated {
    incr mentioned [regexp "\\m$name\\M" $line]
  }
  if {!$mentioned} {
    lappend kept $line
  }
}
set file [open $::env(HANDOFF_MODEL_SDC) w]
puts $file [join $kept \n]
close $file
if {[llength $generated]} {
  puts "handoff: $design model leaves out the generated clocks $generated and times their registers from the master clock"
}
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_OUT)
# Each input pin drives a port buffer, whose limit the pin takes
source [file dirname [info script]]/../flow/common/pin_limits.tcl
set seq [lsearch -inline -glob $::env(HANDOFF_CELL_LIBS) */asap7sc7p5t_SEQ_RVT_*]
if {$seq eq ""} {
  error "handoff: no SEQ RVT library among the cell libraries"
}
::saltpan_input_max_transition $::env(HANDOFF_OUT) $seq
puts "handoff: $design $corner model from $::env(HANDOFF_ODB) and $::env(HANDOFF_SPEF) into $::env(HANDOFF_OUT)"

# ABSTRACT
# The top's supplies end on its M9 straps, under the bumps, and have no pin
# in the database. Each strap on a supply's top layer becomes a pin shape
# here, in this session only, so that the abstract has supply pins.
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} {
      continue
    }
    set straps {}
    set top_level 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set level [[$wire getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set straps {}
        }
        if {$level == $top_level} {
          lappend straps $wire
        }
      }
    }
    if {![llength $straps]} {
      error "handoff: supply net [$net getName] has no straps and no pin"
    }
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach wire $straps {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
    }
    puts "handoff: $design supply pin [$net getName] on [llength $straps] [[[lindex $straps 0] getTechLayer] getName] straps"
  }
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: $design abstract into $::env(HANDOFF_LEF)"
}
