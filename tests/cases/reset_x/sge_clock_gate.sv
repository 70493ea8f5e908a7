// ============================================================================
// sge_clock_gate.sv : deliberate test bug, gate blind to its enable
// ============================================================================
module sge_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  // Deliberate test bug: only the test enable opens the gate, so the gated
  // registers never see the reset, as with an enable that lacks it
  always_latch begin
    if (!clk) begin
      enable_latch = test_enable;
    end
  end

  assign gated_clk = clk && enable_latch;

endmodule
