# HOLD IN EACH MODE AT THE FAST CORNER
# The flow's repair sees only the functional SDC, and with both corners
# loaded ctrl_clk takes the slow latency up to the divider gate at the fast
# corner too. Shift mode and the clk to ctrl_clk paths are therefore repaired
# in openroad sessions of their own, each with the fast libraries alone, and
# the result is copied back into this block.
set hold_sdc [dict create \
  shift $::env(SALTPAN_ROOT)/constraints/saltpan_ltj.shift.sdc \
  func $::env(SALTPAN_SDC)]

if {[info exists ::env(HOLD_MODES_SESSION)]} {
  # ONE MODE, FAST CORNER ONLY
  # With scan_en and test_mode held, OpenSTA leaves every register behind a
  # clock gate untimed, so both SDCs must see them free.
  if {![info exists ::env(SALTPAN_SCAN_FREE)]} {
    utl::error FLW 985 "hold repair needs SALTPAN_SCAN_FREE, as in the flow"
  }
  set mode $::env(HOLD_MODES_SESSION)
  define_corners fast
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(HOLD_MODES_IN)
  # delay cells, as in the flow's own repair
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc [dict get $hold_sdc $mode]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  proc hold_figures {} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set ends [sta::endpoint_violation_count min]
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match hold* [$inst getName]]} {
        incr buffers
      }
    }
    return [list $worst $ends $buffers]
  }

  lassign [hold_figures] worst ends buffers
  utl::info FLW 980 [format "hold %s fast before: worst %.1f ps, %d endpoints, %d hold buffers" \
    $mode $worst $ends $buffers]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose

  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  source $::env(SALTPAN_FLOW_DIR)/onto_rows.tcl
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  lassign [hold_figures] worst_after ends_after buffers_after
  utl::info FLW 981 [format "hold %s fast after: worst %.1f ps, %d endpoints, %d hold buffers (%d added)" \
    $mode $worst_after $ends_after $buffers_after [expr {$buffers_after - $buffers}]]
  write_db $::env(HOLD_MODES_OUT)
} else {
  # SESSIONS
  set hold_dir $::env(OBJECTS_DIR)/hold_modes
  file mkdir $hold_dir
  write_db $hold_dir/cts_in.odb
  set hold_input $hold_dir/cts_in.odb
  set threads 1
  if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
  }
  foreach mode {shift func} {
    set log $::env(LOG_DIR)/4_1_cts_hold_$mode.log
    utl::info FLW 982 "hold repair in $mode mode at the fast corner, log $log"
    set ::env(HOLD_MODES_SESSION) $mode
    set ::env(HOLD_MODES_IN) $hold_input
    set ::env(HOLD_MODES_OUT) $hold_dir/cts_$mode.odb
    exec openroad -exit -no_init -threads $threads [info script] >& $log
    unset ::env(HOLD_MODES_SESSION)
    foreach line [split [exec grep {FLW-098[01]} $log] \n] {
      puts $line
    }
    set hold_input $hold_dir/cts_$mode.odb
  }

  # RESULT INTO THIS BLOCK
  # The sessions only add buffers and nets, move cells and reconnect pins, so
  # the block is brought to the last session's netlist and placement object by
  # object, and compared with it afterwards.
  set hold_db [odb::dbDatabase_create]
  odb::read_db $hold_db $hold_input
  set repaired [[$hold_db getChip] getBlock]
  set block [ord::get_db_block]
  set masters [ord::get_db]

  foreach net [$repaired getNets] {
    if {[$block findNet [$net getName]] eq "NULL"} {
      set copy [odb::dbNet_create $block [$net getName]]
      $copy setSigType [$net getSigType]
    }
  }

  # Spare cells keep their own master and place here, and the check below
  # counts any that a session changed.
  foreach inst [$repaired getInsts] {
    set master [$masters findMaster [[$inst getMaster] getName]]
    set target [$block findInst [$inst getName]]
    if {$target ne "NULL" && [string match spare_* [$inst getName]]} {
      continue
    }
    if {$target eq "NULL"} {
      set target [odb::dbInst_create $block $master [$inst getName]]
      $target setSourceType [$inst getSourceType]
    } elseif {[[$target getMaster] getName] ne [$master getName]} {
      $target swapMaster $master
    }
    $target setOrient [$inst getOrient]
    $target setLocation {*}[$inst getLocation]
    $target setPlacementStatus [$inst getPlacementStatus]
  }

  proc hold_net_name {object} {
    set net [$object getNet]
    if {$net eq "NULL"} {
      return ""
    }
    return [$net getName]
  }

  foreach inst [$repaired getInsts] {
    set target [$block findInst [$inst getName]]
    foreach pin [$inst getITerms] {
      set name [hold_net_name $pin]
      set target_pin [$target findITerm [[$pin getMTerm] getName]]
      if {[hold_net_name $target_pin] ne $name} {
        if {[$target_pin getNet] ne "NULL"} {
          $target_pin disconnect
        }
        if {$name ne ""} {
          $target_pin connect [$block findNet $name]
        }
      }
    }
  }

  foreach port [$repaired getBTerms] {
    set target [$block findBTerm [$port getName]]
    set name [hold_net_name $port]
    if {[hold_net_name $target] ne $name} {
      $target connect [$block findNet $name]
    }
  }

  foreach net [$block getNets] {
    if {[$repaired findNet [$net getName]] eq "NULL" && ![$net isSpecial]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # Check against the repaired block
  set mismatches 0
  foreach inst [$block getInsts] {
    set source [$repaired findInst [$inst getName]]
    if {$source eq "NULL" || [[$source getMaster] getName] ne [[$inst getMaster] getName]} {
      incr mismatches
      continue
    }
    if {[string match spare_* [$inst getName]] && ([$source getLocation] ne [$inst getLocation]
        || [$source getOrient] ne [$inst getOrient] || [$source getPlacementStatus] ne [$inst getPlacementStatus])} {
      incr mismatches
    }
    foreach pin [$inst getITerms] {
      if {[hold_net_name $pin] ne [hold_net_name [$source findITerm [[$pin getMTerm] getName]]]} {
        incr mismatches
      }
    }
  }
  foreach net [$block getNets] {
    if {[$repaired findNet [$net getName]] eq "NULL"} {
      incr mismatches
    }
  }
  odb::dbDatabase_destroy $hold_db
  if {$mismatches} {
    utl::error FLW 983 "hold repair: $mismatches instances, pins or nets differ from the repaired block"
  }
  check_placement -verbose
  estimate_parasitics -placement
  utl::info FLW 984 "hold repair of both modes copied into the block"
}
