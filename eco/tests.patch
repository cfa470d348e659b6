--- a/tests/unit/slice_smoke_tb.sv
+++ b/tests/unit/slice_smoke_tb.sv
@@ -12,6 +12,7 @@
   logic [30:0] op_tag = '0;
   logic [2:0]  op_offset = '0;
   logic [63:0] op_data = '0;
+  logic [7:0]  op_mask = 8'hFF;
   logic [1:0]  op_cond = '0;
   logic [15:0] op_waiter = '0;
   logic        op_credit;
@@ -37,7 +38,7 @@
     .op_tag    (op_tag),
     .op_offset (op_offset),
     .op_data   (op_data),
-    .op_mask   (8'hFF),
+    .op_mask   (op_mask),
     .op_cond   (op_cond),
     .op_waiter (op_waiter),
     .op_credit (op_credit),
@@ -483,6 +484,37 @@
     for (int t = 0; t < 4; t++)
       checked_store(7'd9, 31'(t), 3'd1, 64'd100 + 64'(t));
 
+    // Directed: a partial store neither wakes nor advances its line, and sets st_flags[7] until it is cleared.
+    register(7'd6, 31'd1, 3'd2, COND_ANY, 64'd0);
+    drain();
+    op_mask <= 8'h7F;
+    send(OP_STORE, 7'd6, 31'd1, 3'd2, 64'd1, 2'd0, 16'd0);
+    op_mask <= 8'hFF;
+    drain();
+    if (st_flags[7] != 1'b1) begin
+      $display("ERROR partial store left st_flags[7] low");
+      errors++;
+    end
+    st_clear <= 8'h7F;
+    @(negedge clk);
+    st_clear <= 8'h00;
+    repeat (3)
+      @(negedge clk);
+    if (st_flags[7] != 1'b1) begin
+      $display("ERROR st_flags[7] cleared by the clear of other bits");
+      errors++;
+    end
+    st_clear <= 8'h80;
+    @(negedge clk);
+    st_clear <= 8'h00;
+    repeat (3)
+      @(negedge clk);
+    if (st_flags[7] != 1'b0) begin
+      $display("ERROR st_flags[7] not cleared");
+      errors++;
+    end
+    checked_store(7'd6, 31'd1, 3'd2, 64'd1);
+
     // Drained random lists: registrations back to back, then one drained store at a time.
     for (int round = 0; round < 6; round++) begin
       for (int i = 0; i < 40; i++)
--- a/tests/unit/top_csr_tb.sv
+++ b/tests/unit/top_csr_tb.sv
@@ -119,11 +119,13 @@
       starts <= starts + 1;
 
   // SLICE STATUS
-  // The slices' own wake output registers give the flags, with refusals of both reasons setting bits 1 and 0.
+  // The slices' own wake output registers give the flags, with refusals of both reasons setting bits 1 and 0
+  // and a partial store's issue setting bit 7.
   // The testbench drives them instead while from_slices is low. Each slice gets its 64 wake credits after the
   // reset and then one back for every wake it sends.
   logic       refuse_valid = 1'b0;
   logic [1:0] refuse_reason = 2'd0;
+  logic       partial_valid = 1'b0;
   bit         slice_clear_seen [4];
 
   for (genvar k = 0; k < 4; k++) begin : gen_slice
@@ -150,6 +152,7 @@
       .loop_refuse_reason (refuse_reason),
       .loop_refuse_waiter (16'(k)),
       .refusal_count      (),
+      .partial_issue      (partial_valid),
       .grant_request      (1'b0),
       .grant              (),
       .wake_valid         (1'b0),
@@ -281,9 +284,9 @@
     for (int below = 1; below <= 64; below++)
       carry_case(0, 32'h0000_0000 - 32'(below));
 
-    // Revision A flags after traffic
-    // Refusals set bits 1 and 0 in every slice. Bit 7 has no set term in revision A and must read 0. A write
-    // of 1 to bit 7 alone must be taken, reach that slice's clear register and leave bits 1 and 0 set.
+    // Revision B flags after traffic
+    // Refusals set bits 1 and 0 in every slice, and a partial store sets bit 7. A write of 1 to bit 7 alone
+    // must be taken, reach that slice's clear register, clear bit 7 and leave bits 1 and 0 set.
     for (int round = 0; round < 8; round++) begin
       refuse(fwe_pkg::REASON_REFUSED_FULL);
       refuse(fwe_pkg::REASON_REFUSED_RECORDS);
@@ -293,6 +296,16 @@
       csr_access(1'b0, 12'h010 + 12'(4 * k), 32'd0, value);
       if (value != 32'h3)
         fail($sformatf("SLICE_STICKY[%0d] 0x%08h after refusals of both reasons", k, value));
+    end
+    @(negedge clk);
+    partial_valid = 1'b1;
+    @(negedge clk);
+    partial_valid = 1'b0;
+    repeat (8) @(negedge clk);
+    for (int k = 0; k < 4; k++) begin
+      csr_access(1'b0, 12'h010 + 12'(4 * k), 32'd0, value);
+      if (value != 32'h83)
+        fail($sformatf("SLICE_STICKY[%0d] 0x%08h after a partial store", k, value));
       csr_access(1'b1, 12'h010 + 12'(4 * k), 32'h80, unused);
       repeat (4) @(negedge clk);
       if (clear_seen[k] != 8'h80)
--- a/tests/unit/top_smoke_tb.sv
+++ b/tests/unit/top_smoke_tb.sv
@@ -225,7 +225,7 @@
     check(sn_ready === 1'b0 && wr_ready === 1'b0, "ready low during the bank clear");
     check(csr_ack === 1'b0, "no acknowledge after reset");
     csr_read(12'h000, value);
-    check(value == 32'h4657_0041, $sformatf("ID read 0x%08h", value));
+    check(value == 32'h4657_0042, $sformatf("ID read 0x%08h", value));
     repeat (80) @(negedge csr_clk);
     csr_read(12'h008, value);
     check(value[0] == 1'b1, "INIT_DONE after the bank clear");
