# pimc_top C0, stages after placement: A0's, and the cell of the TX SRAM gates
include $(PROJECT_ROOT)/flow/pimc_top/finish.mk

# Clock tree
# A0's tree script runs inside clock.tcl, and sram_gates.tcl then puts each TX SRAM's clock gate
# at its macro, sized to this cell.
export CTS_SRAM_GATE = ICGx4_ASAP7_75t_L
