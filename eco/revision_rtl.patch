--- a/rtl/mcr_ahb.sv
+++ b/rtl/mcr_ahb.sv
@@ -25,7 +25,7 @@
 );
 
   localparam logic [23:0] IDENTIFIER = 24'h4D43_52;
-  localparam logic [7:0]  REVISION   = 8'h01;    // base-layer revision 0, metal revision 1
+  localparam logic [7:0]  REVISION   = 8'h02;    // base-layer revision 0, metal revision 2
 
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [1:0] SEQ    = 2'b11;
