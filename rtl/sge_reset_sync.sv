// ============================================================================
// sge_reset_sync.sv : reset synchronizer with port and hold outputs
// ============================================================================
module sge_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic logic_rst,
  output logic port_rst,
  output logic hold
);

  logic [6:1] stage;

  // Stages 1 to 3 synchronize, 4 to 6 delay
  always_ff @(posedge clk) begin
    stage <= {stage[5:1], rst_n_in};
  end

  // Stage 1 feeds stage 2 alone, so the earliest warning of a reset, the
  // hold, comes from stage 2, and the logic reset is taken from stage 4 to
  // keep the hold two cycles ahead of it. The port reset spans stages 3 to
  // 5, so it covers the logic reset with a cycle on each side even for a
  // pulse that only one edge samples.
  assign logic_rst = !stage[4];
  assign port_rst  = !(stage[3] && stage[4] && stage[5]);
  assign hold      = !(&stage[6:2]);

endmodule
