# pimc_lane, scan shift
set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds scan_en high for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
# The top drives every lane pin from a port register through about a BUFx2 of repair buffering.
# The driver is left out when the lane's timing views are written, because write_timing_model
# would fold it into every arc of the view.
if {![info exists ::env(LANE_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
# A lane output sees the top's port register and up to 20 um of channel wire.
set_load 4 [all_outputs]

# Interfaces
# Every pin is registered next to it on both sides of the boundary, and 600 ps of the cycle
# belong to the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
