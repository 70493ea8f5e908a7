# ============================================================================
# rtl.patch : revision 2, tag-stall counter and ID
# ============================================================================
diff -ru a/rtl/sge.sv b/rtl/sge.sv
--- a/rtl/sge.sv
+++ b/rtl/sge.sv
@@ -198,6 +198,7 @@
   logic                         open_tag_present;
   logic                         nz_taken;
   logic                         marker_taken;
+  logic                         tag_stall;
   logic [47:0]                  lookup_select;
   logic [2*TAG_BITS-1:0]        entry_tag;
   logic [1:0]                   entry_pending;
@@ -238,7 +239,8 @@
     .deal_value       (deal_value),
     .open_tag_present (open_tag_present),
     .nz_taken         (nz_taken),
-    .marker_taken     (marker_taken)
+    .marker_taken     (marker_taken),
+    .tag_stall        (tag_stall)
   );
 
   sge_tag_pool u_tag_pool (
@@ -443,7 +445,8 @@
     .nz_taken         (nz_taken),
     .marker_taken     (marker_taken),
     .request_transfer (request_transfer),
-    .product_transfer (product_transfer)
+    .product_transfer (product_transfer),
+    .tag_stall        (tag_stall)
   );
 
 endmodule
diff -ru a/rtl/sge_coalesce.sv b/rtl/sge_coalesce.sv
--- a/rtl/sge_coalesce.sv
+++ b/rtl/sge_coalesce.sv
@@ -44,7 +44,8 @@
   // Status and counters
   output logic                open_tag_present,
   output logic                nz_taken,
-  output logic                marker_taken
+  output logic                marker_taken,
+  output logic                tag_stall
 );
 
   logic              gate_enable;
@@ -66,6 +67,7 @@
   logic              append;
   logic              pop_marker;
   logic              deal;
+  logic              stall;
 
   // Coalescer clock gate
   assign gate_enable = rst || root_valid;
@@ -143,6 +145,18 @@
 
   assign open_tag_present = tag_open;
 
+  // Tag stall event. The register is clocked ahead of the coalescer's gate,
+  // which shuts as the root empties and would leave a set event standing.
+  assign stall = root_valid && !head_marker && (!tag_open || !same_col) && !next_tag_valid;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tag_stall <= 1'b0;
+    end else begin
+      tag_stall <= stall;
+    end
+  end
+
   // Open tag state
   always_ff @(posedge gated_clk) begin
     if (rst) begin
diff -ru a/rtl/sge_ctrl.sv b/rtl/sge_ctrl.sv
--- a/rtl/sge_ctrl.sv
+++ b/rtl/sge_ctrl.sv
@@ -42,7 +42,8 @@
   input  logic        nz_taken,
   input  logic        marker_taken,
   input  logic        request_transfer,
-  input  logic [3:0]  product_transfer
+  input  logic [3:0]  product_transfer,
+  input  logic        tag_stall
 );
 
   localparam logic [1:0]  RESP_OKAY    = 2'b00;
@@ -60,7 +61,8 @@
       ADDR_PHASE_COUNT,
       ADDR_REQUEST_COUNT,
       ADDR_PRODUCT_COUNT,
-      ADDR_DROP_COUNT: in_map = 1'b1;
+      ADDR_DROP_COUNT,
+      ADDR_TAG_STALL:  in_map = 1'b1;
       default:         in_map = 1'b0;
     endcase
   endfunction
@@ -86,6 +88,9 @@
   logic [31:0] request_count;
   logic [31:0] product_count;
   logic [31:0] drop_count;
+  logic        stall_gated_clk;
+  logic        stall_enable;
+  logic [31:0] tag_stall_count;
 
   // Event registers
   always_ff @(posedge core_clk) begin
@@ -162,6 +167,26 @@
     end
   end
 
+  // Tag-stall counter. Its gate is its own, because the counters' gate stays
+  // shut through a long stall with every tag out. The count holds by its own
+  // enable, so an open gate changes nothing.
+  assign stall_enable = core_rst || tag_stall;
+
+  sge_clock_gate u_stall_gate (
+    .clk         (core_clk),
+    .enable      (stall_enable),
+    .test_enable (scan_en),
+    .gated_clk   (stall_gated_clk)
+  );
+
+  always_ff @(posedge stall_gated_clk) begin
+    if (core_rst) begin
+      tag_stall_count <= '0;
+    end else if (tag_stall) begin
+      tag_stall_count <= tag_stall_count + 32'd1;
+    end
+  end
+
   // ==========================================================================
   // Control domain
   // ==========================================================================
@@ -273,6 +298,7 @@
       ADDR_REQUEST_COUNT: read_value = request_count;
       ADDR_PRODUCT_COUNT: read_value = product_count;
       ADDR_DROP_COUNT:    read_value = drop_count;
+      ADDR_TAG_STALL:     read_value = tag_stall_count;
       default:            read_value = '0;
     endcase
   end
diff -ru a/rtl/sge_pkg.sv b/rtl/sge_pkg.sv
--- a/rtl/sge_pkg.sv
+++ b/rtl/sge_pkg.sv
@@ -44,7 +44,8 @@
   localparam logic [11:0] ADDR_REQUEST_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_PRODUCT_COUNT = 12'h020;
   localparam logic [11:0] ADDR_DROP_COUNT    = 12'h024;
+  localparam logic [11:0] ADDR_TAG_STALL     = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5347_4502;
 
 endpackage
