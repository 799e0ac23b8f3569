// Flop map for C0 synthesis: each register on DFFHQNx1 with its inverter on D, so the cell holds the complement
module $_DFF_P_ (input D, input C, output Q);
  wire d_n;
  \$_NOT_ d_inv (.A(D), .Y(d_n));
  // The cell is named REGISTER$_DFF_P_.turned, not after its register alone. Sign-off pairs a
  // flop with its RTL register by instance name before net name, and by instance name it takes
  // the stored complement for the value; by the QN net, which carries the register's name, it
  // pairs the two as inverse.
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_.turned (.CLK(C), .D(d_n), .QN(Q));
endmodule
