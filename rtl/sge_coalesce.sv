// ============================================================================
// sge_coalesce.sv : tag open and close, waiter deal
// ============================================================================
module sge_coalesce
  import sge_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Merge tree root
  input  logic                root_valid,
  input  beat_t               root_head,
  output logic                root_pop,

  // Tag pool
  input  logic                next_tag_valid,
  input  logic [6:0]          next_tag,
  output logic                take_tag,
  output logic                close_valid,
  output logic [6:0]          close_tag,
  output logic [SLICES-1:0]   close_mask,

  // Tag table write port
  output logic                table_write,
  output logic [6:0]          table_addr,
  output logic [63:0]         table_data,

  // Vector request FIFO
  input  logic                request_room,
  output logic                request_push,
  output logic [6:0]          request_tag,
  output logic [31:0]         request_col,

  // Slices
  input  logic [SLICES-1:0]   slice_accept,
  input  logic [SLICES-1:0]   slice_free_low,
  input  logic [SLICES*8-1:0] slice_prealloc,
  output logic [SLICES-1:0]   deal_valid,
  output logic [SLICES-1:0]   deal_due,
  output logic [23:0]         deal_row,
  output logic [15:0]         deal_value,

  // Status and counters
  output logic                open_tag_present,
  output logic                nz_taken,
  output logic                marker_taken
);

  logic              gate_enable;
  logic              gated_clk;
  logic              tag_open;
  logic [6:0]        open_tag;
  logic [31:0]       open_col;
  logic [SLICES-1:0] open_mask;
  logic [7:0]        list_head [SLICES];
  logic [7:0]        list_tail [SLICES];
  logic [SLICES-1:0] deal_slice;
  logic              head_marker;
  logic              same_col;
  logic              due_ready;
  logic              due_low;
  logic              can_open;
  logic              close;
  logic              open_new;
  logic              append;
  logic              pop_marker;
  logic              deal;

  // Coalescer clock gate
  assign gate_enable = rst || root_valid;

  sge_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Conditions
  assign head_marker = root_head.last;
  assign same_col    = root_head.col == open_col;
  assign due_ready   = |(deal_slice & slice_accept & ~slice_free_low);
  assign due_low     = |(deal_slice & slice_free_low);
  assign can_open    = next_tag_valid && due_ready;

  // Decision table
  always_comb begin
    close      = 1'b0;
    open_new   = 1'b0;
    append     = 1'b0;
    pop_marker = 1'b0;
    if (root_valid) begin
      if (head_marker) begin
        close      = tag_open && request_room;
        pop_marker = !tag_open || request_room;
      end else if (tag_open && same_col) begin
        if (due_low) begin
          close = request_room;
        end else begin
          append = due_ready;
        end
      end else if (tag_open) begin
        close    = request_room;
        open_new = request_room && can_open;
      end else begin
        open_new = can_open;
      end
    end
  end

  assign deal = append || open_new;

  // Root, pool and slice outputs
  assign root_pop     = pop_marker || deal;
  assign take_tag     = open_new;
  assign deal_valid   = deal ? deal_slice : '0;
  assign deal_due     = root_valid ? deal_slice : '0;
  assign deal_row     = root_head.row;
  assign deal_value   = root_head.value;
  assign nz_taken     = deal;
  assign marker_taken = pop_marker;

  // Close outputs from the open tag
  assign close_valid  = close;
  assign close_tag    = open_tag;
  assign close_mask   = open_mask;
  assign table_write  = close;
  assign table_addr   = open_tag;
  assign request_push = close;
  assign request_tag  = open_tag;
  assign request_col  = open_col;

  always_comb begin
    table_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (open_mask[s]) begin
        table_data[16*s+:8]   = list_head[s];
        table_data[16*s+8+:8] = list_tail[s];
      end
    end
  end

  assign open_tag_present = tag_open;

  // Open tag state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tag_open   <= 1'b0;
      open_mask  <= '0;
      deal_slice <= SLICES'(1);
    end else begin
      if (open_new) begin
        tag_open <= 1'b1;
      end else if (close) begin
        tag_open <= 1'b0;
      end
      if (open_new) begin
        open_mask <= deal_slice;
      end else if (append) begin
        open_mask <= open_mask | deal_slice;
      end
      if (deal) begin
        deal_slice <= {deal_slice[SLICES-2:0], deal_slice[SLICES-1]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (open_new) begin
      open_tag <= next_tag;
      open_col <= root_head.col;
    end
  end

  // Head and tail of each slice's list
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (deal && deal_slice[s]) begin
        list_tail[s] <= slice_prealloc[8*s+:8];
        if (open_new || !open_mask[s]) begin
          list_head[s] <= slice_prealloc[8*s+:8];
        end
      end
    end
  end

endmodule
