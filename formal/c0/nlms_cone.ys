# The C0 NLMS reads its engines' accumulators only into carry and high_sum, which load with sum_load
read_slang --top pimc_nlms --ignore-assertions formal/models/boxes.sv formal/models/cell_models.sv rtl/pimc_pkg.sv rtl/pimc_clock_gate.sv rtl/c0/pimc_nlms.sv
hierarchy -top pimc_nlms
proc
flatten
expose -evert pimc_nlms/t:pimc_nlms_engine
opt_clean
opt_dff
select -set accumulators i:*acc_?
select -assert-count 6 @accumulators

# logic between the accumulators and the next flops, and those flops
select -set combinational @accumulators %co*:-$dff:-$dffe:-$sdff:-$sdffe:-$sdffce:-$adff:-$aldff
select -set readers @combinational %co1 t:$*dff* %i
select -assert-none @combinational o:* %i
select -assert-count 4 @readers
select -assert-count 4 w:carry_i w:carry_q w:high_sum_i w:high_sum_q %u %u %u %ci1 @readers %i
select -assert-count 4 @readers w:sum_load %co1:+[EN] %i
