# pimc_top, revision C0: A0's top around four C0 lanes

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources as the C0 top's design file lists them
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/, $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/pimc_top_c0.json))

# A0's file also reads finish.mk beside this one, which takes A0's.
include $(PROJECT_ROOT)/flow/pimc_top/config.mk

# Outline
# A0's formula on the C0 lane (146.232 x 105.030 um) gives a die 671.436 um wide, and 614 core
# rows at 4:1. We take 617 rows (168.750 um, 3.98:1), where the lanes' south edge, 228 rows up,
# is a row boundary on the 0.048 um grid that the lanes are placed on: that needs a row number
# of 4 modulo 8. The power grid trims the halo by half a row on that assumption.
export DIE_WIDTH = 671.436
export DIE_HEIGHT = 168.750

# Channels between lanes
# The spare lattice covers every 30 um tile of rows, anchored at the core origin. With A0's
# LANE_CHANNEL of 10 (10.152 um on this outline) the channel between u_lane1 and u_lane2 crossed
# the tile boundary at 360 um with 1.44 um of free rows (beyond the 2.16 um halos) in tile 11,
# too narrow for a spare set, so four tiles held no spare flop (spare_report). A setting of 9
# gives channels of 9.288 um, each of whose 4.97 um of free rows lies inside one tile, and leaves
# 14.296 um between the TX SRAM row and u_lane0.
export LANE_CHANNEL = 9
