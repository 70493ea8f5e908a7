// ============================================================================
// sge_trace_top.sv : signoff testbench with a VCD of its design
// ============================================================================
`timescale 1ns / 1ps

module sge_trace_top;

  sge_tb bench ();

  string trace_file;

  // The testbench itself writes no file, so the trace is started here
  initial begin
    if ($value$plusargs("trace_file=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      $display("TRACE %s", trace_file);
    end
  end

endmodule
