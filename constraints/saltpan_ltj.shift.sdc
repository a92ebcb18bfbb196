# SHIFT CLOCK
# The divider gate is open in shift, so every flop shifts on clk and no
# ctrl_clk is defined.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Scan shift holds scan enable and test mode at 1. The flow's hold repair sets
# SALTPAN_SCAN_FREE and leaves them free, because OpenSTA passes no edge
# through an ASAP7 clock gate whose test enable is held at 1, and every
# register behind a gate would then go untimed.
if {![info exists ::env(SALTPAN_SCAN_FREE)]} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical view for every corner, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The flow sets SALTPAN_PORT_HOLD_MARGIN to repair the input paths for more
# hold than sign-off asks, since the estimate before routing reads them
# longer than extraction does. Sign-off reads 0.
set port_hold 0
if {[info exists ::env(SALTPAN_PORT_HOLD_MARGIN)]} {
  set port_hold $::env(SALTPAN_PORT_HOLD_MARGIN)
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min [expr {-$port_hold}] $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs
