// ============================================================================
// sge_response_port.sv : response port FIFO with the stale check
// ============================================================================
module sge_response_port
  import sge_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ready_clk,
  input  logic                  port_rst,

  // Pins
  input  logic                  pin_valid,
  input  logic [TAG_BITS-1:0]   pin_tag,
  input  logic [VALUE_BITS-1:0] pin_value,
  output logic                  pin_ready,

  // Check of the newest entry
  output logic                  check_valid,
  output logic [TAG_BITS-1:0]   check_tag,
  input  logic                  check_stale,

  // Head
  output logic                  head_valid,
  output logic [TAG_BITS-1:0]   head_tag,
  output logic [23:0]           head_select,
  output logic [VALUE_BITS-1:0] head_value,
  output logic                  head_stale,
  input  logic                  pop
);

  // Each entry is checked against the pending bits in its first cycle here,
  // from its registered tag, and keeps the result. The head uses the result
  // of the same cycle while it is still unchecked.
  logic                  push;
  logic                  second_valid;
  logic [TAG_BITS-1:0]   second_tag;
  logic [VALUE_BITS-1:0] second_value;
  logic                  head_checked;
  logic                  head_result;
  logic                  second_checked;
  logic                  second_result;
  logic                  head_stale_after;
  logic                  second_stale_after;
  logic                  second_valid_next;

  assign push = pin_valid && pin_ready;

  // Tag as one of 16 groups and one of 8 within the group, which turns the
  // tag pool's 128-way lookup into a single AND-OR level
  function automatic logic [23:0] decode(input logic [TAG_BITS-1:0] tag);
    return {16'(1) << tag[6:3], 8'(1) << tag[2:0]};
  endfunction

  // Newest unchecked entry
  assign check_valid = (head_valid && !head_checked) || (second_valid && !second_checked);
  assign check_tag   = (second_valid && !second_checked) ? second_tag : head_tag;

  assign head_stale_after   = head_checked ? head_result : check_stale;
  assign second_stale_after = second_checked ? second_result : check_stale;
  assign head_stale         = head_stale_after;

  // Valid bits
  always_comb begin
    if (pop || !head_valid) begin
      second_valid_next = second_valid && push;
    end else begin
      second_valid_next = second_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (pop || !head_valid) begin
        head_valid <= second_valid || push;
      end
      second_valid <= second_valid_next;
    end
  end

  // Head entry
  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      if (second_valid) begin
        head_tag     <= second_tag;
        head_select  <= decode(second_tag);
        head_value   <= second_value;
        head_checked <= 1'b1;
        head_result  <= second_stale_after;
      end else begin
        head_tag     <= pin_tag;
        head_select  <= decode(pin_tag);
        head_value   <= pin_value;
        head_checked <= 1'b0;
        head_result  <= 1'b0;
      end
    end else begin
      head_checked <= 1'b1;
      head_result  <= head_stale_after;
    end
  end

  // Second entry
  always_ff @(posedge clk) begin
    if (second_valid && !(pop || !head_valid)) begin
      second_checked <= 1'b1;
      second_result  <= second_stale_after;
    end else begin
      second_tag     <= pin_tag;
      second_value   <= pin_value;
      second_checked <= 1'b0;
      second_result  <= 1'b0;
    end
  end

  // Ready
  always_ff @(posedge ready_clk) begin
    pin_ready <= !port_rst && !second_valid_next;
  end

endmodule
