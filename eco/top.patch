--- a/rtl/top/fwe_csr.sv
+++ b/rtl/top/fwe_csr.sv
@@ -57,7 +57,7 @@
   localparam logic [9:0] WORD_BARRIER_LO = 10'h011;
   localparam logic [9:0] WORD_BARRIER_HI = 10'h012;
 
-  localparam logic [31:0] ID_VALUE = 32'h4657_0041;
+  localparam logic [31:0] ID_VALUE = 32'h4657_0042;
 
   // PORT SIDE
   logic        request;
@@ -133,7 +133,7 @@
   logic       flag_q;
   logic       collision_q;
   logic       bad_opcode_q;
-  logic [1:0] st_flags_q [4];
+  logic [2:0] st_flags_q [4];              // bits 7, 1 and 0 of st_flags
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -155,11 +155,11 @@
     end
   end
 
-  // Only bits 1:0 of the slice flags are defined in this revision. The others are tied low in the
-  // slice, so they are not registered here, to avoid flops that no clocked path reaches.
+  // Only bits 7, 1 and 0 of the slice flags are defined. The others are tied low in the slice, so they
+  // are not registered here, to avoid flops that no clocked path reaches.
   always_ff @(posedge clk) begin
     for (int k = 0; k < 4; k++)
-      st_flags_q[k] <= st_flags[k][1:0];
+      st_flags_q[k] <= {st_flags[k][7], st_flags[k][1:0]};
   end
 
   // CONFIGURATION REGISTERS
@@ -250,7 +250,7 @@
   // STICKY BITS
   logic [1:0] top_sticky_q;
   logic [1:0] top_sticky_clear;
-  logic [1:0] st_clear_q [4];
+  logic [2:0] st_clear_q [4];
 
   assign top_sticky_clear = (write_strobe && held_word == WORD_TOP_STICKY) ? held_wdata[1:0] : 2'b00;
 
@@ -262,14 +262,15 @@
     end else begin
       top_sticky_q <= (top_sticky_q & ~top_sticky_clear) | {bad_opcode_q, collision_q};
       for (int k = 0; k < 4; k++)
-        st_clear_q[k] <= (write_strobe && held_word == WORD_SLICE_STICKY + 10'(k)) ? held_wdata[1:0] : 2'd0;
+        st_clear_q[k] <= (write_strobe && held_word == WORD_SLICE_STICKY + 10'(k)) ?
+                         {held_wdata[7], held_wdata[1:0]} : 3'd0;
     end
   end
 
   // The slice does not read the clear bits of its undefined flags.
   always_comb begin
     for (int k = 0; k < 4; k++)
-      st_clear[k] = {6'd0, st_clear_q[k]};
+      st_clear[k] = {st_clear_q[k][2], 5'd0, st_clear_q[k][1:0]};
   end
 
   // READ DATA
@@ -286,7 +287,7 @@
       default: begin
         for (int k = 0; k < 4; k++)
           if (held_word == WORD_SLICE_STICKY + 10'(k))
-            read_value = {30'd0, st_flags_q[k]};
+            read_value = {24'd0, st_flags_q[k][2], 5'd0, st_flags_q[k][1:0]};
         for (int c = 0; c < 5; c++)
           if (held_word == WORD_COUNTER[c])
             read_value = counter_value[c];
