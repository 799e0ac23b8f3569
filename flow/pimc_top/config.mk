# pimc_top, ASAP7, with the four lanes as hardened macros

export DESIGN_NAME = pimc_top
export DESIGN_NICKNAME = pimc_top
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources as the sign-off design file lists them
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/pimc_top.sdc

LANE_VIEWS ?= $(PROJECT_ROOT)/build/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE_VIEWS)/pimc_lane.lef
# The lane's SRAM view is read too, because the front end elaborates the black-boxed lane's
# body and needs every module that it instantiates.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export MACRO_LIBS_SLOW = $(ADDITIONAL_LIBS) $(LANE_VIEWS)/pimc_lane_slow.lib
export MACRO_LIBS_TYPICAL = $(ADDITIONAL_LIBS) $(LANE_VIEWS)/pimc_lane_typical.lib
export MACRO_LIBS_FAST = $(ADDITIONAL_LIBS) $(LANE_VIEWS)/pimc_lane_fast.lib

# Synthesis
# The lanes are hardened once and placed as macros, so synthesis keeps them as black boxes.
export CORNER = WC
export ASAP7_USE_VT ?= LVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = pimc_lane
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Register arrays become word registers first, so that flops keep their RTL names
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_canonicalize.tcl
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# Floorplan
export TOP_ASPECT = 4
# The outline, fixed at RTL freeze from the formula in floorplan.tcl with the frozen lane
export DIE_WIDTH = 747.252
export DIE_HEIGHT = 186.840
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.16
export MACRO_ORIENTATION = R0 MY
export LANE_CHANNEL = 10
export PINS_SOUTH = clk rst_n scan_*
export PINS_WEST = tx_in_*
export PINS_EAST = rx_in_* rx_out_*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export TIMING_DRIVEN = 1
export PLACE_REPAIR_TIMING = 1

# Test and spares
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 16
export SYNC_FLOPS = u_reset/u_sync/*
export ASYNC_INPUTS = rst_n
export SPARE_SHARE = 3.6
export SPARE_TILE = 30
export SPARE_GATES = INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 AOI21x1 OAI21x1 OR4x1

# Clock tree, routing and finishing, in a file of their own so that a change there reruns
# only the stages after placement.
include $(dir $(DESIGN_CONFIG))finish.mk
