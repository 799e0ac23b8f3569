# pimc_lane C0, stages after placement: A0's, and the cell of the SRAM gates
include $(PROJECT_ROOT)/flow/pimc_lane/finish.mk

# Clock tree
# sram_gates.tcl puts each SRAM's clock gate at its macro and sizes it to this cell.
export CTS_SRAM_GATE = ICGx4_ASAP7_75t_L
