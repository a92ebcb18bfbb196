source /opt/signoff/sdc.tcl

# Insertion delay inside the partition, in ps, from its view of one corner:
# the mean of the minimum and maximum clock tree path of its clk pin.
proc ::saltpan_engine_insertion {corner} {
  set file [open $::env(ENGINE_VIEWS)/ltj_engine_$corner.lib]
  set text [read $file]
  close $file
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> time]} {
      utl::error FLW 953 "no ${kind}_clock_tree_path on clk in the $corner view of ltj_engine"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Names of the ungated sinks of the top's clk tree: everything below the
# fifth branch's buffer that is reached through buffers and inverters alone,
# other than a clock gate
proc ::saltpan_find_ungated {} {
  set block [ord::get_db_block]
  set ::saltpan_ungated {}
  # The net keeps the buffer's name until the final stage renames it.
  set start [$block findNet htree_fifth_1]
  if {$start eq "NULL"} {
    set start [$block findNet htree_fifth_1_net]
  }
  if {$start eq "NULL"} {
    utl::error FLW 960 "no net htree_fifth_1: the fifth branch is missing"
  }
  set nets [list $start]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend ::saltpan_ungated [$inst getName]
      }
    }
  }
}

# Clock arrivals in ps: {group {corner {times}}} for the taps, the top's
# ungated and gated clk registers, the ctrl_clk registers and the SRAMs.
proc ::saltpan_arrivals {} {
  if {![info exists ::saltpan_ungated]} {
    ::saltpan_find_ungated
  }
  sta::worst_slack_cmd max
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ltj_engine" *] -filter "name == clk"] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner seconds} $corners {
        ::saltpan_add found taps $corner [expr {$seconds * 1e12}]
      }
    }
  }
  set srams [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
  foreach pin $srams {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner seconds} $corners {
        ::saltpan_add found srams $corner [expr {$seconds * 1e12}]
      }
    }
  }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set group $clock
      if {$clock eq "clk"} {
        set group [expr {[[sta::sta_to_db_inst [$pin instance]] getName] in $::saltpan_ungated ? "ungated" : "gated"}]
      }
      dict for {corner seconds} $corners {
        ::saltpan_add found $group $corner [expr {$seconds * 1e12}]
      }
    }
  }
  return $found
}

proc ::saltpan_add {name group corner value} {
  upvar $name found
  set values {}
  if {[dict exists $found $group $corner]} {
    set values [dict get $found $group $corner]
  }
  dict set found $group $corner [concat $values [list $value]]
}

proc ::saltpan_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Figures and worst paths of a stage, from the parasitics already estimated
proc ::saltpan_report {stage} {
  set reports $::env(REPORTS_DIR)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # CELLS AND AREA
  set cells 0
  set added 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(hold|clkbuf|clkload|htree)} [$inst getName]]} {
      incr added
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

  set figures [open $reports/${stage}_figures.txt w]
  puts $figures "cells $cells"
  puts $figures "tree_and_hold_cells $added"
  puts $figures "cell_area_um2 [format %.1f $cell_area]"
  puts $figures "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"

  # SLACK
  foreach corner {slow fast} {
    puts $figures "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -max]]"
    puts $figures "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -min]]"
  }
  puts $figures "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $figures "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  puts $figures "setup_violating_endpoints [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]"
  puts $figures "hold_violating_endpoints [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000]]"

  # CLOCK ARRIVALS
  # With both corners in one session, ctrl_clk is read here for orientation
  # only. htree_report.tcl reads every group with one corner loaded.
  dict for {group corners} [::saltpan_arrivals] {
    dict for {corner values} $corners {
      puts $figures [format "clock_%s_%s %d  min %.1f mean %.1f max %.1f  spread %.1f ps" $corner $group \
        [llength $values] [tcl::mathfunc::min {*}$values] [::saltpan_mean $values] \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
  close $figures

  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
