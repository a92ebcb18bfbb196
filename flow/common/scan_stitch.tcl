# SCAN CHAIN STITCHING
# Chains follow placement. The scan flops are cut into one horizontal band per
# chain, counted from the south. In its band a chain runs east to west through
# the upper half and back through the lower half, column by column, so both
# of its ends lie near the east edge, where the scan ports are.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set column_width [expr {10.0 * $dbu}]

# Scan ports, in chain order
set chain_inputs {}
set chain_outputs {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} {
    dict set chain_inputs $chain $term
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$term getName] -> chain]} {
    dict set chain_outputs $chain $term
  }
}
set chain_count [dict size $chain_inputs]
if {$chain_count == 0 || $chain_count != [dict size $chain_outputs]} {
  error "scan stitch: [dict size $chain_inputs] scan inputs and [dict size $chain_outputs] scan outputs"
}

# A spare is unconnected while every signal pin is open or on a net of the
# prefix, which is its cluster's tie net. Spares go in after stitching, and
# one found here unconnected stays off the chains.
proc unconnected_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND} && ![string match spare_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [unconnected_spare $inst]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]

# Orders a half band column by column, in x from east to west or back
proc serpentine {flops column_width westward} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} {
    set keys [lreverse $keys]
  }
  set order {}
  set northward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if {!$northward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set northward [expr {!$northward}]
  }
  return $order
}

# The net on an instance's pin, made if the pin has none
proc pin_net {block inst pin_name} {
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin_name"]
    $pin connect $net
  }
  return $net
}

# The buffer between a port and the logic, or a new one 2 um inside the
# edge, so that the scan ports are buffered like the functional ones
proc port_buffer {block port} {
  # Bus brackets inside a name do not survive the trip through SPEF, so the
  # new objects are named scan_in_0_buffer and so on.
  set base [string map {"\[" "_" "\]" ""} [$port getName]]
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 1} {
    set net [odb::dbNet_create $block "${base}_port"]
    $port connect $net
  }
  set input [expr {[$port getIoType] eq "INPUT"}]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set side [expr {$input ? "A" : "Y"}]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq $side} {
      return $inst
    }
  }

  if {!$input} {
    foreach pin [$net getITerms] {
      $pin disconnect
      drop_tie [$pin getInst]
    }
  }
  set flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
  set buffer [odb::dbInst_create $block $master "${base}_buffer"]
  set inner [odb::dbNet_create $block "${base}_inner"]
  [$buffer findITerm [expr {$input ? "A" : "Y"}]] connect $net
  [$buffer findITerm [expr {$input ? "Y" : "A"}]] connect $inner

  set die [$block getDieArea]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside [expr {int(2 * [$block getDbUnitsPerMicron])}]
  if {$x <= [$die xMin] + $inside} {
    incr x $inside
  } elseif {$x >= [$die xMax] - $inside} {
    incr x -$inside
  } elseif {$y <= [$die yMin] + $inside} {
    incr y $inside
  } else {
    incr y -$inside
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Removes a tie cell whose output drives nothing any more
proc drop_tie {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# Clock of a flop: its clock net followed back through gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 32} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return [$net getName]
}

set lockups 0
set band_size [expr {int(ceil([llength $flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$half - 1}]]
  set upper [lrange $band $half end]
  set order [concat [serpentine $upper $column_width 1] [serpentine $lower $column_width 0]]

  # Scan input, then each flop's QN into the next one's SI
  set input_buffer [port_buffer $block [dict get $chain_inputs $chain]]
  set scan_net [pin_net $block $input_buffer Y]
  set previous_root ""
  set previous_clock NULL
  foreach flop $order {
    set inst [lindex $flop 0]
    set root [clock_root $inst]

    # A lockup latch, open while the earlier clock is low, where the chain changes clock
    if {$previous_root ne "" && $root ne $previous_root} {
      regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
      set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $scan_net
      set scan_net [pin_net $block $latch Q]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $scan_net
    set scan_net [pin_net $block $inst QN]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # Last QN to the scan output's buffer, in place of the tie cell
  set output_buffer [port_buffer $block [dict get $chain_outputs $chain]]
  set tie_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] connect $scan_net
  if {$tie_net ne "NULL" && $tie_net ne $scan_net} {
    set tie [$tie_net getFirstOutput]
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      drop_tie [$tie getInst]
    }
  }
  puts "Scan chain $chain: [llength $order] flops"
}
puts "Scan stitch: $chain_count chains, $lockups lockup latches"

# SPARE CELLS
# Spare clusters over the whole core, after the chains, so that none is on one
source [file join [file dirname [info script]] spares.tcl]
