# pimc_lane, stages after placement

# Clock tree and repair
# Margins are in ps.
export CTS_DETACHED_MACROS = $(LANE_SRAM)
export CTS_BUFFER_SIZES = 4 8 12
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_SRAM_BUFFER = BUFx4_ASAP7_75t_L
# SRAM clock buffers hang two stages above their writers' branch, so the SRAMs capture early
export CTS_SRAM_TAP_LEVELS = 2
export CTS_BALANCE_LEVELS = 0
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_DELAY_PER_BUFFER = 22
export SETUP_MARGIN = 5
export HOLD_MARGIN = 10
export HOLD_BUFFER_PERCENT = 100
# Repair on extracted parasitics after routing keeps this much hold slack at both corners.
export ECO_HOLD_MARGIN = 5

# Routing
# Adjustments are the share of each layer's tracks kept from global routing.
export ROUTING_ADJUSTMENT = M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2
export ROUTE_ITERATIONS = 64

# Vt flavours that repair may swap to from the clock tree on
export REPAIR_VT = SLVT

# GDS
# The platform merges only the first Vt's cell layouts, so those of the repair flavours are added.
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
