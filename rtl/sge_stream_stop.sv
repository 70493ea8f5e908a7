// ============================================================================
// sge_stream_stop.sv : phase bound and run decision of the streams
// ============================================================================
module sge_stream_stop
  import sge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ctrl_enable,
  input  logic [STREAMS-1:0]   beat_taken,
  input  logic [STREAMS-1:0]   marker_taken,
  output logic [STREAMS-1:0]   run_next,
  output logic                 en_q,
  output logic                 stopped
);

  // The bound always equals the largest M + open. A stream whose M equals
  // the bound is therefore never open, and the bound rises by one exactly
  // when such a stream takes any beat. Everything that compares counts is
  // worked out from registers, so a pin reaches run_next only through the
  // rise (a 16-input OR) and one mux.
  logic [STREAMS-1:0][4:0] marker_count;
  logic [4:0]         bound;
  logic [STREAMS-1:0] at_bound;
  logic [STREAMS-1:0] behind_same;
  logic [STREAMS-1:0] behind_after_marker;
  logic [STREAMS-1:0] behind_after_rise;
  logic [STREAMS-1:0] behind;
  logic               bound_rise;

  // Distances to the bound from registered counts
  always_comb begin
    logic signed [4:0] lag;
    for (int i = 0; i < STREAMS; i++) begin
      lag                    = marker_count[i] - bound;
      at_bound[i]            = lag == 5'sd0;
      behind_same[i]         = lag < 5'sd0;
      behind_after_marker[i] = lag < -5'sd1;
      behind_after_rise[i]   = lag < 5'sd1;
    end
  end

  assign bound_rise = |(at_bound & beat_taken);

  // M_next < B_next for each case of this cycle's marker and rise
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      case ({marker_taken[i], bound_rise})
        2'b01:   behind[i] = behind_after_rise[i];
        2'b10:   behind[i] = behind_after_marker[i];
        default: behind[i] = behind_same[i];
      endcase
    end
  end

  assign run_next = rst ? '0 : ({STREAMS{ctrl_enable}} | behind);

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      en_q    <= 1'b0;
      bound   <= '0;
      stopped <= 1'b0;
    end else begin
      en_q    <= ctrl_enable;
      stopped <= !en_q && (&at_bound);
      if (bound_rise) begin
        bound <= bound + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (rst) begin
        marker_count[i] <= '0;
      end else if (marker_taken[i]) begin
        marker_count[i] <= marker_count[i] + 5'd1;
      end
    end
  end

endmodule
