include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# METAL-ONLY ECO (flow/common/eco_spares.tcl)
# Scan is compared with scan_en and test_mode held at 0, and the chain's
# outputs, which the RTL ties low, are not compared. The changed nets are
# routed on the partition's signal layers, with every other net held, in a
# region of their pins widened by ECO_REGION_MARGIN (um).
export ECO_SPARE_PREFIX = spare_
export ECO_SPARE_FLOP = SDFHx1_ASAP7_75t_L
export ECO_NET_PREFIX = eco_net_
export ECO_HOLD_PORTS = scan_en test_mode
export ECO_IGNORE_PORTS = scan_out*
export ECO_SIGNAL_LAYERS = M2-M5
export ECO_CLOCK_LAYERS = M4-M5
export ECO_BLOCKED_LAYERS = M1 M2 M3 M4 M5
export ECO_REGION_MARGIN = 20
# The router gets 20 iterations: a try on the top vehicle that still had 4
# violations at its 11th was stopped after 21 minutes, and the next try, with
# the checker's findings kept free, is the better use of the time.
export ECO_ROUTE_ARGS = -droute_end_iter 20 -verbose 1
export ECO_ROUTE_TRIES = 3
