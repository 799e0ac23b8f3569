# pimc_lane, ASAP7

export DESIGN_NAME = pimc_lane
export DESIGN_NICKNAME = pimc_lane
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources as the sign-off design file lists them
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/pimc_lane.json))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/pimc_lane.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Synthesis
# The platform's default corner is the fast one, so synthesis is pointed at the slow one.
export CORNER = WC
export ASAP7_USE_VT ?= LVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Register arrays become word registers first, so that flops keep their RTL names
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_canonicalize.tcl
# No flop merged into another, so that each pairs with its RTL register
export SYNTH_KEEP_REGISTERS = 1
# The stock FAx1/HAxp5 adder map and ABC inside Yosys's synth give slow multipliers here.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# Floorplan
# The core is sized from the synthesized area until the RTL is frozen, then fixed here with
# CORE_WIDTH and CORE_HEIGHT. PLACED_GROWTH is placed over synthesized area, measured on the
# first three RTL versions (1.12 to 1.13).
export CORE_ASPECT = 1.4
# The outline, fixed at RTL freeze from the sizing below (8,995 um2 synthesized at M = 3)
export CORE_WIDTH = 163.026
export CORE_HEIGHT = 116.640
export PLACED_GROWTH = 1.12
export CORE_MARGIN = 1.08
export CORE_UTILIZATION_TARGET = 53
export CORE_UTILIZATION_TOLERANCE = 2
export LANE_SRAM = fakeram7_64x28
export MACRO_HALO = 2.0
# Free M4 tracks between the stacked SRAMs (12 at 0.048 um)
export MACRO_STACK_GAP = 0.576
export MACRO_ORIENTATION = R0
export PINS_SOUTH = clk rst_n tx_* rx_* out_* scan_*
export PINS_WEST = ring_in_*
export PINS_EAST = ring_out_*

# Power and layers
export MIN_ROUTING_LAYER = M2
# M5 straps of the core grid, which the clk pin's place avoids. They also carry the SRAMs'
# M4 supply bars, whose own resistance over a 5.4 um strap pitch left the column 1.15% down,
# so they stand every 2.7 um.
export STRAP_WIDTH = 0.12
export STRAP_SPACING = 0.072
export STRAP_PITCH = 2.7
export STRAP_OFFSET = 0.3
# clk sits midway between two strap pairs, so within one strap pitch of the middle
export CLOCK_PIN_TOLERANCE = 5.4
export MAX_ROUTING_LAYER = M6
export SUPPLY_PIN_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export TIMING_DRIVEN ?= 1
export PLACE_REPAIR_TIMING ?= 1

# Test and spares
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 0
export SPARE_SHARE = 3.6
export SPARE_TILE = 30
export SPARE_GATES = INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 AOI21x1 OAI21x1 OR4x1
# B1: a rounding cluster beside the low bits of each update part, and spare flops on an ungated
# leaf beside the ring node's status flags
export SPARE_UPDATE_FLOPS = *update_i* *update_q*
export SPARE_UPDATE_BITS = 13
export SPARE_OUTPUT_FLOPS = *u_ring_node/sticky* *clip_q* *u_lane_out*

# Clock tree, routing and finishing, in a file of their own so that a change there reruns
# only the stages after placement.
include $(dir $(DESIGN_CONFIG))finish.mk
