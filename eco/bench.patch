--- a/tb/fwe_tb_pkg.sv
+++ b/tb/fwe_tb_pkg.sv
@@ -17,6 +17,7 @@
   localparam logic [11:0] REG_BARRIER_HI = 12'h048;
 
   localparam logic [31:0] ID_REVISION_A = 32'h4657_0041;
+  localparam logic [31:0] ID_REVISION_B = 32'h4657_0042;
 
   // SIZES
   localparam int SLICES = 4;
--- a/tb/fwe_model_pkg.sv
+++ b/tb/fwe_model_pkg.sv
@@ -367,6 +367,7 @@
     fwe_barrier_model barrier;
     fwe_sticky slice_full[SLICES];
     fwe_sticky slice_records[SLICES];
+    fwe_sticky slice_partial[SLICES];
     fwe_sticky top_collision;
     fwe_sticky top_bad_opcode;
     fwe_counter counters[5];
@@ -383,6 +384,7 @@
       barrier = new();
       foreach (slice_full[i]) slice_full[i] = new();
       foreach (slice_records[i]) slice_records[i] = new();
+      foreach (slice_partial[i]) slice_partial[i] = new();
       top_collision = new();
       top_bad_opcode = new();
       foreach (counters[i]) counters[i] = new();
@@ -422,6 +424,7 @@
         slice_wakes[i].delete();
         slice_full[i].reset(at_cycle);
         slice_records[i].reset(at_cycle);
+        slice_partial[i].reset(at_cycle);
       end
       top_collision.reset(at_cycle);
       top_bad_opcode.reset(at_cycle);
@@ -655,10 +658,16 @@
       refresh(line);
     endfunction
 
-    function void store(input logic [45:0] addr, input logic [63:0] data);
+    // A store that leaves any byte unwritten is counted and sets its slice's
+    // PARTIAL_STORE bit, and its line is left as it was.
+    function void store(input logic [45:0] addr, input logic [63:0] data, input logic [7:0] mask);
       order++;
       stores_seen++;
       counters[COUNT_STORE].total++;
+      if (mask !== 8'hFF) begin
+        void'(slice_partial[slice_of(addr)].add(cycle, -1));
+        return;
+      end
       line_store(addr, data, 1'b0);
     endfunction
 
@@ -1021,6 +1030,7 @@
       barrier.processed = barrier.arrivals;
       top_collision.confirm_all(cycle);
       top_bad_opcode.confirm_all(cycle);
+      foreach (slice_partial[i]) slice_partial[i].confirm_all(cycle);
       last_drain = cycle;
     endfunction
 
--- a/tb/fwe_tb.sv
+++ b/tb/fwe_tb.sv
@@ -265,7 +265,7 @@
       csr_effect(csr_out_write, csr_out_addr, csr_out_wdata, data, csr_out_cycle, ack_cycle, csr_out_processed);
     else if (!acked && csr_out_write && !csr_out_stale)
       csr_lost_write(csr_out_addr, csr_out_wdata);
-    if (acked && csr_out_stale && !csr_out_write && {csr_out_addr[11:2], 2'b00} == REG_ID && data !== ID_REVISION_A)
+    if (acked && csr_out_stale && !csr_out_write && {csr_out_addr[11:2], 2'b00} == REG_ID && data !== ID_REVISION_B)
       fail($sformatf("ID reads %08h", data));
     if (acked) csr_acked++;
     else csr_unacked++;
@@ -416,6 +416,7 @@
       end else if (offset >= REG_SLICE_STICKY && offset < REG_SLICE_STICKY + 16) begin
         if (wdata[0]) model.slice_full[offset[3:2]].cleared(request_cycle, ack_cycle);
         if (wdata[1]) model.slice_records[offset[3:2]].cleared(request_cycle, ack_cycle);
+        if (wdata[7]) model.slice_partial[offset[3:2]].cleared(request_cycle, ack_cycle);
       end else if (counter >= 0) begin
         model.counters[counter].write(wdata, request_cycle, ack_cycle);
       end else if (offset == REG_BARRIER_INDEX) begin
@@ -433,7 +434,7 @@
     end
 
     case (offset)
-      REG_ID: if (data !== ID_REVISION_A) fail($sformatf("ID reads %08h, expected %08h", data, ID_REVISION_A));
+      REG_ID: if (data !== ID_REVISION_B) fail($sformatf("ID reads %08h, expected %08h", data, ID_REVISION_B));
       REG_CONTROL: if (data !== {31'h0, control_accept}) fail($sformatf("CONTROL reads %08h, expected %08h", data, control_accept));
       REG_STATUS: begin
         if (data[31:1] !== 0) fail($sformatf("STATUS reads %08h, reserved bits set", data));
@@ -491,9 +492,10 @@
         if (offset >= REG_SLICE_STICKY && offset < REG_SLICE_STICKY + 16) begin
           int slice;
           slice = int'(offset[3:2]);
-          if (data[31:2] !== 0) fail($sformatf("SLICE_STICKY[%0d] reads %08h, reserved bits set", slice, data));
+          if (data[31:8] !== 0 || data[6:2] !== 0) fail($sformatf("SLICE_STICKY[%0d] reads %08h, reserved bits set", slice, data));
           check_sticky_bit($sformatf("SLICE_STICKY[%0d].REFUSED_FULL", slice), data[0], model.slice_full[slice], request_cycle, ack_cycle);
           check_sticky_bit($sformatf("SLICE_STICKY[%0d].REFUSED_RECORDS", slice), data[1], model.slice_records[slice], request_cycle, ack_cycle);
+          check_sticky_bit($sformatf("SLICE_STICKY[%0d].PARTIAL_STORE", slice), data[7], model.slice_partial[slice], request_cycle, ack_cycle);
         end else if (counter >= 0) begin
           logic [31:0] low;
           logic [31:0] high;
@@ -1576,36 +1578,161 @@
     case_end();
   endtask
 
-  task automatic case_c6_partial_store_revision_a();
+  function automatic void expect_seq(input int uid, input logic [7:0] seq, input string what);
+    if (model.is_woken(uid) && model.regs[uid].done_seq !== seq)
+      fail($sformatf("%s: uid %0d woken with sequence %0d, expected %0d", what, uid, model.regs[uid].done_seq, seq));
+  endfunction
+
+  // A store that leaves a byte unwritten neither wakes its line's waiters nor
+  // advances the line's sequence, whatever its data; the next whole store does.
+  task automatic case_b_partial_store_no_wake();
+    logic [45:0] line;
+    logic [7:0] masks[4];
+    int any_zero;
+    int equal_zero;
+    int any_one;
+    case_start("b_partial_store_no_wake");
+    fresh();
+    masks = '{8'h00, 8'h0F, 8'h7F, 8'hFE};
+    line = flag_in(1, 30, 'h3e01, 0);
+    any_zero = wait_on(line, COND_ANY, 64'h0);
+    equal_zero = wait_on(line, COND_EQ, 64'h5);
+    any_one = wait_on(line | (46'd1 << 3), COND_ANY, 64'h0);
+    wait_sent();
+    idle(10);
+    foreach (masks[i]) void'(push_sn(line, 64'h5, masks[i], OPCODE_STORE));
+    drain();
+    stim.expect_waiting(any_zero, "ANY after partial stores");
+    stim.expect_waiting(equal_zero, "EQ 5 after partial stores of 5");
+    stim.expect_waiting(any_one, "ANY on word 1 after partial stores to word 0");
+    void'(store(line, 64'h5));
+    drain();
+    stim.expect_woken(any_zero, "ANY after a whole store");
+    stim.expect_woken(equal_zero, "EQ 5 after a whole store of 5");
+    expect_seq(any_zero, 8'd1, "first whole store after partial ones");
+    stim.expect_waiting(any_one, "ANY on word 1 after a store to word 0");
+    void'(push_sn(line | (46'd1 << 3), 64'h1, 8'hF0, OPCODE_STORE));
+    drain();
+    stim.expect_waiting(any_one, "ANY on word 1 after a partial store to it");
+    void'(store(line | (46'd1 << 3), 64'h1));
+    drain();
+    stim.expect_woken(any_one, "ANY on word 1 after a whole store");
+    expect_seq(any_one, 8'd2, "second whole store");
+    case_end();
+  endtask
+
+  // A partial store to a line whose walk waits behind a busy walker is not
+  // merged into that walk.
+  task automatic case_b_partial_store_no_merge();
     logic [45:0] line;
     logic [45:0] busy;
-    int whole;
     int merged;
-    case_start("c6_partial_store_revision_a");
+    int other;
+    case_start("b_partial_store_no_merge");
     fresh();
     line = flag_in(0, 110, 'h3f01, 0);
     busy = flag_in(0, 111, 'h3f02, 0);
-    whole = wait_on(line, COND_EQ, 64'h0000_0001_0000_0005);
+    for (int i = 0; i < 60; i++) void'(wait_on(busy, COND_ANY, 64'h0));
+    merged = wait_on(line | (46'd1 << 3), COND_EQ, 64'h3);
+    other = wait_on(line | (46'd4 << 3), COND_EQ, 64'hBAD);
     wait_sent();
     idle(10);
-    void'(push_sn(line, 64'h0000_0000_0000_0005, 8'h0F, OPCODE_STORE));
+    void'(store(busy, 64'h1));
+    void'(store(line | (46'd4 << 3), 64'h2));
+    void'(push_sn(line | (46'd1 << 3), 64'h3, 8'h0F, OPCODE_STORE));
+    void'(push_sn(line | (46'd1 << 3), 64'h3, 8'hFC, OPCODE_STORE));
     drain();
-    stim.expect_waiting(whole, "partial store compared on all 64 bits");
-    void'(push_sn(line, 64'h0000_0001_0000_0005, 8'hF0, OPCODE_STORE));
+    stim.expect_waiting(merged, "partial stores behind a waiting walk");
+    stim.expect_waiting(other, "whole store of another value");
+    void'(store(line | (46'd1 << 3), 64'h3));
     drain();
-    stim.expect_woken(whole, "whole word as sent");
+    stim.expect_woken(merged, "whole store");
+    expect_seq(merged, 8'd2, "whole store after a whole and two partial stores");
+    case_end();
+  endtask
 
-    // Two partial stores merged into one walk replace the word, never combine bytes.
-    for (int i = 0; i < 60; i++) void'(wait_on(busy, COND_ANY, 64'h0));
-    merged = wait_on(line | (46'd1 << 3), COND_EQ, 64'h0000_0002_0000_0003);
-    void'(wait_on(line | (46'd4 << 3), COND_EQ, 64'hBAD));
+  // A partial store in the cycle after a whole store or a registration of
+  // its line must not take the place of that op's write-back.
+  task automatic case_b_partial_store_behind_write();
+    logic [45:0] line;
+    int later;
+    int pair[$];
+    case_start("b_partial_store_behind_write");
+    fresh();
+    line = flag_in(2, 40, 'h3d01, 0);
+    later = wait_on(line, COND_EQ, 64'h7);
     wait_sent();
     idle(10);
-    void'(store(busy, 64'h1));
-    void'(push_sn(line | (46'd1 << 3), 64'h0000_0000_0000_0003, 8'h0F, OPCODE_STORE));
-    void'(push_sn(line | (46'd1 << 3), 64'h0000_0002_0000_0000, 8'hF0, OPCODE_STORE));
+    for (int k = 0; k < 8; k++) begin
+      void'(store(line, 64'h1));
+      void'(push_sn(line, 64'h7, 8'h0F, OPCODE_STORE));
+    end
+    drain();
+    stim.expect_waiting(later, "partial stores of 7 behind whole stores of 1");
+    for (int w = 1; w < 8; w++) begin
+      pair.push_back(wait_on(line | (46'(w) << 3), COND_ANY, 64'h0));
+      void'(push_sn(line | (46'(w) << 3), 64'h1, 8'h01, OPCODE_STORE));
+    end
+    drain();
+    foreach (pair[i]) stim.expect_waiting(pair[i], "registration with a partial store in the same cycle");
+    void'(store(line, 64'h7));
+    for (int w = 1; w < 8; w++) void'(store(line | (46'(w) << 3), 64'h1));
+    drain();
+    stim.expect_woken(later, "whole store of 7");
+    expect_seq(later, 8'd9, "ninth whole store");
+    foreach (pair[i]) stim.expect_woken(pair[i], "whole store to the word");
+    case_end();
+  endtask
+
+  // PARTIAL_STORE of each slice is set by a partial store to a line whether or
+  // not it is watched, and read and cleared through the top.
+  task automatic case_b_partial_store_sticky();
+    logic [45:0] watched;
+    logic [31:0] data;
+    int waiter;
+    case_start("b_partial_store_sticky");
+    fresh();
+    csr_read(REG_ID, data);
+    if (data !== ID_REVISION_B) fail($sformatf("ID reads %08h", data));
+    for (int s = 0; s < SLICES; s++) begin
+      logic [45:0] line;
+      logic [11:0] sticky;
+      line = flag_in(s, 50 + s, 'h3c00 + s, 0);
+      sticky = 12'(REG_SLICE_STICKY + 4 * s);
+      void'(store(line, 64'h1));
+      drain();
+      csr_read(sticky, data);
+      if (data[7] !== 1'b0) fail($sformatf("SLICE_STICKY[%0d] reads %08h after a whole store", s, data));
+      void'(push_sn(line, 64'h1, 8'hBF, OPCODE_STORE));
+      drain();
+      for (int k = 0; k < SLICES; k++) begin
+        csr_read(12'(REG_SLICE_STICKY + 4 * k), data);
+        if (data[7] !== (k == s))
+          fail($sformatf("SLICE_STICKY[%0d] reads %08h after a partial store to slice %0d", k, data, s));
+      end
+      csr_write_reg(sticky, 32'hFFFF_FF7F);
+      csr_read(sticky, data);
+      if (data[7] !== 1'b1) fail($sformatf("SLICE_STICKY[%0d].PARTIAL_STORE cleared by a write of its other bits", s));
+      csr_write_reg(sticky, 32'h0000_0080);
+      csr_read(sticky, data);
+      if (data[7] !== 1'b0) fail($sformatf("SLICE_STICKY[%0d].PARTIAL_STORE not cleared", s));
+    end
+
+    // A watched line keeps its waiter and sets the bit too.
+    watched = flag_in(3, 70, 'h3c10, 2);
+    waiter = wait_on(watched, COND_ANY, 64'h0);
+    wait_sent();
+    idle(10);
+    void'(push_sn(watched, 64'h1, 8'h80, OPCODE_STORE));
+    drain();
+    csr_read(REG_SLICE_STICKY + 12, data);
+    if (data[7] !== 1'b1) fail($sformatf("SLICE_STICKY[3] reads %08h after a partial store to a watched line", data));
+    stim.expect_waiting(waiter, "partial store to a watched line");
+    csr_write_reg(REG_SLICE_STICKY + 12, 32'hFFFF_FFFF);
+    csr_check(REG_SLICE_STICKY + 12);
+    void'(store(watched, 64'h1));
     drain();
-    stim.expect_waiting(merged, "bytes of two partial stores");
+    stim.expect_woken(waiter, "whole store");
     case_end();
   endtask
 
@@ -2667,7 +2794,10 @@
     case_c2_hot_line_walker_progress();
     case_c3_merged_walk_boundary();
     case_c4_generation_from_arrival();
-    case_c6_partial_store_revision_a();
+    case_b_partial_store_no_wake();
+    case_b_partial_store_no_merge();
+    case_b_partial_store_behind_write();
+    case_b_partial_store_sticky();
     case_f1_same_cycle_wakes();
     case_f3_bank_rotation();
     case_f4_hot_stream_other_lines();
@@ -3271,7 +3401,7 @@
       stim.expect_refused(refused[s], REASON_REFUSED_FULL, "fifth line in a set");
       stim.expect_refused(refused[SLICES + s], REASON_REFUSED_RECORDS, "no free record");
       csr_read(12'(REG_SLICE_STICKY + 4 * s), data);
-      if (data !== 32'h3) fail($sformatf("SLICE_STICKY[%0d] reads %08h after both refusals", s, data));
+      if (data[1:0] !== 2'b11) fail($sformatf("SLICE_STICKY[%0d] reads %08h after both refusals", s, data));
     end
     for (int s = 0; s < SLICES; s++) begin
       csr_write_reg(12'(REG_SLICE_STICKY + 4 * s), 32'(1 << (s % 2)));
@@ -3333,7 +3463,7 @@
       while (csr_token == token) @(negedge csr_clk);
       repeat (20) @(negedge csr_clk);
       csr_lock = 1'b0;
-      if (csr_result_data !== ID_REVISION_A) fail($sformatf("read of ID returned %08h with a second request behind it", csr_result_data));
+      if (csr_result_data !== ID_REVISION_B) fail($sformatf("read of ID returned %08h with a second request behind it", csr_result_data));
       csr_check(REG_STORE_COUNT);
     end
     $display("registers: %0d requests ignored while one was outstanding", csr_ignored);
@@ -3510,7 +3640,7 @@
         if (accept_off_cycle >= 0 && cycle > accept_off_cycle)
           fail("sn_ transfer after CONTROL.ACCEPT was written 0");
         case (sn_current.opcode)
-          OPCODE_STORE: model.store(sn_current.addr, sn_current.data);
+          OPCODE_STORE: model.store(sn_current.addr, sn_current.data, sn_current.mask);
           OPCODE_ARRIVE: begin
             bit quiet;
             quiet = (cycle - last_sn_accept > 16) && model.barrier.expected.size() == 0 && fs_ready_mode == 0;
