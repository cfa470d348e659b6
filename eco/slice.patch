--- a/mk/rtl_slice_lint.vlt
+++ b/mk/rtl_slice_lint.vlt
@@ -1,8 +1,5 @@
 `verilator_config
 
-// The byte mask is carried for revision B and has no load in revision A.
-lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/fwe_slice.sv" -match "*'op_mask'*"
-
 // Slice scan chains are stitched in layout, so scan_in has no RTL load.
 lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/fwe_slice.sv" -match "*'scan_in'*"
 
--- a/rtl/slice/fwe_ingress.sv
+++ b/rtl/slice/fwe_ingress.sv
@@ -1,5 +1,7 @@
 // Ingress queue of a slice with op credit return.
-module fwe_ingress #(
+module fwe_ingress
+  import fwe_pkg::*;
+#(
   parameter int INGRESS_DEPTH = 8
 ) (
   input  logic        clk,
@@ -14,6 +16,7 @@
   input  logic [30:0] op_tag,
   input  logic [2:0]  op_offset,
   input  logic [63:0] op_data,
+  input  logic [7:0]  op_mask,
   input  logic [1:0]  op_cond,
   input  logic [15:0] op_waiter,
   output logic        op_credit,
@@ -28,7 +31,8 @@
   output logic [1:0]  head_cond,
   output logic [15:0] head_waiter,
   input  logic        issue,
-  input  logic        init_done
+  input  logic        init_done,
+  output logic        partial_issue
 );
 
   localparam int POINTER_BITS = $clog2(INGRESS_DEPTH);
@@ -45,6 +49,20 @@
   logic [1:0]  entry_cond [INGRESS_DEPTH];
   logic [15:0] entry_waiter [INGRESS_DEPTH];
 
+  // QUEUED KIND
+  // A STORE that leaves any byte of its word unwritten is queued as an op of kind 2, which the match loop issues
+  // and otherwise leaves alone. Kinds 2 and 3 from the port, which have no effect either, are queued as kind 3, so
+  // that kind 2 marks a partial store alone.
+  logic [1:0] queued_kind;
+
+  always_comb begin
+    queued_kind = op_kind;
+    if (op_kind == OP_STORE && op_mask != 8'hFF)
+      queued_kind = 2'd2;
+    else if (op_kind[1])
+      queued_kind = 2'd3;
+  end
+
   logic [POINTER_BITS-1:0] write_pointer_q;
   logic [POINTER_BITS-1:0] read_pointer_q;
   logic [COUNT_BITS-1:0]   count_q;
@@ -67,7 +85,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      kind_q <= op_kind;
+      kind_q <= queued_kind;
       set_q <= op_set;
       tag_q <= op_tag;
       offset_q <= op_offset;
@@ -109,6 +127,7 @@
   assign head_data = entry_data[read_pointer_q];
   assign head_cond = entry_cond[read_pointer_q];
   assign head_waiter = entry_waiter[read_pointer_q];
+  assign partial_issue = issue && head_kind == 2'd2;
 
   // CREDIT RETURN
   logic                 credit_q;
--- a/rtl/slice/fwe_slice.sv
+++ b/rtl/slice/fwe_slice.sv
@@ -54,33 +54,36 @@
   logic [15:0] head_waiter;
   logic        issue;
   logic        init_done;
+  logic        partial_issue;
 
   fwe_ingress #(
     .INGRESS_DEPTH (INGRESS_DEPTH)
   ) u_ingress (
-    .clk         (clk),
-    .rst_n       (reset_n_q),
-    .port_rst_n  (rst_n),
-    .scan_en     (scan_en),
-    .op_valid    (op_valid),
-    .op_kind     (op_kind),
-    .op_set      (op_set),
-    .op_tag      (op_tag),
-    .op_offset   (op_offset),
-    .op_data     (op_data),
-    .op_cond     (op_cond),
-    .op_waiter   (op_waiter),
-    .op_credit   (op_credit),
-    .head_valid  (head_valid),
-    .head_kind   (head_kind),
-    .head_set    (head_set),
-    .head_tag    (head_tag),
-    .head_offset (head_offset),
-    .head_data   (head_data),
-    .head_cond   (head_cond),
-    .head_waiter (head_waiter),
-    .issue       (issue),
-    .init_done   (init_done)
+    .clk           (clk),
+    .rst_n         (reset_n_q),
+    .port_rst_n    (rst_n),
+    .scan_en       (scan_en),
+    .op_valid      (op_valid),
+    .op_kind       (op_kind),
+    .op_set        (op_set),
+    .op_tag        (op_tag),
+    .op_offset     (op_offset),
+    .op_data       (op_data),
+    .op_mask       (op_mask),
+    .op_cond       (op_cond),
+    .op_waiter     (op_waiter),
+    .op_credit     (op_credit),
+    .head_valid    (head_valid),
+    .head_kind     (head_kind),
+    .head_set      (head_set),
+    .head_tag      (head_tag),
+    .head_offset   (head_offset),
+    .head_data     (head_data),
+    .head_cond     (head_cond),
+    .head_waiter   (head_waiter),
+    .issue         (issue),
+    .init_done     (init_done),
+    .partial_issue (partial_issue)
   );
 
   // WATCH TABLE
@@ -465,6 +468,7 @@
     .loop_refuse_reason (loop_refuse_reason),
     .loop_refuse_waiter (loop_refuse_waiter),
     .refusal_count      (refusal_count),
+    .partial_issue      (partial_issue),
     .grant_request      (grant_request),
     .grant              (grant),
     .wake_valid         (wake_valid),
@@ -473,7 +477,7 @@
   );
 
   // SCAN
-  // Chains are stitched in layout; the byte mask is carried for revision B and unused here.
+  // Chains are stitched in layout.
   assign scan_out = 4'd0;
 
 endmodule
--- a/rtl/slice/fwe_wake_output.sv
+++ b/rtl/slice/fwe_wake_output.sv
@@ -23,6 +23,9 @@
   input  logic [15:0] loop_refuse_waiter,
   output logic [2:0]  refusal_count,
 
+  // PARTIAL STORES ISSUED BY THE INGRESS
+  input  logic        partial_issue,
+
   // WALKER
   input  logic        grant_request,
   output logic        grant,
@@ -134,8 +137,7 @@
   end
 
   // STICKY STATUS
-  // Bit 7 has no set term in this revision and reads 0. The register is marked keep, so that synthesis
-  // leaves its flop and clear path in place for the revision B ECO, which adds only the set term.
+  // Bit 7 (PARTIAL_STORE) is set as a partial store issues from the ingress queue.
   always_ff @(posedge clk) begin
     if (!port_rst_n)
       sticky_q <= 3'd0;
@@ -144,7 +146,7 @@
     else begin
       sticky_q[0] <= (sticky_q[0] && !clear_q[0]) || (push && loop_refuse_reason == REASON_REFUSED_FULL);
       sticky_q[1] <= (sticky_q[1] && !clear_q[1]) || (push && loop_refuse_reason == REASON_REFUSED_RECORDS);
-      sticky_q[2] <= sticky_q[2] && !clear_q[2];
+      sticky_q[2] <= (sticky_q[2] && !clear_q[2]) || partial_issue;
     end
   end
 
