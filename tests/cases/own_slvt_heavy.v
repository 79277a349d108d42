// ============================================================================
// own_slvt_heavy.v
// Netlist with too many SLVT cells
// ============================================================================

// Four of the six logic cells are SLVT (67%), so the SLVT share check must
// refuse it. The tap cell is left out of the count.
module own_slvt_heavy (
  input  a,
  input  b,
  input  clk,
  output q
);

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  TAPCELL_ASAP7_75t_L u_tap ();
  INVx1_ASAP7_75t_SL  u_inv   (.A(a),  .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n1), .B(b),  .Y(n2));
  BUFx2_ASAP7_75t_SL  u_buf   (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL u_and   (.A(n3), .B(a),  .Y(n4));
  INVx1_ASAP7_75t_L   u_out   (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n5), .QN(q));

endmodule
