// ============================================================================
// sge_out_fifo.sv : two-entry FIFO with the head in a fixed register
// ============================================================================
module sge_out_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             room_next,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             pop
);

  logic             second_valid;
  logic             second_valid_next;
  logic             valid_next;
  logic [WIDTH-1:0] second_data;

  // Push only when fewer than two entries were held
  assign room      = !second_valid;
  assign room_next = !second_valid_next;

  always_comb begin
    if (pop || !valid) begin
      valid_next        = second_valid || push;
      second_valid_next = second_valid && push;
    end else begin
      valid_next        = valid;
      second_valid_next = second_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid        <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      valid        <= valid_next;
      second_valid <= second_valid_next;
    end
  end

  // Head and second entry
  always_ff @(posedge clk) begin
    if (pop || !valid) begin
      if (second_valid) begin
        data <= second_data;
      end else if (push) begin
        data <= push_data;
      end
    end
    if (push && valid && !pop) begin
      second_data <= push_data;
    end
  end

endmodule
