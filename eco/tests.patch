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
@@ -447,6 +448,37 @@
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
@@ -183,15 +183,15 @@
     handshake_reset = 1'b0;
     repeat (4) @(negedge csr_clk);
 
-    // Slice flags: only bits 1:0 are defined, read back and cleared
+    // Slice flags: only bits 7, 1 and 0 are defined, read back and cleared
     for (int k = 0; k < 4; k++) begin
       st_flags[k] = 8'hFF;
       repeat (2) @(negedge clk);
       csr_access(1'b0, 12'h010 + 12'(4 * k), 32'd0, value);
-      if (value != 32'h3)
+      if (value != 32'h83)
         fail($sformatf("SLICE_STICKY[%0d] 0x%08h with every slice flag high", k, value));
       csr_access(1'b1, 12'h010 + 12'(4 * k), 32'hFFFF_FFFF, unused);
-      if (clear_seen[k] != 8'h03)
+      if (clear_seen[k] != 8'h83)
         fail($sformatf("st_clear[%0d] pulsed 0x%02h", k, clear_seen[k]));
       for (int j = 0; j < 4; j++)
         if (j != k && clear_seen[j] != 8'h00)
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
