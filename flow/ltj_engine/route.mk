include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree is built from BUFx12 only. Its wires are estimated as M5, where the
# trunks run, in place of the platform's 51 ohm/um.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export ENGINE_CLOCK_LAYER = M5
export ENGINE_FLOW

# The SRAMs leave the clock net while the tree is built and join the leaf of
# a register near them afterwards, so that they are not balanced on a macro
# tree of their own.
export PRE_CTS_TCL = $(ENGINE_FLOW)/cts_pre.tcl
export ENGINE_SRAM_LEAF_REACH = 30

# Clock gates that the tree builder piles onto one spot are spread on a grid
# of this pitch (um), ten rows, with their root buffers.
export ENGINE_GATE_PITCH = 2.7

# Port paths launch and capture on different taps of the top's tree, so the
# flow's SDC asks them for this much more hold (ps) than the other paths.
# At 20 ps the tile-word inputs kept 0.3 ps of setup at global route.
export SALTPAN_PORT_HOLD_MARGIN = 10

# Port budgets follow the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export ENGINE_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(ENGINE_FLOW)/cts_post.tcl

# ROUTING
# On engine 7 one select net read 23% more slew extracted than at global
# route, so the repair after global route aims 25% under the limit.
export SLEW_MARGIN = 25

# The repair after global route aims 20 ps over setup. The tile-word inputs
# carry two delay cells for hold at the fast corner, and with 10 ps of port
# hold margin they kept 1.6 ps of setup at the slow corner.
export SETUP_SLACK_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/grt_post.tcl

# FINISHING
# The final report first holds every spare to its place after placement.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/spares_check.tcl
