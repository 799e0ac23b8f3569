// Flop map for C0 synthesis: each register on DFFHQNx1 with its inverter on D, so the cell holds the complement
module $_DFF_P_ (input D, input C, output Q);
  wire d_n;
  \$_NOT_ d_inv (.A(D), .Y(d_n));
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(d_n), .QN(Q));
endmodule
