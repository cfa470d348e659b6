--- a/rtl/top/fwe_csr.sv
+++ b/rtl/top/fwe_csr.sv
@@ -57,7 +57,7 @@
   localparam logic [9:0] WORD_BARRIER_LO = 10'h011;
   localparam logic [9:0] WORD_BARRIER_HI = 10'h012;
 
-  localparam logic [31:0] ID_VALUE = 32'h4657_0041;
+  localparam logic [31:0] ID_VALUE = 32'h4657_0042;
 
   // PORT SIDE
   logic        request;
