// ============================================================================
// sge_stream_in.sv : stream port FIFO, ready and marker count
// ============================================================================
module sge_stream_in
  import sge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  // Stream lane
  input  logic        pin_valid,
  input  logic        pin_last,
  input  logic [31:0] pin_col,
  input  logic [23:0] pin_row,
  input  logic [15:0] pin_value,
  output logic        pin_ready,

  // Stop rule
  output logic        beat_taken,
  output logic        marker_taken,
  input  logic        run_next,

  // Head for the leaf node
  output logic        head_valid,
  output beat_t       head,
  input  logic        head_pop,
  output logic        empty
);

  logic       accept;
  logic       gate_enable;
  logic       gated_clk;
  logic       room_next;
  logic       room_unused;
  beat_t      pin_beat;

  assign accept = pin_valid && pin_ready;

  // Port clock gate
  assign gate_enable = rst || accept || head_pop;

  sge_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Port FIFO
  assign pin_beat.last  = pin_last;
  assign pin_beat.col   = pin_col;
  assign pin_beat.row   = pin_row;
  assign pin_beat.value = pin_value;

  sge_out_fifo #(
    .WIDTH ($bits(beat_t))
  ) u_fifo (
    .clk       (gated_clk),
    .rst       (rst),
    .push      (accept),
    .push_data (pin_beat),
    .room      (room_unused),
    .room_next (room_next),
    .valid     (head_valid),
    .data      (head),
    .pop       (head_pop)
  );

  assign empty = !head_valid;

  // Beats for the stop rule
  assign beat_taken   = accept;
  assign marker_taken = accept && pin_last;

  // Ready
  always_ff @(posedge clk) begin
    if (port_rst) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= room_next && run_next;
    end
  end

endmodule
