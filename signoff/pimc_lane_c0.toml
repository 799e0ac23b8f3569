# pimc_lane, revision C0: A0's function and ports with B1's two changes, resynthesized smaller
include = "signoff/pimc_lane.limits.toml"
design = "designs/pimc_lane_c0.json"
patience = 3

[files]
synth = "build/c0/flow/pimc_lane/results/asap7/pimc_lane/base/1_synth.v"
odb = "build/c0/flow/pimc_lane/results/asap7/pimc_lane/base/6_final.odb"
gds = "build/c0/flow/pimc_lane/results/asap7/pimc_lane/base/6_final.gds"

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

# C0 targets against A0's signed-off lane (70,549 cells, 9,695 um2, 40.37 mW)
[[goal]]
figure = "synth_cells"
max = 56000

[[goal]]
figure = "cell_area_um2"
max = 8530

# Power recovery: a quarter off release 2.0's 35.68 mW at the held workload
[[goal]]
figure = "power_mw"
max = 26.8

[[goal]]
figure = "die_area_um2"             # C0 outline fixed at C0's RTL freeze: 146.232 x 105.030 um die
max = 15359
