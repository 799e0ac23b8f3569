# pimc_top, B1 stepping: A0's top database around four B1 lanes
include = "signoff/pimc_top.limits.toml"
design = "designs/pimc_top_b1.json"
patience = 4

# The top database is A0's own. Only the lane's views and GDS are B1's, so only the GDS is
# merged again.
[files]
synth = "build/pimc_top/results/asap7/pimc_top/base/1_synth.v"
odb = "build/b1/top/results/asap7/pimc_top/base/6_final.odb"
gds = "build/b1/top/results/asap7/pimc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/pimc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pimc_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "pimc_lane"
lef = "build/b1/views/pimc_lane.lef"
gds = "build/b1/lane/results/asap7/pimc_lane/base/6_final.gds"
lib = { slow = "build/b1/views/pimc_lane_slow.lib", typical = "build/b1/views/pimc_lane_typical.lib", fast = "build/b1/views/pimc_lane_fast.lib" }
report = "build/signoff/pimc_lane_b1/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters through the two-stage synchronizer in pimc_reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name = "tx_in_*"
modes = ["shift"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = "rx_in_*"
modes = ["shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "rx_out_*"
modes = ["shift"]
output_ns = [0.0, 0.660]

# No top cell, wire or pin may differ from A0's top. The start is A0's final DEF, which the same
# final stage writes beside its database: the command will not take a start whose database is
# byte for byte the final one, and B1's top database is A0's, copied.
[frozen]
start = "build/pimc_top/results/asap7/pimc_top/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "B1 changes the lane alone, so the top database is A0's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
