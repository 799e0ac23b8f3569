# pimc_top taps and power grid, M1 to M7

source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
load_stage 2_1_floorplan.odb

# Taps and end caps
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The strip gets the lane's own pattern of rails and M5/M6 straps. M7 straps run over the whole
# die, lanes included, and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the via spacing rule, so its cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lanes
# Each lane's supply pins are its M6 straps, joined from the M7 straps above.
# A lane's south edge, and so its halo's edge, falls on a row boundary. The core grid's M5 straps
# end at the halo, where they cannot take a via onto the VSS rail on that boundary, which is then
# fed only from the channels between lanes. The halo is half a row smaller at the south, so the
# straps cross that rail.
set south_halo [expr {$halo - 0.135}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pimc_lane \
  -halo [list $halo $south_halo $halo $halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# TX SRAMs
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_power
