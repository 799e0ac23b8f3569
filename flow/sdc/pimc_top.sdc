# pimc_top, flow constraints for synthesis and layout
set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 1017 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en stays free here so that shift paths get hold repair in the flow. It changes only
# between shift and capture, with idle cycles around the change, so its setup is given four cycles.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# Port drivers and loads
# The radio's front-end logic drives every port through about a BUFx4. The driver is left
# out when the top's timing views are written, because write_timing_model would fold it into
# every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# Each output sees about 10 fF of wire and input pins beyond the edge.
set_load 10 [all_outputs]

# Slew limit
# The lanes' views carry no transition limit on their pins, so without this the long scan and
# data wires across the strip to a lane pin stay unbuffered (907 ps of slew seen at u_lane3).
set_max_transition 250 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Flow margin on input hold
# Global-route estimates put up to 39 ps more delay on a long port net than extraction finds
# (scan_in[18] to the RX staging register, record 'Top closure run'), and the flow repairs hold
# on those estimates. Hold repair therefore sees the inputs 30 ps earlier than their budget.
# Sign-off's SDCs and the timing views keep the budget of 0.
set early [expr {[info exists ::env(TIMING_VIEW)] ? 0 : -30}]

# TX interface, west edge
set_input_delay {*}$outside -max 460 [get_ports tx_in_*]
set_input_delay {*}$outside -min $early [get_ports tx_in_*]

# RX interface, east edge
# The RX DFE sits across the die, so both directions get 660 ps outside.
set_input_delay {*}$outside -max 660 [get_ports rx_in_*]
set_input_delay {*}$outside -min $early [get_ports rx_in_*]
set_output_delay {*}$outside -max 660 [get_ports rx_out_*]
set_output_delay {*}$outside -min 0 [get_ports rx_out_*]

# Scan chains and enable, south edge
# The chains are idle in functional mode. Their ports get half a cycle so that no endpoint is
# left unconstrained.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min $early [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min $early [get_ports scan_en]

# Reset
# rst_n is asynchronous to clk and enters through the two-flop synchronizer in pimc_reset. It is
# bounded to one period from the port instead of a budget, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1017
set_false_path -hold -from [get_ports rst_n]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The TX SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
