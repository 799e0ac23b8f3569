# pimc_top, stages after placement

# Clock tree and repair
# The lanes stay on the tree as macro sinks, balanced by the insertion delay in their views.
# Margins are in ps.
export CTS_DETACHED_MACROS = fakeram7_256x32
export CTS_BUFFER_SIZES = 4 8 12
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export CTS_SRAM_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BALANCE_LEVELS = 0
# No wide-spacing rule on the nets the tree builder makes: with it the router found no access to
# the lanes' M5 clock pins inside their abstracts (DRT-0073). The trunk takes its own rule
# (CLOCK_TRUNK_NDR), which stops short of the taps.
export CTS_NDR = none
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_DELAY_PER_BUFFER = 22
# Own trunk along the strip below the lanes, with the tree builder below its taps. Repeaters
# stand at most CLOCK_TRUNK_SPACING um apart, and the strip is cut into CLOCK_TAPS stretches.
export CTS_SCRIPT = flow/scripts/top_clock.tcl
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 120
export CLOCK_TAPS = 16
# Sizes the taps are trimmed among, how far (ps) the trim can move a tap, and where between a
# lane's earliest (0) and latest flop (1) the lane counts. 0.84 is the lane's mean flop at SS.
export CLOCK_TAP_SIZES = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_TRIM_REACH = 7
export CLOCK_LANE_POINT = 0.84
export CLOCK_TRUNK_NDR = 1
export SETUP_MARGIN = 5
export HOLD_MARGIN = 10
export HOLD_BUFFER_PERCENT = 100
# Repair on extracted parasitics after routing keeps this much hold slack at both corners.
export ECO_HOLD_MARGIN = 5
# Slew and capacitance margin of the repair at global routing, in percent. A 140 um net in
# u_tx_align had 26.2 fF estimated and 32.4 fF extracted, and missed the 250 ps slew limit.
export REPAIR_MARGIN = 25

# Routing
# Adjustments are the share of each layer's tracks kept from global routing.
export ROUTING_ADJUSTMENT = M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
export ROUTE_ITERATIONS = 64

# Vt flavours that repair may swap to from the clock tree on
export REPAIR_VT = SLVT

# GDS
# The platform merges only the first Vt's cell layouts, so those of the repair flavours are added,
# and the lanes come from their own routed GDS.
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(LANE_VIEWS)/pimc_lane.gds
