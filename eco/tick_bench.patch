--- a/tb/mcr_tb_pkg.sv
+++ b/tb/mcr_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [15:0] ADDR_TIMING      = 16'h3000;
   localparam logic [15:0] ADDR_POWER       = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D43_5202;
+  localparam logic [31:0] ID_VALUE = 32'h4D43_5203;
 
   // Configuration registers in the clk domain: address, reset value, writable bits
   localparam int CONFIG_COUNT = 6;
