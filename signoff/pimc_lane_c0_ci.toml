# pimc_lane, revision C0, for CI's mutant run: the draw only from the units that C0 changes
include = "signoff/pimc_lane_c0.toml"

[[mutants.keep]]
module = "pimc_clock_gate"
reason = "A0's file, unchanged in C0; A0's lane-design run draws from it"

[[mutants.keep]]
module = "pimc_sine_table"
reason = "A0's file, unchanged in C0; A0's lane-design run draws from it"
