PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW := $(PROJECT_ROOT)/flow/ltj_engine
include $(PROJECT_ROOT)/flow/common/asap7.mk

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ltj_engine
export DESIGN_NICKNAME = ltj_engine

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv)) \
                       $(PROJECT_ROOT)/rtl/common/ltj_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/ltj_trie_bank.sv \
                       $(PROJECT_ROOT)/rtl/common/ltj_stack_ram.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/ltj_engine.func.sdc
export SALTPAN_SCAN_FREE = 1

# MACROS
# The macros are black boxes in synthesis. Their one Liberty view serves both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = $(ASAP7_VT)

# Hold margin in ps, for the 4 to 6 ps that flat timing loses against this block alone
export HOLD_SLACK_MARGIN = 10

# SYNTHESIS
# Yosys reads the RTL through slang. The lanes stay separate modules, so that
# equal registers of different lanes are not merged across the die.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export PRE_SYNTH_TCL = $(PROJECT_ROOT)/flow/common/check_sdc.tcl

# FLOORPLAN
# Outline and core in um, derived in doc/floorplan.rst from the routed area
# at 53% utilization and an aspect of 1.4.
export DIE_AREA = 0 0 141.264 197.10
export CORE_AREA = 1.08 1.08 140.184 196.02

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export ENGINE_LANE_CHANNEL = 20.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/check_supplies.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Extracted slews at the slow corner came out up to 9% above the estimate
# after routing, so every repair_design aims 15% under the limit.
export SLEW_MARGIN = 15

# Chains are stitched by placement before repair and legalization, and the
# placed block is held to its constraints, macros and supplies.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/check_placed.tcl

# Spare clusters follow the chains in the same hook, 20 um apart over the
# whole core, where paths keep about 18 ps of setup. Their places after
# the first detailed placement are recorded for the check at the end.
export SPARE_PITCH = 20
export SPARE_RECORD = $(WORK_HOME)/spares_placed.txt
