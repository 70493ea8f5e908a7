// ============================================================================
// sge_tag_pool.sv : free tags, pending bits and slice masks
// ============================================================================
module sge_tag_pool
  import sge_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Next tag to the coalescer
  output logic                next_tag_valid,
  output logic [6:0]          next_tag,
  input  logic                take_tag,

  // Close from the coalescer
  input  logic                close_valid,
  input  logic [6:0]          close_tag,
  input  logic [SLICES-1:0]   close_mask,

  // Request transfer at the port
  input  logic                request_sent,
  input  logic [6:0]          request_sent_tag,

  // Pending test and clear as responses enter their ports
  input  logic [13:0]         entry_tag,
  output logic [1:0]          entry_pending,
  input  logic [1:0]          entry_clear,

  // Mask lookup for each port head, by decoded tag
  input  logic [47:0]         lookup_select,
  output logic [2*SLICES-1:0] lookup_mask,

  // Walk ends from the slices
  input  logic [SLICES-1:0]   walk_done,
  input  logic [SLICES*7-1:0] walk_done_tag,

  // Clock gate wake from the units around the pool
  input  logic                wake,

  // Status
  output logic                all_free
);

  logic [TAGS-1:0]   free;
  logic [TAGS-1:0]   pending;
  logic [TAGS-1:0][SLICES-1:0] mask;
  logic [SLICES-1:0] remaining [TAGS];
  logic [TAGS-1:0]   freed;
  logic [TAGS-1:0]   held;
  logic [6:0]        lowest_tag;
  logic              any_free;
  logic              load;
  logic              gate_enable;
  logic              gated_clk;

  // Lowest free tag, by a tree of pairwise choices
  always_comb begin
    logic [TAGS-1:0] group_any;
    logic [6:0]      group_index [TAGS];
    group_any = free;
    for (int t = 0; t < TAGS; t++) begin
      group_index[t] = '0;
    end
    for (int level = 0; level < TAG_BITS; level++) begin
      for (int g = 0; g < (TAGS >> (level + 1)); g++) begin
        group_index[g] = group_any[2*g] ? group_index[2*g] : (group_index[2*g+1] | 7'(1 << level));
        group_any[g]   = group_any[2*g] || group_any[2*g+1];
      end
    end
    lowest_tag = group_index[0];
    any_free   = group_any[0];
  end

  // Next-tag register
  assign load = !next_tag_valid || take_tag;

  // Pool clock gate
  // The gate opens from registered terms only, because it sits high in the
  // clock tree. The wake covers every take, close, request, entry and walk
  // end of the cycle, and an empty next-tag register covers its load.
  assign gate_enable = rst || !next_tag_valid || wake;

  sge_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      next_tag_valid <= 1'b0;
    end else if (load) begin
      next_tag_valid <= any_free;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      next_tag <= lowest_tag;
    end
  end

  // Walk ends per tag
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic [SLICES-1:0] cleared;
      for (int s = 0; s < SLICES; s++) begin
        cleared[s] = walk_done[s] && (walk_done_tag[7*s+:7] == 7'(t));
      end
      remaining[t] = mask[t] & ~cleared;
      freed[t]     = (|(mask[t] & cleared)) && (remaining[t] == '0);
    end
  end

  // Masks, pending and free bits
  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst) begin
        free[t]    <= 1'b1;
        pending[t] <= 1'b0;
        mask[t]    <= '0;
      end else begin
        if (request_sent && request_sent_tag == 7'(t)) begin
          pending[t] <= 1'b1;
        end else if ((entry_clear[0] && entry_tag[6:0] == 7'(t)) || (entry_clear[1] && entry_tag[13:7] == 7'(t))) begin
          pending[t] <= 1'b0;
        end
        if (close_valid && close_tag == 7'(t)) begin
          mask[t] <= close_mask;
        end else begin
          mask[t] <= remaining[t];
        end
        if (freed[t]) begin
          free[t] <= 1'b1;
        end else if (load && lowest_tag == 7'(t)) begin
          free[t] <= 1'b0;
        end
      end
    end
  end

  // Response lookup
  assign entry_pending[0] = pending[entry_tag[6:0]];
  assign entry_pending[1] = pending[entry_tag[13:7]];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lookup_mask[SLICES*p +: SLICES] = '0;
      for (int t = 0; t < TAGS; t++) begin
        if (lookup_select[24*p + 8 + t/8] && lookup_select[24*p + t%8]) begin
          lookup_mask[SLICES*p +: SLICES] = lookup_mask[SLICES*p +: SLICES] | mask[t];
        end
      end
    end
  end

  // Every tag free or waiting in the next-tag register
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      held[t] = next_tag_valid && next_tag == 7'(t);
    end
  end

  assign all_free = &(free | held);

endmodule
