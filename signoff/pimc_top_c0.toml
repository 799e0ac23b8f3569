# pimc_top, revision C0: A0's top RTL and settings around four C0 lanes, in an outline of its own
include = "signoff/pimc_top.limits.toml"
design = "designs/pimc_top_c0.json"
patience = 4

[files]
synth = "build/c0/flow/pimc_top/results/asap7/pimc_top/base/1_synth.v"
odb = "build/c0/flow/pimc_top/results/asap7/pimc_top/base/6_final.odb"
gds = "build/c0/flow/pimc_top/results/asap7/pimc_top/base/6_final.gds"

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
lef = "build/c0/flow/views/pimc_lane.lef"
gds = "build/c0/flow/pimc_lane/results/asap7/pimc_lane/base/6_final.gds"
lib = { slow = "build/c0/flow/views/pimc_lane_slow.lib", typical = "build/c0/flow/views/pimc_lane_typical.lib", fast = "build/c0/flow/views/pimc_lane_fast.lib" }
report = "build/signoff/pimc_lane_c0/report.json"

# C0 outline fixed at C0's RTL freeze: 671.436 x 168.750 um die, lanes along the north edge
[[goal]]
figure = "die_area_um2"
max = 113305

# Power recovery: a quarter off release 2.0's 169.07 mW at the held workload
[[goal]]
figure = "power_mw"
max = 126.8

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
