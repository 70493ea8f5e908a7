// ============================================================================
// sge_merge_node.sv : two-input merge node with output FIFO
// ============================================================================
module sge_merge_node
  import sge_pkg::*;
(
  input  logic  clk,
  input  logic  rst,

  // Left input
  input  logic  left_valid,
  input  beat_t left_head,
  output logic  left_pop,

  // Right input
  input  logic  right_valid,
  input  beat_t right_head,
  output logic  right_pop,

  // Output FIFO
  output logic  out_valid,
  output beat_t out_head,
  input  logic  out_pop,
  output logic  empty
);

  logic  room;
  logic  room_next_unused;
  logic  move;
  logic  both_markers;
  logic  left_first;
  logic  take_left;
  logic  take_right;
  beat_t push_data;

  // Compare keys, markers above every column
  assign move         = room && left_valid && right_valid;
  assign both_markers = left_head.last && right_head.last;
  assign left_first   = {left_head.last, left_head.col} <= {right_head.last, right_head.col};

  // Pops and push, the left marker standing for both
  assign take_left  = both_markers || left_first;
  assign take_right = both_markers || !left_first;
  assign left_pop   = move && take_left;
  assign right_pop  = move && take_right;
  assign push_data  = take_left ? left_head : right_head;

  sge_out_fifo #(
    .WIDTH ($bits(beat_t))
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (move),
    .push_data (push_data),
    .room      (room),
    .room_next (room_next_unused),
    .valid     (out_valid),
    .data      (out_head),
    .pop       (out_pop)
  );

  assign empty = !out_valid;

endmodule
