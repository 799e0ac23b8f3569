# pimc_lane, revision C0
# A0's settings, with the C0 sources, other synthesis maps and an outline sized to the smaller netlist

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources as the C0 design file lists them
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/, $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/pimc_lane_c0.json))

# A0's file also reads finish.mk beside this one, which takes A0's.
include $(PROJECT_ROOT)/flow/pimc_lane/config.mk

# Synthesis
# The kit's FAx1 and HAxp5 adders under Sklansky carry trees, and flops turned so that their
# inverter sits on D, where ABC folds it into the logic ahead. On A0's RTL this took 17.6% of the
# cells away at 12 ps less synthesized slack. HAxp5 is on the dont-use list but comes in through
# the adder map, so repair cannot resize it. A turned flop holds the complement of its register.
export ADDER_MAP_FILE = $(PLATFORM_DIR)/yoSys/cells_adders_$(PRIMARY_VT_TAG).v
export SYNTH_OPERATIONS_ARGS = -extra-map +/choices/sklansky.v
export DFF_MAP_FILE = $(PROJECT_ROOT)/flow/pimc_lane_c0/flop_map.v

# Floorplan
# Sized as A0's, from the synthesized area at A0's growth, utilization and aspect: 7,011 um2
# (LEF, SRAMs included) x 1.12 / 0.53 = 14,816 um2, or 381 rows by 2,668 sites. The SRAM column
# (25.7 um high) and the pin regions still fit, so pins, chains, spares and clock stay A0's.
export CORE_WIDTH = 144.072
export CORE_HEIGHT = 102.870

# Power grid
# Each SRAM takes its supply through M4 bars, which the M5 straps cross and the M6 straps feed,
# so its drop depends on where the column stands against both strap grids. On this outline A0's
# offsets left the top SRAM 1.22% down at sign-off. These offsets put both grids where A0's
# stand against the column, half an M5 pitch east and 2.43 um higher on M6, which sign-off's
# solver reads at 0.82% on the power stage, as in A0. C0 has its own power.tcl for the M6 offset.
export STRAP_OFFSET = 1.65
export M6_STRAP_OFFSET = 2.943
