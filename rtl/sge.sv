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


  // ==========================================================================
  // Resets and slot phase
  // ==========================================================================

  logic core_rst;
  logic core_port_rst;
  logic core_hold;
  logic ctl_rst;
  logic ctl_port_rst;
  logic unused_ctl_hold;
  logic unused_scan_in;
  logic phase;

  sge_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .logic_rst (core_rst),
    .port_rst  (core_port_rst),
    .hold      (core_hold)
  );

  sge_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .logic_rst (ctl_rst),
    .port_rst  (ctl_port_rst),
    .hold      (unused_ctl_hold)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

  // ==========================================================================
  // Streams and merge tree
  // ==========================================================================

  logic [STREAMS-1:0]             stream_valid;
  beat_t                          stream_head [STREAMS];
  logic [STREAMS-1:0]             stream_pop;
  logic [STREAMS-1:0]             stream_empty;
  logic [STREAMS-1:0]             beat_taken;
  logic [STREAMS-1:0]             stream_marker;
  logic [STREAMS-1:0]             run_next;
  logic                           ctrl_enable;
  logic                           en_q;
  logic                           stopped;
  logic                           root_valid;
  beat_t                          root_head;
  logic                           root_pop;
  logic                           tree_empty;

  for (genvar i = 0; i < STREAMS; i++) begin : gen_stream
    sge_stream_in u_stream (
      .clk               (core_clk),
      .rst               (core_rst),
      .port_rst          (core_port_rst),
      .scan_en           (scan_en),
      .pin_valid         (st_valid[i]),
      .pin_last          (st_last[i]),
      .pin_col           (st_col[COL_BITS*i +: COL_BITS]),
      .pin_row           (st_row[ROW_BITS*i +: ROW_BITS]),
      .pin_value         (st_value[VALUE_BITS*i +: VALUE_BITS]),
      .pin_ready         (st_ready[i]),
      .beat_taken        (beat_taken[i]),
      .marker_taken      (stream_marker[i]),
      .run_next          (run_next[i]),
      .head_valid        (stream_valid[i]),
      .head              (stream_head[i]),
      .head_pop          (stream_pop[i]),
      .empty             (stream_empty[i])
    );
  end

  sge_stream_stop u_stream_stop (
    .clk               (core_clk),
    .rst               (core_rst),
    .ctrl_enable       (ctrl_enable),
    .beat_taken        (beat_taken),
    .marker_taken      (stream_marker),
    .run_next          (run_next),
    .en_q              (en_q),
    .stopped           (stopped)
  );

  sge_merge_tree u_merge (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .leaf_valid (stream_valid),
    .leaf_head  (stream_head),
    .leaf_pop   (stream_pop),
    .root_valid (root_valid),
    .root_head  (root_head),
    .root_pop   (root_pop),
    .empty      (tree_empty)
  );

  // ==========================================================================
  // Tags and vector requests
  // ==========================================================================

  logic                         next_tag_valid;
  logic [TAG_BITS-1:0]          next_tag;
  logic                         take_tag;
  logic                         close_valid;
  logic [TAG_BITS-1:0]          close_tag;
  logic [SLICES-1:0]            close_mask;
  logic                         table_write;
  logic [TAG_BITS-1:0]          table_write_addr;
  logic [WORD_BITS-1:0]         table_write_data;
  logic                         table_read;
  logic [TAG_BITS-1:0]          table_read_addr;
  logic [WORD_BITS-1:0]         table_read_data;
  logic                         request_room;
  logic                         unused_request_room_next;
  logic                         request_push;
  logic [TAG_BITS-1:0]          request_tag;
  logic [COL_BITS-1:0]          request_col;
  logic                         request_transfer;
  logic [SLICES-1:0]            slice_accept;
  logic [SLICES-1:0]            slice_free_low;
  logic [SLICES*INDEX_BITS-1:0] slice_prealloc;
  logic [SLICES-1:0]            deal_valid;
  logic [SLICES-1:0]            deal_due;
  logic [ROW_BITS-1:0]          deal_row;
  logic [VALUE_BITS-1:0]        deal_value;
  logic                         open_tag_present;
  logic                         nz_taken;
  logic                         marker_taken;
  logic [47:0]                  lookup_select;
  logic [2*TAG_BITS-1:0]        entry_tag;
  logic [1:0]                   entry_pending;
  logic [2*SLICES-1:0]          lookup_mask;
  logic [1:0]                   entry_clear;
  logic [1:0]                   entry_valid;
  logic                         pool_wake;
  logic [SLICES-1:0]            walk_done;
  logic [SLICES*TAG_BITS-1:0]   walk_done_tag;
  logic                         all_free;

  sge_coalesce u_coalesce (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .root_valid       (root_valid),
    .root_head        (root_head),
    .root_pop         (root_pop),
    .next_tag_valid   (next_tag_valid),
    .next_tag         (next_tag),
    .take_tag         (take_tag),
    .close_valid      (close_valid),
    .close_tag        (close_tag),
    .close_mask       (close_mask),
    .table_write      (table_write),
    .table_addr       (table_write_addr),
    .table_data       (table_write_data),
    .request_room     (request_room),
    .request_push     (request_push),
    .request_tag      (request_tag),
    .request_col      (request_col),
    .slice_accept     (slice_accept),
    .slice_free_low   (slice_free_low),
    .slice_prealloc   (slice_prealloc),
    .deal_valid       (deal_valid),
    .deal_due         (deal_due),
    .deal_row         (deal_row),
    .deal_value       (deal_value),
    .open_tag_present (open_tag_present),
    .nz_taken         (nz_taken),
    .marker_taken     (marker_taken)
  );

  sge_tag_pool u_tag_pool (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .next_tag_valid   (next_tag_valid),
    .next_tag         (next_tag),
    .take_tag         (take_tag),
    .close_valid      (close_valid),
    .close_tag        (close_tag),
    .close_mask       (close_mask),
    .request_sent     (request_transfer),
    .request_sent_tag (vreq_tag),
    .lookup_select    (lookup_select),
    .entry_tag        (entry_tag),
    .entry_pending    (entry_pending),
    .entry_clear      (entry_clear),
    .lookup_mask      (lookup_mask),
    .walk_done        (walk_done),
    .walk_done_tag    (walk_done_tag),
    .wake             (pool_wake),
    .all_free         (all_free)
  );

  sge_sram_1r1w_128x64 u_tag_table (
    .clk          (core_clk),
    .read_enable  (table_read),
    .read_addr    (table_read_addr),
    .read_data    (table_read_data),
    .write_enable (table_write),
    .write_addr   (table_write_addr),
    .write_data   (table_write_data)
  );

  sge_out_fifo #(
    .WIDTH (TAG_BITS + COL_BITS)
  ) u_vreq_fifo (
    .clk       (core_clk),
    .rst       (core_port_rst),
    .push      (request_push),
    .push_data ({request_tag, request_col}),
    .room      (request_room),
    .room_next (unused_request_room_next),
    .valid     (vreq_valid),
    .data      ({vreq_tag, vreq_col}),
    .pop       (vreq_ready)
  );

  assign request_transfer = vreq_valid && vreq_ready;

  // ==========================================================================
  // Responses, slices and crossbar
  // ==========================================================================

  logic [SLICES-1:0]            walk_push;
  logic [TAG_BITS-1:0]          walk_tag;
  logic [VALUE_BITS-1:0]        walk_value;
  logic [SLICES*INDEX_BITS-1:0] walk_head;
  logic [SLICES*INDEX_BITS-1:0] walk_tail;
  logic                         drop;
  logic                         response_empty;
  logic [SLICES-1:0]            product_valid;
  logic [SLICES*ROW_BITS-1:0]   product_row;
  logic [SLICES*PROD_BITS-1:0]  product_value;
  logic [SLICES-1:0]            product_grant;
  logic [SLICES-1:0]            waiter_valid;
  logic [SLICES-1:0]            slice_idle;
  logic [OUTPUTS-1:0]           product_transfer;
  logic                         xbar_empty;

  sge_response u_response (
    .clk             (core_clk),
    .rst             (core_rst),
    .port_rst        (core_port_rst),
    .scan_en         (scan_en),
    .pin_valid       (vrsp_valid),
    .pin_tag         (vrsp_tag),
    .pin_value       (vrsp_value),
    .pin_ready       (vrsp_ready),
    .lookup_select   (lookup_select),
    .entry_tag       (entry_tag),
    .entry_pending   (entry_pending),
    .entry_clear     (entry_clear),
    .entry_valid     (entry_valid),
    .lookup_mask     (lookup_mask),
    .table_read      (table_read),
    .table_read_addr (table_read_addr),
    .table_read_data (table_read_data),
    .walk_push       (walk_push),
    .walk_tag        (walk_tag),
    .walk_value      (walk_value),
    .walk_head       (walk_head),
    .walk_tail       (walk_tail),
    .walk_done       (walk_done),
    .drop            (drop),
    .empty           (response_empty)
  );

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    sge_slice #(
      .INDEX (s)
    ) u_slice (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .phase         (phase),
      .deal_valid    (deal_valid[s]),
      .deal_due      (deal_due[s]),
      .deal_row      (deal_row),
      .deal_value    (deal_value),
      .accept        (slice_accept[s]),
      .free_low      (slice_free_low[s]),
      .prealloc      (slice_prealloc[INDEX_BITS*s +: INDEX_BITS]),
      .walk_push     (walk_push[s]),
      .walk_tag      (walk_tag),
      .walk_value    (walk_value),
      .walk_head     (walk_head[INDEX_BITS*s +: INDEX_BITS]),
      .walk_tail     (walk_tail[INDEX_BITS*s +: INDEX_BITS]),
      .walk_done     (walk_done[s]),
      .walk_done_tag (walk_done_tag[TAG_BITS*s +: TAG_BITS]),
      .product_valid (product_valid[s]),
      .product_row   (product_row[ROW_BITS*s +: ROW_BITS]),
      .product_value (product_value[PROD_BITS*s +: PROD_BITS]),
      .product_grant (product_grant[s]),
      .waiter_valid  (waiter_valid[s]),
      .idle          (slice_idle[s])
    );
  end

  sge_xbar u_xbar (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_rst      (core_port_rst),
    .scan_en       (scan_en),
    .product_valid (product_valid),
    .product_row   (product_row),
    .product_value (product_value),
    .product_grant (product_grant),
    .waiter_valid  (waiter_valid),
    .pin_valid     (prod_valid),
    .pin_row       (prod_row),
    .pin_value     (prod_value),
    .pin_ready     (prod_ready),
    .transfer      (product_transfer),
    .empty         (xbar_empty)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic units_empty;
  logic drained;

  // Tag pool wake, from registers of the units that drive the pool
  assign pool_wake = root_valid || vreq_valid || (|entry_valid) || !(&slice_idle);

  assign units_empty = (&stream_empty) && tree_empty && !open_tag_present && !vreq_valid && all_free
                    && response_empty && (&slice_idle) && xbar_empty;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drained <= 1'b0;
    end else begin
      drained <= !en_q && stopped && units_empty;
    end
  end

  sge_ctrl u_ctrl (
    .ctl_clk          (ctl_clk),
    .ctl_rst          (ctl_rst),
    .ctl_port_rst     (ctl_port_rst),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_hold        (core_hold),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .ctrl_enable      (ctrl_enable),
    .drained          (drained),
    .stopped          (stopped),
    .en_q             (en_q),
    .drop             (drop),
    .nz_taken         (nz_taken),
    .marker_taken     (marker_taken),
    .request_transfer (request_transfer),
    .product_transfer (product_transfer)
  );

endmodule
