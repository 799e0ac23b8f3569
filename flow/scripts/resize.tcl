# Electrical repair and early setup repair on the placed netlist

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage 3_3_chains.odb

estimate_parasitics -placement
set before [sta::network_leaf_instance_count]
repair_design -slew_margin 20 -cap_margin 20
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_pin_swap
}
puts "resize: instances $before -> [sta::network_leaf_instance_count]"

save_stage 3_4_resize
