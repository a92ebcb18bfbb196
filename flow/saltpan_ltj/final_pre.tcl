# The platform gives M8 and M9 no resistance, and the power grid analysis of
# the final report stops on the straps there. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A net may not share an instance's name in the Verilog netlist that
# sign-off reads: the H-tree buffers and their output nets were both named
# htree_*. Each such net takes the suffix _net before the final views are
# written.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 961 "$renamed nets renamed apart from instances of the same name"

source $::env(SALTPAN_ROOT)/flow/common/spares_check.tcl
