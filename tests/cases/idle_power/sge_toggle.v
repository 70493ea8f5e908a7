// ============================================================================
// sge_toggle.v : two flops and an inverter for the power cases
// ============================================================================
module sge (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire first_n;
  wire first;

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(core_clk), .D(data_in), .QN(first_n));
  INVx1_ASAP7_75t_R u_invert (.A(first_n), .Y(first));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(core_clk), .D(first), .QN(data_out));
endmodule
