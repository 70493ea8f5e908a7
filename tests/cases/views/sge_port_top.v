// ============================================================================
// sge_port_top.v : the port model in a top
// ============================================================================
module sge_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  sge_model u_model (.core_clk(core_clk), .data_in(data_in), .data_out(data_out));
endmodule
