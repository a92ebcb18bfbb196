# SPARE CELLS
source [file join [file dirname [info script]] spares_fix.tcl]

set block [ord::get_db_block]
set placed_faults {}

# UNCONSTRAINED ENDPOINTS
# An unused spare flop has its clock pin tied low, so check_setup lists it
# among the unclocked register pins. Those pins are left out; a warning
# that lists any other pin, or lists none, is a fault.
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set warnings {}
foreach line [split $setup_messages "\n"] {
  if {[string match -nocase *warning* $line]} {
    lappend warnings [list [string trim $line]]
  } elseif {[string trim $line] ne "" && [llength $warnings]} {
    lset warnings end [concat [lindex $warnings end] [list [string trim $line]]]
  } elseif {[string trim $line] ne ""} {
    lappend placed_faults "timing: unread line: [string trim $line]"
  }
}
foreach warning $warnings {
  set pins [lrange $warning 1 end]
  set others [lsearch -all -inline -not -glob $pins spare_x*_y*_flop/CLK]
  if {![llength $pins] || [llength $others]} {
    lappend placed_faults "timing: [lindex $warning 0] [join [lrange $others 0 4] { }]"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend placed_faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend placed_faults "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend placed_faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Cells that placement and repair added join the supply nets here.
global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$pin getNet] eq "NULL"} {
      lappend placed_faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend placed_faults "grid: $net: $message"
  }
}

if {[llength $placed_faults]} {
  error "placed design: [llength $placed_faults] faults: [join [lrange $placed_faults 0 19] {; }]"
}
puts "Placed design: every endpoint constrained, [llength $macros] macros legal, every supply pin on the grid"
