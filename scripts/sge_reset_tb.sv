// ============================================================================
// sge_reset_tb.sv : four-state power-up and reset testbench
// ============================================================================
`timescale 1ps / 1ps

module sge_reset_tb;

  localparam int CORE_HALF     = 455;
  localparam int RESET_CYCLES  = 12;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES   = 24;
  localparam int AXI_TIMEOUT   = 40;
  localparam int ENABLE_CYCLES = 24;
  localparam int OUTPUTS       = 9;

  // Ports
  logic           core_clk = 1'b0;
  logic           ctl_clk  = 1'b0;
  logic           core_rst_n = 1'b0;
  logic           ctl_rst_n  = 1'b0;
  logic           scan_en  = 1'b0;
  logic [15:0]    scan_in  = '0;
  logic [15:0]    scan_out;
  logic [15:0]    st_valid = '0;
  logic [15:0]    st_last  = '0;
  logic [511:0]   st_col   = '0;
  logic [383:0]   st_row   = '0;
  logic [255:0]   st_value = '0;
  logic [15:0]    st_ready;
  logic           vreq_valid;
  logic           vreq_ready = 1'b1;
  logic [6:0]     vreq_tag;
  logic [31:0]    vreq_col;
  logic [1:0]     vrsp_valid = '0;
  logic [1:0]     vrsp_ready;
  logic [13:0]    vrsp_tag   = '0;
  logic [31:0]    vrsp_value = '0;
  logic [3:0]     prod_valid;
  logic [3:0]     prod_ready = '1;
  logic [95:0]    prod_row;
  logic [127:0]   prod_value;
  logic           s_axi_awvalid = 1'b0;
  logic           s_axi_awready;
  logic [11:0]    s_axi_awaddr  = '0;
  logic [2:0]     s_axi_awprot  = '0;
  logic           s_axi_wvalid  = 1'b0;
  logic           s_axi_wready;
  logic [31:0]    s_axi_wdata   = '0;
  logic [3:0]     s_axi_wstrb   = '0;
  logic           s_axi_bvalid;
  logic           s_axi_bready  = 1'b1;
  logic [1:0]     s_axi_bresp;
  logic           s_axi_arvalid = 1'b0;
  logic           s_axi_arready;
  logic [11:0]    s_axi_araddr  = '0;
  logic [2:0]     s_axi_arprot  = '0;
  logic           s_axi_rvalid;
  logic           s_axi_rready  = 1'b1;
  logic [31:0]    s_axi_rdata;
  logic [1:0]     s_axi_rresp;

  sge dut (.*);

  // Clocks
  // ctl_clk rises with every other core_clk edge
  always #(CORE_HALF) core_clk = !core_clk;
  always #(2 * CORE_HALF) ctl_clk = !ctl_clk;

  // Control outputs
  string       names [OUTPUTS] = '{"st_ready", "vrsp_ready", "vreq_valid", "prod_valid",
                                   "s_axi_awready", "s_axi_wready", "s_axi_arready",
                                   "s_axi_bvalid", "s_axi_rvalid"};
  logic [15:0] values [OUTPUTS];
  int          widths [OUTPUTS] = '{16, 2, 1, 4, 1, 1, 1, 1, 1};
  longint      first_unknown [OUTPUTS];
  logic [15:0] unknown_bits [OUTPUTS];
  string       window = "";

  always_comb begin
    values[0] = st_ready;
    values[1] = {14'b0, vrsp_ready};
    values[2] = {15'b0, vreq_valid};
    values[3] = {12'b0, prod_valid};
    values[4] = {15'b0, s_axi_awready};
    values[5] = {15'b0, s_axi_wready};
    values[6] = {15'b0, s_axi_arready};
    values[7] = {15'b0, s_axi_bvalid};
    values[8] = {15'b0, s_axi_rvalid};
  end

  // Sampling
  // Outputs are read mid-cycle, after every edge of both clocks has settled
  always @(negedge core_clk) begin
    if (window != "") begin
      for (int i = 0; i < OUTPUTS; i++) begin
        for (int bit_index = 0; bit_index < widths[i]; bit_index++) begin
          if (values[i][bit_index] !== 1'b0 && values[i][bit_index] !== 1'b1) begin
            if (first_unknown[i] < 0) begin
              first_unknown[i] = $time;
              $display("FIRST %s %0d %s", names[i], $time, window);
            end
            unknown_bits[i][bit_index] = 1'b1;
          end
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // AXI write of one register
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit done);
    int waited;
    @(posedge ctl_clk);
    #1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < AXI_TIMEOUT) begin
      @(posedge ctl_clk);
      if (s_axi_awready === 1'b1) s_axi_awvalid = 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid = 1'b0;
      #1;
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    done = (waited < AXI_TIMEOUT);
  endtask

  // Sequence
  initial begin
    bit written;
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1;
      unknown_bits[i]  = '0;
    end

    // Power-up in reset
    core_cycles(RESET_CYCLES);
    window = "in_reset";
    core_cycles(SETTLE_CYCLES);

    // Release
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    window = "after_release";
    core_cycles(IDLE_CYCLES);

    // Enable the streams
    axi_write(12'h008, 32'h1, written);
    if (written) begin
      $display("ENABLE written");
    end else begin
      $display("ENABLE timeout");
    end
    core_cycles(ENABLE_CYCLES);
    window = "";

    for (int i = 0; i < OUTPUTS; i++) begin
      $display("ITEM %s %0d %b %b %0d", names[i], widths[i], unknown_bits[i], values[i], first_unknown[i]);
    end
    $display("DONE %0d", $time);
    $finish;
  end

endmodule
