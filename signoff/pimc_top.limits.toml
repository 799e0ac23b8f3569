# Limits of the top level, from the specification.
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.017                  # 983.04 MHz, 16 times the antenna rate
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "tx_in_*"
modes = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = "rx_in_*"
modes = ["func"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "rx_out_*"
modes = ["func"]
output_ns = [0.0, 0.660]

[[goal]]
figure = "bench_cycles_per_sample"  # FIGURE cycles_per_sample, from the sustained workload
max = 16

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 747.252 x 186.840 um die, 4:1 with the lanes along the north edge
max = 139617
