--- a/rtl/mcr_ahb.sv
+++ b/rtl/mcr_ahb.sv
@@ -25,7 +25,7 @@
 );
 
   localparam logic [23:0] IDENTIFIER = 24'h4D43_52;
-  localparam logic [7:0]  REVISION   = 8'h02;    // base-layer revision 0, metal revision 2
+  localparam logic [7:0]  REVISION   = 8'h03;    // base-layer revision 0, metal revision 3
 
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [1:0] SEQ    = 2'b11;
--- a/rtl/mcr_hop.sv
+++ b/rtl/mcr_hop.sv
@@ -73,9 +73,14 @@
   logic [31:0] tick_time;
   logic        tick_take;
   logic        tick_clk;
+  logic        firmware_pending;         // a firmware access waits
+  logic        firmware_timing;          // the waiting access is to the timing table
 
+  // A waiting firmware access to the timing table goes first, so that a
+  // catch-up of several owed ticks holds it for one write-back at most.
   assign tick_take = tick_armed && 32'(tbase_q - tick_time) < 32'h8000_0000
-                     && !writeback_active && !clear_tracker;
+                     && !writeback_active && !clear_tracker
+                     && !(firmware_pending && firmware_timing);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -151,8 +156,6 @@
 
   // SWEEP AND FIRMWARE SLOTS
   logic sweep_read_next;
-  logic firmware_pending;
-  logic firmware_timing;                 // pending access is to the timing table
   logic firmware_mac_issue;
   logic firmware_timing_issue;
   logic firmware_issue;
