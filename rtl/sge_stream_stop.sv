// ============================================================================
// sge_stream_stop.sv : phase bound and run decision of the streams
// ============================================================================
module sge_stream_stop
  import sge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ctrl_enable,
  input  logic [STREAMS*5-1:0] marker_count_next,
  input  logic [STREAMS-1:0]   open_next,
  output logic [STREAMS-1:0]   run_next,
  output logic                 en_q,
  output logic                 stopped
);

  // The bound always equals the largest M + open, so it rises by one exactly
  // when a stream with M at the bound accepts a beat. Such a stream is never
  // open and runs only while en_q is set. A local copy of M lets the rise be
  // found from registered counts, which keeps the st_valid paths short.
  logic [4:0]         marker_count [STREAMS];
  logic [4:0]         bound;
  logic [STREAMS-1:0] marker_taken;
  logic [STREAMS-1:0] level_rise;
  logic               bound_rise;
  logic [STREAMS-1:0] behind;
  logic               at_bound;

  // Accepts seen through the next counts
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      marker_taken[i] = marker_count_next[5*i] ^ marker_count[i][0];
      level_rise[i]   = (marker_count[i] == bound) && (marker_taken[i] || open_next[i]);
    end
  end

  assign bound_rise = |level_rise;

  // Signed distance to the bound after the edge
  always_comb begin
    logic signed [4:0] lag;
    for (int i = 0; i < STREAMS; i++) begin
      lag = marker_count[i] - bound;
      case ({marker_taken[i], bound_rise})
        2'b01:   behind[i] = lag < 5'sd1;
        2'b10:   behind[i] = lag < -5'sd1;
        default: behind[i] = lag < 5'sd0;
      endcase
    end
  end

  assign run_next = rst ? '0 : ({STREAMS{ctrl_enable}} | behind);

  // Every stream at the bound, from registered counts
  always_comb begin
    at_bound = 1'b1;
    for (int i = 0; i < STREAMS; i++) begin
      if (marker_count[i] != bound) begin
        at_bound = 1'b0;
      end
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      en_q    <= 1'b0;
      bound   <= '0;
      stopped <= 1'b0;
    end else begin
      en_q    <= ctrl_enable;
      bound   <= bound + {4'd0, bound_rise};
      stopped <= !en_q && at_bound;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      marker_count[i] <= marker_count_next[5*i+:5];
    end
  end

endmodule
