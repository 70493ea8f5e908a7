// ============================================================================
// sge_xbar.sv : slice to output crossbar with round-robin outputs
// ============================================================================
module sge_xbar
  import sge_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        port_rst,
  input  logic                        scan_en,

  // Product registers of the slices
  input  logic [SLICES-1:0]           product_valid,
  input  logic [SLICES*ROW_BITS-1:0]  product_row,
  input  logic [SLICES*PROD_BITS-1:0] product_value,
  output logic [SLICES-1:0]           product_grant,
  input  logic [SLICES-1:0]           waiter_valid,

  // Product outputs
  output logic [OUTPUTS-1:0]          pin_valid,
  output logic [OUTPUTS*ROW_BITS-1:0] pin_row,
  output logic [OUTPUTS*PROD_BITS-1:0] pin_value,
  input  logic [OUTPUTS-1:0]          pin_ready,
  output logic [OUTPUTS-1:0]          transfer,

  output logic                        empty
);

  localparam int ENTRY_BITS   = ROW_BITS + PROD_BITS;
  localparam int ROUTE_BITS   = 2;
  localparam int POINTER_BITS = 2;

  logic                  gated_clk;
  logic                  gate_enable;
  logic [ENTRY_BITS-1:0] product_entry [SLICES];
  logic [SLICES-1:0]     output_grant  [OUTPUTS];

  // Clock gate
  assign gate_enable = rst || port_rst || (|waiter_valid) || (|product_valid) || (|pin_valid);

  sge_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Product entries
  for (genvar s = 0; s < SLICES; s++) begin : gen_entry
    assign product_entry[s] = {product_row[ROW_BITS*s +: ROW_BITS], product_value[PROD_BITS*s +: PROD_BITS]};
  end

  // Outputs
  for (genvar o = 0; o < OUTPUTS; o++) begin : gen_output
    logic [SLICES-1:0]       request;
    logic [SLICES-1:0]       upper;
    logic [SLICES-1:0]       grant;
    logic [POINTER_BITS-1:0] pointer;
    logic [POINTER_BITS-1:0] winner;
    logic                    room;
    logic                    unused_room_next;
    logic                    push;
    logic [ENTRY_BITS-1:0]   push_entry;
    logic [ENTRY_BITS-1:0]   head_entry;

    // Requests by row[1:0]
    for (genvar s = 0; s < SLICES; s++) begin : gen_request
      assign request[s] = product_valid[s] && product_row[ROW_BITS*s +: ROUTE_BITS] == ROUTE_BITS'(o);
    end

    assign upper = request & ({SLICES{1'b1}} << pointer);

    // First request at or after the pointer
    always_comb begin
      winner = '0;
      for (int s = SLICES - 1; s >= 0; s--) begin
        if (request[s]) begin
          winner = POINTER_BITS'(s);
        end
      end
      for (int s = SLICES - 1; s >= 0; s--) begin
        if (upper[s]) begin
          winner = POINTER_BITS'(s);
        end
      end
    end

    assign push = room && (|request);

    for (genvar s = 0; s < SLICES; s++) begin : gen_grant
      assign grant[s] = push && winner == POINTER_BITS'(s);
    end

    assign output_grant[o] = grant;

    always_comb begin
      push_entry = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (grant[s]) begin
          push_entry = push_entry | product_entry[s];
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        pointer <= '0;
      end else if (push) begin
        pointer <= (winner == POINTER_BITS'(SLICES - 1)) ? '0 : winner + POINTER_BITS'(1);
      end
    end

    // Output FIFO, its head drives the pins
    sge_out_fifo #(
      .WIDTH (ENTRY_BITS)
    ) u_fifo (
      .clk       (gated_clk),
      .rst       (port_rst),
      .push      (push),
      .push_data (push_entry),
      .room      (room),
      .room_next (unused_room_next),
      .valid     (pin_valid[o]),
      .data      (head_entry),
      .pop       (pin_ready[o])
    );

    assign pin_row[ROW_BITS*o +: ROW_BITS]     = head_entry[ENTRY_BITS-1 -: ROW_BITS];
    assign pin_value[PROD_BITS*o +: PROD_BITS] = head_entry[PROD_BITS-1:0];
    assign transfer[o]                         = pin_valid[o] && pin_ready[o];
  end

  // Grants back to the slices
  always_comb begin
    product_grant = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      product_grant = product_grant | output_grant[o];
    end
  end

  assign empty = !(|pin_valid);

endmodule
