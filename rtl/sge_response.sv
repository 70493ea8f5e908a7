// ============================================================================
// sge_response.sv : response ports, arbitration and walk dispatch
// ============================================================================
module sge_response
  import sge_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         port_rst,
  input  logic                         scan_en,

  // Response ports
  input  logic [1:0]                   pin_valid,
  input  logic [2*TAG_BITS-1:0]        pin_tag,
  input  logic [2*VALUE_BITS-1:0]      pin_value,
  output logic [1:0]                   pin_ready,

  // Tag pool
  output logic [2*TAG_BITS-1:0]        entry_tag,
  input  logic [1:0]                   entry_pending,
  output logic [1:0]                   entry_clear,
  output logic [1:0]                   entry_valid,
  output logic [47:0]                  lookup_select,
  input  logic [2*SLICES-1:0]          lookup_mask,

  // Tag table read port
  output logic                         table_read,
  output logic [TAG_BITS-1:0]          table_read_addr,
  input  logic [WORD_BITS-1:0]         table_read_data,

  // Walk queues
  output logic [SLICES-1:0]            walk_push,
  output logic [TAG_BITS-1:0]          walk_tag,
  output logic [VALUE_BITS-1:0]        walk_value,
  output logic [SLICES*INDEX_BITS-1:0] walk_head,
  output logic [SLICES*INDEX_BITS-1:0] walk_tail,
  input  logic [SLICES-1:0]            walk_done,

  output logic                         drop,
  output logic                         empty
);

  localparam int FIELD_BITS  = 2 * INDEX_BITS;
  localparam int CREDIT_BITS = 3;

  logic                   gated_clk;
  logic                   gate_enable;
  logic [1:0]             push;
  logic [1:0]             pop;
  logic [1:0]             check_valid;
  logic [TAG_BITS-1:0]    check_tag [2];
  logic [1:0]             check_stale;
  logic [1:0]             head_valid;
  logic [TAG_BITS-1:0]    head_tag [2];
  logic [23:0]            head_select [2];
  logic [SLICES-1:0]      credit_present;
  logic [VALUE_BITS-1:0]  head_value [2];
  logic [1:0]             head_stale;
  logic                   pointer;
  logic                   select;
  logic                   any_head;
  logic                   selected_stale;
  logic [TAG_BITS-1:0]    selected_tag;
  logic [SLICES-1:0]      selected_mask;
  logic                   credits_ok;
  logic                   issue;
  logic                   dropped;
  logic                   popped;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic                   stage_valid;
  logic [TAG_BITS-1:0]    stage_tag;
  logic [VALUE_BITS-1:0]  stage_value;
  logic [SLICES-1:0]      stage_mask;

  // Clock gate
  assign gate_enable = rst || (|push) || (|head_valid) || stage_valid || drop;

  sge_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pending test in each response's first cycle in its port
  //
  // A response whose tag is not pending then is stale and keeps that mark,
  // and an accepted response clears the pending bit at once. Testing only at
  // arbitration would let a duplicate that waits behind a blocked head be
  // taken as the answer to the tag's next request.
  assign entry_tag      = {check_tag[1], check_tag[0]};
  assign check_stale[0] = !entry_pending[0];
  assign check_stale[1] = !entry_pending[1] || (check_valid[0] && check_tag[0] == check_tag[1]);
  assign entry_clear    = check_valid & ~check_stale;
  assign entry_valid    = check_valid;

  // Port FIFOs
  for (genvar p = 0; p < 2; p++) begin : gen_port
    assign push[p] = pin_valid[p] && pin_ready[p];

    sge_response_port u_port (
      .clk         (gated_clk),
      .rst         (rst),
      .ready_clk   (clk),
      .port_rst    (port_rst),
      .pin_valid   (pin_valid[p]),
      .pin_tag     (pin_tag[TAG_BITS*p +: TAG_BITS]),
      .pin_value   (pin_value[VALUE_BITS*p +: VALUE_BITS]),
      .pin_ready   (pin_ready[p]),
      .check_valid (check_valid[p]),
      .check_tag   (check_tag[p]),
      .check_stale (check_stale[p]),
      .head_valid  (head_valid[p]),
      .head_tag    (head_tag[p]),
      .head_select (head_select[p]),
      .head_value  (head_value[p]),
      .head_stale  (head_stale[p]),
      .pop         (pop[p])
    );
  end

  // Arbitration
  assign any_head       = |head_valid;
  assign select         = (&head_valid) ? pointer : head_valid[1];
  assign selected_stale = head_stale[select];
  assign selected_tag   = head_tag[select];

  // Both heads look up their masks ahead of the selection, which keeps the
  // 128-way lookup off the arbitration path into the credits.
  assign lookup_select = {head_select[1], head_select[0]};
  assign selected_mask = lookup_mask[SLICES*select +: SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : gen_credit_present
    assign credit_present[s] = credit[s] != '0;
  end

  assign credits_ok = &(credit_present | ~selected_mask);
  assign issue      = any_head && !selected_stale && credits_ok;
  assign dropped    = any_head && selected_stale;
  assign popped     = issue || dropped;
  assign pop[0]     = popped && !select;
  assign pop[1]     = popped && select;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pointer <= 1'b0;
    end else if (popped) begin
      pointer <= !select;
    end
  end

  // Table read
  assign table_read      = issue;
  assign table_read_addr = selected_tag;

  // Walk-queue credits
  for (genvar s = 0; s < SLICES; s++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        credit[s] <= CREDIT_BITS'(WALK_DEPTH);
      end else begin
        credit[s] <= credit[s] - CREDIT_BITS'(issue && selected_mask[s]) + CREDIT_BITS'(walk_done[s]);
      end
    end
  end

  // Table read stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      drop        <= 1'b0;
    end else begin
      stage_valid <= issue;
      drop        <= dropped;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (any_head) begin
      stage_tag   <= selected_tag;
      stage_value <= head_value[select];
      stage_mask  <= selected_mask;
    end
  end

  // Walk-queue entries
  assign walk_push  = stage_mask & {SLICES{stage_valid}};
  assign walk_tag   = stage_tag;
  assign walk_value = stage_value;

  for (genvar s = 0; s < SLICES; s++) begin : gen_walk
    assign walk_head[INDEX_BITS*s +: INDEX_BITS] = table_read_data[FIELD_BITS*s +: INDEX_BITS];
    assign walk_tail[INDEX_BITS*s +: INDEX_BITS] = table_read_data[FIELD_BITS*s+INDEX_BITS +: INDEX_BITS];
  end

  if (SLICES * FIELD_BITS < WORD_BITS) begin : gen_unused_word
    logic unused_word;
    assign unused_word = ^table_read_data[WORD_BITS-1:SLICES*FIELD_BITS];
  end

  assign empty = !any_head && !stage_valid;

endmodule
