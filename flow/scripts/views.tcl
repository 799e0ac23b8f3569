# Abstract and timing view of one corner, for the level above or for integration

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/late_stage.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

# Only this corner's libraries are loaded. With several corners in one session every view
# gets the slow clock-to-output.
read_corner_libraries $corner
read_db $results/$::env(VIEW_SOURCE).odb
set ::clock_tree_built [expr {$::env(VIEW_SOURCE) ne "3_place"}]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $results/$::env(VIEW_SOURCE).spef]} {
  read_spef $results/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
