// ============================================================================
// sge_stage.v : deliberate test bug, waiter read data restaged
// ============================================================================
// Slice 0 registers the bank select output before its next-link bit, slice 1
// is built as intended but timed at too short a period, and slices 2 and 3
// are missing.
module sge (core_clk, enable, address, select, link_out);
  input core_clk;
  input enable;
  input [6:0] address;
  input [1:0] select;
  output [1:0] link_out;
  wire [63:0] \gen_slice[0].bank0_data ;
  wire [63:0] \gen_slice[0].bank1_data ;
  wire [63:0] \gen_slice[1].bank0_data ;
  wire [63:0] \gen_slice[1].bank1_data ;
  wire select0_n;
  wire select1_n;
  wire mux0;
  wire mux1;
  wire stage0_n;
  wire stage0;

  // Slice 0, with an added stage
  fakeram7_128x64 \gen_slice[0].u_slice.u_store.u_bank0.u_macro  (.clk(core_clk), .ce_in(enable), .we_in(1'b0),
    .addr_in(address), .wd_in(64'b0), .rd_out(\gen_slice[0].bank0_data ));
  fakeram7_128x64 \gen_slice[0].u_slice.u_store.u_bank1.u_macro  (.clk(core_clk), .ce_in(enable), .we_in(1'b0),
    .addr_in(address), .wd_in(64'b0), .rd_out(\gen_slice[0].bank1_data ));
  INVx1_ASAP7_75t_R \gen_slice[0].u_slice.select_inv  (.A(select[0]), .Y(select0_n));
  AO22x1_ASAP7_75t_R \gen_slice[0].u_slice.bank_mux  (.A1(select0_n), .A2(\gen_slice[0].bank0_data [40]),
    .B1(select[0]), .B2(\gen_slice[0].bank1_data [40]), .Y(mux0));
  DFFHQNx1_ASAP7_75t_R \gen_slice[0].u_slice.read_stage  (.CLK(core_clk), .D(mux0), .QN(stage0_n));
  INVx1_ASAP7_75t_R \gen_slice[0].u_slice.stage_inv  (.A(stage0_n), .Y(stage0));
  DFFHQNx1_ASAP7_75t_R \gen_slice[0].u_slice.next_link[0]  (.CLK(core_clk), .D(stage0), .QN(link_out[0]));

  // Slice 1, direct
  fakeram7_128x64 \gen_slice[1].u_slice.u_store.u_bank0.u_macro  (.clk(core_clk), .ce_in(enable), .we_in(1'b0),
    .addr_in(address), .wd_in(64'b0), .rd_out(\gen_slice[1].bank0_data ));
  fakeram7_128x64 \gen_slice[1].u_slice.u_store.u_bank1.u_macro  (.clk(core_clk), .ce_in(enable), .we_in(1'b0),
    .addr_in(address), .wd_in(64'b0), .rd_out(\gen_slice[1].bank1_data ));
  INVx1_ASAP7_75t_R \gen_slice[1].u_slice.select_inv  (.A(select[1]), .Y(select1_n));
  AO22x1_ASAP7_75t_R \gen_slice[1].u_slice.bank_mux  (.A1(select1_n), .A2(\gen_slice[1].bank0_data [40]),
    .B1(select[1]), .B2(\gen_slice[1].bank1_data [40]), .Y(mux1));
  DFFHQNx1_ASAP7_75t_R \gen_slice[1].u_slice.next_link[0]  (.CLK(core_clk), .D(mux1), .QN(link_out[1]));
endmodule
