# ============================================================================
# gate_tb.patch : revision 2 gate bench, tag-stall counter gate
# ============================================================================
--- a/tb/sge_gate_tb.sv
+++ b/tb/sge_gate_tb.sv
@@ -13,7 +13,7 @@
 
   localparam int STREAMS = 16;
   localparam int SLICES  = 4;
-  localparam int GATES   = 10 + STREAMS;
+  localparam int GATES   = 11 + STREAMS;
 
   // Every enable is formed from registers, and the counter gate of the
   // control unit follows the last product transfer by two edges, so a gate
@@ -48,6 +48,8 @@
     assign gated_clock[10 + i] = bench.dut.gen_stream[i].u_stream.u_gate.gated_clk;
   end
 
+  assign gated_clock[10 + STREAMS] = bench.dut.u_ctrl.u_stall_gate.gated_clk;
+
   initial begin
     gate_name[0] = "u_merge.u_gate";
     gate_name[1] = "u_coalesce.u_gate";
@@ -61,6 +63,7 @@
     for (int i = 0; i < STREAMS; i++) begin
       gate_name[10 + i] = $sformatf("gen_stream[%0d].u_stream.u_gate", i);
     end
+    gate_name[10 + STREAMS] = "u_ctrl.u_stall_gate";
     for (int g = 0; g < GATES; g++) begin
       last_edge[g] = -1;
     end
