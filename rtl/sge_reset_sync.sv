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

  logic [5:1] stage;

  // Stages 1 to 3 synchronize, 4 and 5 delay
  always_ff @(posedge clk) begin
    stage <= {stage[4:1], rst_n_in};
  end

  assign logic_rst = !stage[3];
  assign port_rst  = !(stage[2] && stage[4]);
  assign hold      = !(&stage);

endmodule
