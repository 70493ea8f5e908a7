// ============================================================================
// sge_ctrl.sv : AXI4-Lite slave, control and status registers
// ============================================================================
module sge_ctrl
  import sge_pkg::*;
(
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        ctl_port_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_hold,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core control and events
  output logic        ctrl_enable,
  input  logic        drained,
  input  logic        stopped,
  input  logic        en_q,
  input  logic        drop,
  input  logic        nz_taken,
  input  logic        marker_taken,
  input  logic        request_transfer,
  input  logic [3:0]  product_transfer
);

  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;
  localparam logic [31:0] CONFIG_VALUE = {8'(INDEX_BITS), 8'(TAG_BITS), 8'(STREAMS), 8'(SLICES)};

  function automatic logic in_map(input logic [11:0] address);
    case (address)
      ADDR_ID,
      ADDR_CONFIG,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_ERROR,
      ADDR_NZ_COUNT,
      ADDR_PHASE_COUNT,
      ADDR_REQUEST_COUNT,
      ADDR_PRODUCT_COUNT,
      ADDR_DROP_COUNT: in_map = 1'b1;
      default:         in_map = 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic        core_gated_clk;
  logic        core_enable;
  logic        clear_toggle;
  logic        clear_seen;
  logic        clear;
  logic        drop_q;
  logic        nz_q;
  logic        marker_q;
  logic        request_q;
  logic [3:0]  product_q;
  logic [31:0] product_increment;
  logic        stale_response;
  logic [31:0] nz_count;
  logic [31:0] phase_count;
  logic [31:0] request_count;
  logic [31:0] product_count;
  logic [31:0] drop_count;

  // Event registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_q    <= 1'b0;
      nz_q      <= 1'b0;
      marker_q  <= 1'b0;
      request_q <= 1'b0;
      product_q <= '0;
    end else begin
      drop_q    <= drop;
      nz_q      <= nz_taken;
      marker_q  <= marker_taken;
      request_q <= request_transfer;
      product_q <= product_transfer;
    end
  end

  // Clock gate of the counters
  assign clear       = clear_toggle != clear_seen;
  assign core_enable = core_rst || clear || drop_q || nz_q || marker_q || request_q || (|product_q);

  sge_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  // Error bit, a drop wins over the clear
  always_ff @(posedge core_gated_clk) begin
    if (core_rst) begin
      clear_seen     <= 1'b0;
      stale_response <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
      if (drop_q) begin
        stale_response <= 1'b1;
      end else if (clear) begin
        stale_response <= 1'b0;
      end
    end
  end

  // Counters
  always_comb begin
    product_increment = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      product_increment = product_increment + 32'(product_q[o]);
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (core_rst) begin
      nz_count      <= '0;
      phase_count   <= '0;
      request_count <= '0;
      product_count <= '0;
      drop_count    <= '0;
    end else begin
      if (nz_q) begin
        nz_count <= nz_count + 32'd1;
      end
      if (marker_q) begin
        phase_count <= phase_count + 32'd1;
      end
      if (request_q) begin
        request_count <= request_count + 32'd1;
      end
      if (drop_q) begin
        drop_count <= drop_count + 32'd1;
      end
      product_count <= product_count + product_increment;
    end
  end

  // ==========================================================================
  // Control domain
  // ==========================================================================

  logic        address_held;
  logic        address_held_next;
  logic [11:0] write_address;
  logic        data_held;
  logic        data_held_next;
  logic        write_bit;
  logic        write_strobe;
  logic        perform;
  logic        write_accept;
  logic        data_accept;
  logic        read_accept;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        unused_inputs;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_wdata[31:1], s_axi_wstrb[3:1]};

  assign write_accept = s_axi_awvalid && s_axi_awready;
  assign data_accept  = s_axi_wvalid && s_axi_wready;
  assign read_accept  = s_axi_arvalid && s_axi_arready;
  assign perform      = address_held && data_held;

  assign address_held_next = (address_held && !perform) || write_accept;
  assign data_held_next    = (data_held && !perform) || data_accept;
  assign bvalid_next       = (s_axi_bvalid && !s_axi_bready) || perform;
  assign rvalid_next       = (s_axi_rvalid && !s_axi_rready) || read_accept;

  // Held write
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (write_accept) begin
      write_address <= s_axi_awaddr;
    end
    if (data_accept) begin
      write_bit    <= s_axi_wdata[0];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  // Handshake registers
  always_ff @(posedge ctl_clk) begin
    if (ctl_port_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_awready <= !core_hold && !address_held_next && !bvalid_next;
      s_axi_wready  <= !core_hold && !data_held_next && !bvalid_next;
      s_axi_arready <= !core_hold && !rvalid_next;
      s_axi_bvalid  <= bvalid_next;
      s_axi_rvalid  <= rvalid_next;
    end
  end

  // CTRL
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ctrl_enable <= 1'b0;
    end else if (perform && write_address == ADDR_CTRL && write_strobe) begin
      ctrl_enable <= write_bit;
    end
  end

  // Error clear command. Reset loads the core's copy, so a control reset
  // alone sends no clear.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      clear_toggle <= clear_seen;
    end else if (perform && write_address == ADDR_ERROR && write_strobe && write_bit) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // Write response
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (perform) begin
      s_axi_bresp <= in_map(write_address) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Read data, sampled at the accepting edge
  always_comb begin
    case (s_axi_araddr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONFIG:        read_value = CONFIG_VALUE;
      ADDR_CTRL:          read_value = {31'd0, ctrl_enable};
      ADDR_STATUS:        read_value = {29'd0, stopped, en_q, drained};
      ADDR_ERROR:         read_value = {31'd0, stale_response};
      ADDR_NZ_COUNT:      read_value = nz_count;
      ADDR_PHASE_COUNT:   read_value = phase_count;
      ADDR_REQUEST_COUNT: read_value = request_count;
      ADDR_PRODUCT_COUNT: read_value = product_count;
      ADDR_DROP_COUNT:    read_value = drop_count;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_accept) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= in_map(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
