// ============================================================================
// sge_scan.v : small scan-stitched netlist with sixteen chains
// ============================================================================
module sge (core_clk, ctl_clk, scan_en, scan_in, scan_out, data_in);
  input core_clk;
  input ctl_clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input data_in;
  wire gated_clk;
  wire chain0_stage0;
  wire chain0_stage1;
  wire chain0_stage1_n;
  wire chain15_stage0;

  // Chain 0: three flops, one behind a clock gate, one inverter
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \chain0.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_stage0));
  SDFHx1_ASAP7_75t_R \chain0.flop[1]  (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(chain0_stage0), .QN(chain0_stage1));
  INVx1_ASAP7_75t_R u_invert (.A(chain0_stage1), .Y(chain0_stage1_n));
  SDFHx1_ASAP7_75t_L \chain0.flop[2]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(chain0_stage1_n), .QN(scan_out[0]));

  // Chains 1 to 14: one flop each
  SDFHx1_ASAP7_75t_R \chain1.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R \chain2.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R \chain3.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R \chain4.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R \chain5.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R \chain6.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R \chain7.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R \chain8.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R \chain9.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R \chain10.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R \chain11.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R \chain12.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R \chain13.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R \chain14.flop[0]  (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));

  // Chain 15: two flops on the control clock
  SDFHx1_ASAP7_75t_SL \chain15.flop[0]  (.CLK(ctl_clk), .D(data_in), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_stage0));
  SDFHx1_ASAP7_75t_R \chain15.flop[1]  (.CLK(ctl_clk), .D(data_in), .SE(scan_en), .SI(chain15_stage0), .QN(scan_out[15]));
endmodule
