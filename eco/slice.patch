--- a/mk/rtl_slice_lint.vlt
+++ b/mk/rtl_slice_lint.vlt
@@ -1,13 +1,10 @@
 `verilator_config
 
-// The byte mask is carried for revision B and has no load in revision A.
-lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/fwe_slice.sv" -match "*'op_mask'*"
-
 // Slice scan chains are stitched in layout, so scan_in has no RTL load.
 lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/fwe_slice.sv" -match "*'scan_in'*"
 
-// Status bits 7 to 2 are reserved, their clear pulses are not read.
-lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/fwe_wake_output.sv" -match "*'st_clear'[7:2]*"
+// Status bits 6 to 2 are reserved, their clear pulses are not read.
+lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/fwe_wake_output.sv" -match "*'st_clear'[6:2]*"
 
 // Linting the slice alone leaves the top's constants of the shared package unused.
 lint_off -rule UNUSEDPARAM -file "*rtl/common/fwe_pkg.sv"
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
@@ -27,6 +30,7 @@
   output logic [63:0] head_data,
   output logic [1:0]  head_cond,
   output logic [15:0] head_waiter,
+  output logic        head_partial,
   input  logic        issue,
   input  logic        init_done
 );
@@ -44,6 +48,12 @@
   logic [63:0] entry_data [INGRESS_DEPTH];
   logic [1:0]  entry_cond [INGRESS_DEPTH];
   logic [15:0] entry_waiter [INGRESS_DEPTH];
+  logic        entry_partial [INGRESS_DEPTH];
+
+  // A STORE that leaves any byte of its word unwritten is kept as one bit, so the mask takes no more room.
+  logic        partial;
+
+  assign partial = op_kind == OP_STORE && op_mask != 8'hFF;
 
   logic [POINTER_BITS-1:0] write_pointer_q;
   logic [POINTER_BITS-1:0] read_pointer_q;
@@ -58,6 +68,7 @@
     logic [63:0] data_q;
     logic [1:0]  cond_q;
     logic [15:0] waiter_q;
+    logic        partial_q;
 
     fwe_clock_gate u_entry_gate (
       .clk         (clk),
@@ -74,6 +85,7 @@
       data_q <= op_data;
       cond_q <= op_cond;
       waiter_q <= op_waiter;
+      partial_q <= partial;
     end
 
     assign entry_kind[i] = kind_q;
@@ -83,6 +95,7 @@
     assign entry_data[i] = data_q;
     assign entry_cond[i] = cond_q;
     assign entry_waiter[i] = waiter_q;
+    assign entry_partial[i] = partial_q;
   end
 
   // POINTERS
@@ -109,6 +122,7 @@
   assign head_data = entry_data[read_pointer_q];
   assign head_cond = entry_cond[read_pointer_q];
   assign head_waiter = entry_waiter[read_pointer_q];
+  assign head_partial = entry_partial[read_pointer_q];
 
   // CREDIT RETURN
   logic                 credit_q;
--- a/rtl/slice/fwe_match.sv
+++ b/rtl/slice/fwe_match.sv
@@ -15,6 +15,7 @@
   input  logic [63:0]  head_data,
   input  logic [1:0]   head_cond,
   input  logic [15:0]  head_waiter,
+  input  logic         head_partial,
   output logic         issue,
   output logic         init_done,
 
@@ -75,7 +76,10 @@
   output logic [9:0]   loop_walk_final,
   output logic         loop_refuse,
   output logic [1:0]   loop_refuse_reason,
-  output logic [15:0]  loop_refuse_waiter
+  output logic [15:0]  loop_refuse_waiter,
+
+  // STATUS
+  output logic         partial_store
 );
 
   // OP IN THE LOOP
@@ -87,6 +91,7 @@
   logic [63:0]  op_data_q;
   logic [1:0]   op_cond_q;
   logic [15:0]  op_waiter_q;
+  logic         op_partial_q;
 
   // LOOP REGISTER
   logic         lp_valid_q;
@@ -317,6 +322,14 @@
         take = 2'd2;
       end
     end
+
+    // A partial store neither writes its line nor gives it a walk or a free. Its update is still formed, so the
+    // loop register's entry does not depend on the mask.
+    if (is_store && op_partial_q) begin
+      write = 1'b0;
+      walk = 1'b0;
+      free_now = 1'b0;
+    end
   end
 
   // WALK MERGE TARGET
@@ -345,8 +358,8 @@
   logic         hold;
 
   always_comb begin
-    skip = lp_write_q && lp_entry_q.valid && op_valid_q && op_kind_q == OP_STORE && op_set_q == lp_set_q &&
-           op_tag_q == lp_entry_q.tag;
+    skip = lp_write_q && lp_entry_q.valid && op_valid_q && op_kind_q == OP_STORE && !op_partial_q &&
+           op_set_q == lp_set_q && op_tag_q == lp_entry_q.tag;
     lp_write_now = lp_write_q && !skip;
     uw_write = uw_valid_q && !(lp_write_now && (lp_way_q & uw_way_q) != 4'd0);
     uw_consumed = uw_valid_q && write && uw_set_q == op_set_q && uw_way_q == line_way;
@@ -425,6 +438,7 @@
       op_data_q <= head_data;
       op_cond_q <= head_cond;
       op_waiter_q <= head_waiter;
+      op_partial_q <= head_partial;
     end
   end
 
@@ -579,5 +593,6 @@
   assign loop_refuse = lp_refuse_q;
   assign loop_refuse_reason = lp_refuse_reason_q;
   assign loop_refuse_waiter = lp_waiter_q;
+  assign partial_store = op_valid_q && op_partial_q;
 
 endmodule
--- a/rtl/slice/fwe_match_ref.sv
+++ b/rtl/slice/fwe_match_ref.sv
@@ -15,6 +15,7 @@
   input  logic [63:0]  head_data,
   input  logic [1:0]   head_cond,
   input  logic [15:0]  head_waiter,
+  input  logic         head_partial,
   output logic         issue,
   output logic         init_done,
 
@@ -75,7 +76,10 @@
   output logic [9:0]   loop_walk_final,
   output logic         loop_refuse,
   output logic [1:0]   loop_refuse_reason,
-  output logic [15:0]  loop_refuse_waiter
+  output logic [15:0]  loop_refuse_waiter,
+
+  // STATUS
+  output logic         partial_store
 );
 
   // OP IN THE LOOP
@@ -87,6 +91,7 @@
   logic [63:0]  op_data_q;
   logic [1:0]   op_cond_q;
   logic [15:0]  op_waiter_q;
+  logic         op_partial_q;
 
   // LOOP REGISTER
   logic         lp_valid_q;
@@ -264,6 +269,14 @@
         take = 2'd2;
       end
     end
+
+    // A partial store neither writes its line nor gives it a walk or a free. Its update is still formed, so the
+    // loop register's entry does not depend on the mask.
+    if (is_store && op_partial_q) begin
+      write = 1'b0;
+      walk = 1'b0;
+      free_now = 1'b0;
+    end
   end
 
   // WALK MERGE TARGET
@@ -292,8 +305,8 @@
   logic         hold;
 
   always_comb begin
-    skip = lp_write_q && lp_entry_q.valid && op_valid_q && op_kind_q == OP_STORE && op_set_q == lp_set_q &&
-           op_tag_q == lp_entry_q.tag;
+    skip = lp_write_q && lp_entry_q.valid && op_valid_q && op_kind_q == OP_STORE && !op_partial_q &&
+           op_set_q == lp_set_q && op_tag_q == lp_entry_q.tag;
     lp_write_now = lp_write_q && !skip;
     uw_write = uw_valid_q && !(lp_write_now && (lp_way_q & uw_way_q) != 4'd0);
     uw_consumed = uw_valid_q && write && uw_set_q == op_set_q && uw_way_q == line_way;
@@ -372,6 +385,7 @@
       op_data_q <= head_data;
       op_cond_q <= head_cond;
       op_waiter_q <= head_waiter;
+      op_partial_q <= head_partial;
     end
   end
 
@@ -526,5 +540,6 @@
   assign loop_refuse = lp_refuse_q;
   assign loop_refuse_reason = lp_refuse_reason_q;
   assign loop_refuse_waiter = lp_waiter_q;
+  assign partial_store = op_valid_q && op_partial_q;
 
 endmodule
--- a/rtl/slice/fwe_slice.sv
+++ b/rtl/slice/fwe_slice.sv
@@ -52,6 +52,7 @@
   logic [63:0] head_data;
   logic [1:0]  head_cond;
   logic [15:0] head_waiter;
+  logic        head_partial;
   logic        issue;
   logic        init_done;
 
@@ -68,6 +69,7 @@
     .op_tag      (op_tag),
     .op_offset   (op_offset),
     .op_data     (op_data),
+    .op_mask     (op_mask),
     .op_cond     (op_cond),
     .op_waiter   (op_waiter),
     .op_credit   (op_credit),
@@ -79,6 +81,7 @@
     .head_data   (head_data),
     .head_cond   (head_cond),
     .head_waiter (head_waiter),
+    .head_partial (head_partial),
     .issue       (issue),
     .init_done   (init_done)
   );
@@ -179,6 +182,7 @@
   logic        loop_refuse;
   logic [1:0]  loop_refuse_reason;
   logic [15:0] loop_refuse_waiter;
+  logic        partial_store;
 
   fwe_match u_match (
     .clk                (clk),
@@ -191,6 +195,7 @@
     .head_data          (head_data),
     .head_cond          (head_cond),
     .head_waiter        (head_waiter),
+    .head_partial       (head_partial),
     .issue              (issue),
     .init_done          (init_done),
     .watch_read_enable  (watch_read_enable),
@@ -241,7 +246,8 @@
     .loop_walk_final    (loop_walk_final),
     .loop_refuse        (loop_refuse),
     .loop_refuse_reason (loop_refuse_reason),
-    .loop_refuse_waiter (loop_refuse_waiter)
+    .loop_refuse_waiter (loop_refuse_waiter),
+    .partial_store      (partial_store)
   );
 
   // FREE RECORDS
@@ -465,6 +471,7 @@
     .loop_refuse_reason (loop_refuse_reason),
     .loop_refuse_waiter (loop_refuse_waiter),
     .refusal_count      (refusal_count),
+    .partial_store      (partial_store),
     .grant_request      (grant_request),
     .grant              (grant),
     .wake_valid         (wake_valid),
@@ -473,7 +480,7 @@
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
 
+  // PARTIAL STORES FROM THE OP REGISTER
+  input  logic        partial_store,
+
   // WALKER
   input  logic        grant_request,
   output logic        grant,
@@ -34,10 +37,10 @@
   localparam int CREDIT_BITS = $clog2(WAKE_CREDITS + 1);
 
   logic        credit_in_q;
-  logic [1:0]  clear_q;
+  logic [2:0]  clear_q;
   logic [CREDIT_BITS-1:0] credit_q;
   logic        granted_q;
-  logic [1:0]  sticky_q;
+  logic [2:0]  sticky_q;                 // bit 2 is PARTIAL_STORE, st_flags[7]
   logic [1:0]  fifo_reason_q [REFUSAL_DEPTH];
   logic [15:0] fifo_waiter_q [REFUSAL_DEPTH];
   logic [1:0]  fifo_read_q;
@@ -73,10 +76,10 @@
   always_ff @(posedge clk) begin
     if (!port_rst_n) begin
       credit_in_q <= 1'b0;
-      clear_q <= 2'd0;
+      clear_q <= 3'd0;
     end else begin
       credit_in_q <= wk_credit;
-      clear_q <= st_clear[1:0];
+      clear_q <= {st_clear[7], st_clear[1:0]};
     end
   end
 
@@ -136,12 +139,13 @@
   // STICKY STATUS
   always_ff @(posedge clk) begin
     if (!port_rst_n)
-      sticky_q <= 2'd0;
+      sticky_q <= 3'd0;
     else if (!rst_n)
-      sticky_q <= 2'd0;
+      sticky_q <= 3'd0;
     else begin
       sticky_q[0] <= (sticky_q[0] && !clear_q[0]) || (push && loop_refuse_reason == REASON_REFUSED_FULL);
       sticky_q[1] <= (sticky_q[1] && !clear_q[1]) || (push && loop_refuse_reason == REASON_REFUSED_RECORDS);
+      sticky_q[2] <= (sticky_q[2] && !clear_q[2]) || partial_store;
     end
   end
 
@@ -150,6 +154,6 @@
   assign wk_reason = wk_reason_q;
   assign wk_seq = wk_seq_q;
   assign refusal_count = fifo_count_q;
-  assign st_flags = {6'd0, sticky_q};
+  assign st_flags = {sticky_q[2], 5'd0, sticky_q[1:0]};
 
 endmodule
