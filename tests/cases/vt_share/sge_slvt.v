// ============================================================================
// sge_slvt.v : deliberate test bug, netlist with two SLVT cells of three
// ============================================================================
module sge (a, b, y);
  input a;
  input b;
  output y;
  wire nand_out;
  wire inv_out;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(nand_out));
  INVx1_ASAP7_75t_SL    u_inv  (.A(nand_out), .Y(inv_out));
  BUFx2_ASAP7_75t_R     u_buf  (.A(inv_out), .Y(y));
endmodule
