# Global placement, timing-driven against the slow corner

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage 2_3_scan.odb

set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage 3_1_gplace
