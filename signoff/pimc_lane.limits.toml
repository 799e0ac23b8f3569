# Limits of the lane partition, from the specification.
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000 cells at M = 4

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x28 = 1.2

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

[[goal]]
figure = "bench_cycles_per_sample"  # FIGURE cycles_per_sample, from the sustained workload
max = 16

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 165.186 x 118.800 um die, 53% utilization at 1.4:1
max = 19625
