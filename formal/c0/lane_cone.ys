# Branch 1's delay line reaches the C0 lane's outputs only through the engines' tap registers
read_slang --top pimc_lane --ignore-assertions formal/models/boxes_ram.sv formal/models/cell_models.sv rtl/pimc_pkg.sv rtl/pimc_clock_gate.sv rtl/pimc_sram_64x28.sv rtl/pimc_sine_table.sv rtl/c0/pimc_basis.sv rtl/c0/pimc_lattice_product.sv rtl/c0/pimc_lattice_cmul.sv rtl/c0/pimc_lattice_rmul.sv rtl/c0/pimc_lattice.sv rtl/c0/pimc_delay_line.sv rtl/c0/pimc_nlms_engine.sv rtl/c0/pimc_nlms.sv rtl/c0/pimc_lane_out.sv rtl/c0/pimc_ring_node.sv rtl/c0/pimc_lane.sv
hierarchy -top pimc_lane
proc
flatten
opt_clean
select -set lane_outputs o:*
select -set branch1 w:g_branch[1].u_delay_line.* c:g_branch[1].u_delay_line.* %u
select -set tap_registers w:u_nlms.g_engine[*].u_engine.g_parity[*].g_branch[1].hold_q
select -assert-count 6 @tap_registers

# the query must find the delay line before the cut
select -assert-min 1 @lane_outputs %ci* @branch1 %i
expose -cut @tap_registers
select -assert-none @lane_outputs %ci* @branch1 %i
