# pimc_lane, B1 stepping: A0's routed lane with the rounding and clip flag change built from spares
include = "signoff/pimc_lane.limits.toml"
design = "designs/pimc_lane_b1.json"
patience = 3

[files]
synth = "build/b1/synth/results/asap7/pimc_lane/base/1_synth.v"
odb = "build/b1/lane/results/asap7/pimc_lane/base/6_final.odb"
gds = "build/b1/lane/results/asap7/pimc_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/pimc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pimc_lane_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# A0's lane, as B1 was cut from it
[frozen]
start = "build/pimc_lane/results/asap7/pimc_lane/base/6_final.odb"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "B1 is a metal-only stepping, so the base masks and M1 are those of A0"

# A metal-only change adds, removes, resizes and moves no cell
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
