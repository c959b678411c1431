--- a/rtl/ogu_pkg.sv
+++ b/rtl/ogu_pkg.sv
@@ -37,9 +37,9 @@
   localparam int WORD_STATE_LSB = 0;
 
   // configuration reset values
-  localparam logic [7:0] HIT_INC_DEFAULT = 8'sd7;
-  localparam logic [7:0] FREE_INC_DEFAULT = -8'sd3;
-  localparam logic [7:0] THRESHOLD_DEFAULT = 8'sd8;
+  localparam logic [7:0] HIT_INC_DEFAULT = 8'sd9;
+  localparam logic [7:0] FREE_INC_DEFAULT = -8'sd2;
+  localparam logic [7:0] THRESHOLD_DEFAULT = 8'sd16;
 
   // cell word fields
   function automatic logic [7:0] word_level(input logic [15:0] word);
--- a/rtl/ogu_top_regs.sv
+++ b/rtl/ogu_top_regs.sv
@@ -33,7 +33,8 @@
   localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h003;
   localparam logic [9:0] ADDR_LAST = 10'h008;
   localparam int NUM_COUNTERS = 6;
-  localparam logic [15:0] ID_VALUE = 16'h4F00 + 16'(NUM_WALKERS);
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [15:0] ID_VALUE = {8'h4F, REVISION, 4'(NUM_WALKERS)};
 
   // ring side
 
@@ -125,7 +126,7 @@
   // CONTROL value held for the handshake
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      control_ray_enable <= 1'b1;
+      control_ray_enable <= 1'b0;
       control_clear <= 1'b0;
     end else if (wr_en) begin
       control_ray_enable <= wr_data[0];
