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
# Every B1 net whose only change under M1 is new VIA12 cuts, each inside A0's M1 (make b1-cuts)
except = [
  "b1_clip_clear", "b1_clip_event", "b1_clip_flag", "b1_clip_next", "b1_clip_status",
  "b1_not_status", "b1_not_status_or_write", "b1_round_i_any_four0", "b1_round_i_any_four1",
  "b1_round_i_any_four2", "b1_round_i_lsb", "b1_round_i_none_high", "b1_round_i_none_low",
  "b1_round_i_none_pair0", "b1_round_i_none_pair1", "b1_round_i_none_pair2",
  "b1_round_i_none_pair3", "b1_round_i_none_pair4", "b1_round_i_none_pair5",
  "b1_round_q_any_four0", "b1_round_q_any_four1", "b1_round_q_any_four2", "b1_round_q_lsb",
  "b1_round_q_none_high", "b1_round_q_none_low", "b1_round_q_none_pair0", "b1_round_q_none_pair1",
  "b1_round_q_none_pair2", "b1_round_q_none_pair3", "b1_round_q_none_pair4",
  "b1_round_q_none_pair5", "net120", "spare_output_tie_lo", "spare_set30_tie_lo",
  "spare_set47_tie_lo", "spare_set48_tie_lo", "spare_set65_tie_lo", "spare_set66_tie_lo",
  "spare_set172_tie_lo", "spare_set173_tie_lo", "spare_set191_tie_lo", "spare_set192_tie_lo",
  "spare_set194_tie_lo", "spare_set195_tie_lo", "spare_set196_tie_lo", "spare_set210_tie_lo",
  "spare_set214_tie_lo", "u_lattice/update_i[0]", "u_lattice/update_i[1]", "u_lattice/update_i[2]",
  "u_lattice/update_i[3]", "u_lattice/update_i[4]", "u_lattice/update_i[5]",
  "u_lattice/update_i[6]", "u_lattice/update_i[7]", "u_lattice/update_i[8]",
  "u_lattice/update_i[9]", "u_lattice/update_i[10]", "u_lattice/update_i[11]",
  "u_lattice/update_q[0]", "u_lattice/update_q[1]", "u_lattice/update_q[2]",
  "u_lattice/update_q[3]", "u_lattice/update_q[4]", "u_lattice/update_q[5]",
  "u_lattice/update_q[6]", "u_lattice/update_q[7]", "u_lattice/update_q[8]",
  "u_lattice/update_q[9]", "u_lattice/update_q[10]", "u_lattice/update_q[11]",
  "u_ring_node/_0000_", "u_ring_node/_0351_",
]
reason = "B1 is a metal-only stepping, so the base masks and M1 are those of A0. The check counts each via under its bottom layer, so a new VIA12 reads as a change of M1, but V1 is not a frozen mask. Each net excepted gains VIA12 cuts and nothing else under M1: every cut lies inside A0's M1, no A0 cut is removed or moved and no M1 wire is added (make b1-cuts), and the M1 mask itself is held by the XOR of make b1-xor"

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
