# Lane register bits that synthesis may drop, for eco/c0_flops.py --netlist
# NAME KIND REASON, KIND one of
#   unused    no logic reads the bit, so synthesis removes its flop
#   constant  the bit loads the same value whatever the inputs, so synthesis ties it off
#   copy      the bit always loads the value of another bit, so synthesis merges the two flops
# A read copy in a register without reset would let the RTL start with the two bits apart,
# which the netlist can't hold. Such registers are declared at the width their values need, so
# no copy is listed here.

# lane
start_delay[4]                           unused    lattice_start is read only by the latency checks, which synthesis leaves out

# basis
u_basis.g_slice[3].partial[24]           unused    slice 3 enters the 40-bit product at bit 16, so bit 24 falls off the top; synthesis first merges it with bit 23, whose sign it copies
u_basis.rotation_k1[33]                  unused    xr_q and xr_i keep bits 32:15 of their sums, which bit 33 of an addend does not reach

# lattice
u_lattice.square_high_i[1]               constant  bit 1 of a square is always 0
u_lattice.square_high_q[1]               constant  bit 1 of a square is always 0
u_lattice.square_low_i[1]                constant  bit 1 of a square is always 0
u_lattice.square_low_q[1]                constant  bit 1 of a square is always 0
u_lattice.u_rmul.high_high[16:15]        unused    the sum takes high_high 16 bits up in 31 bits, so bits 16:15 fall off the top
u_lattice.u_rmul.high_low[16]            constant  the product of two 8-bit unsigned parts fits in 16 bits
u_lattice.u_rmul.low_low[16]             constant  the product of two 8-bit unsigned parts fits in 16 bits

# NLMS bank
u_nlms.carry_i[2]                        constant  three 18-bit unsigned parts add up to less than 2^20
u_nlms.carry_q[2]                        constant  three 18-bit unsigned parts add up to less than 2^20
u_nlms.energy[32]                        constant  three times the 30-bit power sum fits in 32 bits
u_nlms.exponent[5]                       constant  the leading one of energy lies at bit 31 or below, since energy[32] is 0
u_nlms.recip_exponent[5]                 constant  loads exponent, whose bit 5 is 0, and resets to 9
u_nlms.small_a[16]                       constant  every operand A (mantissa, newton_factor, recip) is a 16-bit unsigned value
u_nlms.small_low[23:22]                  constant  a 16-bit unsigned A times a 6-bit unsigned part fits in 22 bits
u_nlms.small_middle[23:22]               constant  a 16-bit unsigned A times a 6-bit unsigned part fits in 22 bits
u_nlms.small_high[23:22]                 unused    the product takes small_high 12 bits up in 34 bits, so bits 23:22 fall off the top; synthesis first merges them with bit 21, whose sign they copy
u_nlms.g_engine[*].u_engine.a_high[29:28]  unused  the product takes a_high 10 bits up in 38 bits, so bits 29:28 fall off the top; synthesis first merges them with bit 27, whose sign they copy
u_nlms.g_engine[*].u_engine.b_high[29:28]  unused  as a_high

# register node: bits above each register's width, masked on write and 0 from reset
u_ring_node.written[2][15:13]            constant  LATTICE_CTRL has 13 bits
u_ring_node.applied[2][15:13]            constant  LATTICE_CTRL has 13 bits
u_ring_node.written[3][15:8]             constant  NLMS_CTRL has 8 bits
u_ring_node.applied[3][15:8]             constant  NLMS_CTRL has 8 bits
u_ring_node.written[4:15][15:6]          constant  each TAP_DELAY register has 6 bits
u_ring_node.applied[4:15][15:6]          constant  each TAP_DELAY register has 6 bits
