// ============================================================================
// sge.sv : gather and merge engine, top level
// ============================================================================
module sge
  import sge_pkg::*;
(
  // Clocks, resets and scan
  input  logic          core_clk,
  input  logic          ctl_clk,
  input  logic          core_rst_n,
  input  logic          ctl_rst_n,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // Streams, west edge
  input  logic [15:0]   st_valid,
  input  logic [15:0]   st_last,
  input  logic [511:0]  st_col,
  input  logic [383:0]  st_row,
  input  logic [255:0]  st_value,
  output logic [15:0]   st_ready,

  // Vector requests and responses, north edge
  output logic          vreq_valid,
  input  logic          vreq_ready,
  output logic [6:0]    vreq_tag,
  output logic [31:0]   vreq_col,
  input  logic [1:0]    vrsp_valid,
  output logic [1:0]    vrsp_ready,
  input  logic [13:0]   vrsp_tag,
  input  logic [31:0]   vrsp_value,

  // Products, east edge
  output logic [3:0]    prod_valid,
  input  logic [3:0]    prod_ready,
  output logic [95:0]   prod_row,
  output logic [127:0]  prod_value,

  // AXI4-Lite, south edge
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

endmodule
