include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# ECO OF THE TOP (flow/common/eco_routed.tcl)
# Flavour changes of the same size come first and need no routing. Signal
# slew is repaired 5% under the limit on the routed parasitics. On
# top 10 the flow's extraction and sign-off's read the same 337.1 ps at the
# worst pin, an m_axi_araddr port buffer, where global route had estimated
# under 240 ps. Hold is not repaired here: with both corners loaded the flow
# misreads ctrl_clk's latency, and hold_modes.tcl repairs each mode at the
# fast corner before routing. The clock pins met their limit, and the top's
# tree is not touched.
export ECO_CLOCK_SLEW_PS =
export ECO_CLOCK_BUFFER =
export ECO_SLEW_MARGIN = 5
export ECO_HOLD_MARGIN_PS =
export ECO_HOLD_CELLS =
export ECO_ROUTE_TRIES = 4
export ECO_SETUP_FLOOR_PS = 10
