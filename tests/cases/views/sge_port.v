// ============================================================================
// sge_port.v : one flop driving an output port through a buffer
// ============================================================================
module sge (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire flop_n;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(data_in), .QN(flop_n));
  BUFx2_ASAP7_75t_R u_drive (.A(flop_n), .Y(data_out));
endmodule
