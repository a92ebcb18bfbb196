set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set partition [expr {[info exists ::env(CHECK_PARTITION)] ? $::env(CHECK_PARTITION) : "ltj_engine"}]
set clock_port [expr {[info exists ::env(CHECK_CLOCK_PORT)] ? $::env(CHECK_CLOCK_PORT) : "clk"}]

# LIBRARIES OF ONE CORNER
if {![dict exists {slow SS fast FF} $corner]} {
  error "corner $corner is neither slow nor fast"
}
set flavour [dict get {slow SS fast FF} $corner]
set kit_libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${flavour}_nldm_*.lib*]]
if {[llength $kit_libs] == 0} {
  error "no $flavour Liberty files under $platform/lib/NLDM"
}
foreach file $kit_libs {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
foreach file [lsort [glob $platform/lib/NLDM/fakeram*.lib]] {
  read_liberty $file
}
foreach file [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}] {
  if {![file exists $file]} {
    error "missing Liberty view $file"
  }
  read_liberty $file
}

# DATABASE
set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "missing database $database"
}
if {[string match *.def $database]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      error "macro $master ([$inst getName]) has no $corner Liberty view"
    }
    dict set macro_masters $master 1
  }
}

# CONSTRAINTS
# Functional mode as sign-off reads it, with the test controls held at 0.
# With a given clock slew, the clock port's driving cell is left out, so that
# a partition is timed with the slew that the top's tree delivers at its tap.
unset -nocomplain ::env(SALTPAN_SCAN_FREE)
if {[info exists ::env(CHECK_CLOCK_SLEW_PS)]} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ne $::clock_port} {
        lappend kept $port
      }
    }
    if {[llength $kept]} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
}
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_CLOCK_SLEW_PS)]} {
  set_input_transition $::env(CHECK_CLOCK_SLEW_PS) [get_ports $clock_port]
}
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    error "missing SPEF $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack -max

# ARRIVALS
# For each clock, the late and the early arrival at the pin of that clock's
# rising source edge, whichever way the pin switches, in ps.
proc rising_edge_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late {}
  set early {}
  foreach side {max min} {
    foreach pin_edge {rise fall} {
      set paths [$vertex path_iterator $pin_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ \S+ (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock source_edge kind]} {
          continue
        }
        if {$source_edge ne "^"} {
          continue
        }
        if {$kind ne "prop"} {
          error "clock $clock is ideal at [get_full_name $pin]"
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {$side eq "max"} {
          dict set late $clock [expr {[dict exists $late $clock] ? max($time, [dict get $late $clock]) : $time}]
        } else {
          dict set early $clock [expr {[dict exists $early $clock] ? min($time, [dict get $early $clock]) : $time}]
        }
      }
      $paths finish
    }
  }
  set found {}
  dict for {clock time} $late {
    if {![dict exists $early $clock]} {
      error "no early arrival of $clock at [get_full_name $pin]"
    }
    dict set found $clock [list $time [dict get $early $clock]]
  }
  return $found
}

set out [open $::env(CHECK_OUT) w]
puts $out "# database $database"
puts $out "# design [$block getName]"
puts $out "# corner $corner"
puts $out "# parasitics $parasitics"
puts $out "kind,pin,master,clock,late_ps,early_ps,slew_ps"

proc write_pin {out kind pin master} {
  set clocks [rising_edge_arrivals $pin]
  if {[dict size $clocks] == 0} {
    puts $out "$kind,[get_full_name $pin],$master,-,,,"
    return
  }
  set slew [format %.1f [get_property $pin slew_max_rise]]
  dict for {clock times} $clocks {
    lassign $times late early
    puts $out [format "%s,%s,%s,%s,%.2f,%.2f,%s" $kind [get_full_name $pin] $master $clock $late $early $slew]
  }
}

# The clock port itself, for the partition's own tree
set port [get_ports -quiet $clock_port]
if {[llength $port] != 1} {
  error "no port $clock_port"
}
write_pin $out port [sta::get_port_pin $port] -

# A spare cell counts as unconnected while every signal pin is open or on a
# net of the prefix, which is its cluster's tie net. Its clock pin is
# written as a spare and is no sink; once an ECO connects it, it is a
# register like any other.
proc unconnected_spare {block name} {
  if {![string match spare_* $name]} {
    return 0
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![string match spare_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Partition taps, then every register, latch and SRAM clock pin. Clock
# gates are part of the tree, not sinks.
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    write_pin $out tap [get_pins [$inst getName]/$clock_port] $partition
    incr taps
  }
}
set sinks 0
set spares 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $partition} {
    continue
  }
  if {[unconnected_spare $block [get_full_name $cell]]} {
    puts $out "spare,[get_full_name $pin],$master,-,,,"
    incr spares
    continue
  }
  set kind [expr {[dict exists $macro_masters $master] ? "macro" : "register"}]
  write_pin $out $kind $pin $master
  incr sinks
}
close $out
puts "clock_arrivals: $sinks sinks, $spares unconnected spares and $taps taps at $corner, parasitics $parasitics, in $::env(CHECK_OUT)"
