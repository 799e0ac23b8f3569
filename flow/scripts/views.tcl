# Lane abstract and timing view of one corner for the top

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# Only this corner's libraries are loaded. With several corners in one session every view
# gets the slow clock-to-output.
read_corner_libraries $corner
read_db $results/$::env(VIEW_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name pimc_lane_$corner -cell_name pimc_lane $views/pimc_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pimc_lane.lef
}
