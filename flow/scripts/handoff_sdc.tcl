# The SDC of one mode for hand-off, with every reference resolved on the final database
# The mode SDCs take the registers' mean clock arrival from a helper of the sign-off tool
# (at_mean_arrival), which an integrator does not have. Written by OpenSTA after reading the
# mode's SDC on the final database with the slow corner, the file holds the resolved values.

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_corner_libraries slow
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff_sdc: wrote $::env(HANDOFF_OUT)"
