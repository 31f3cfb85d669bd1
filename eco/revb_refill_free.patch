--- a/rtl/gemlik_pkg.sv
+++ b/rtl/gemlik_pkg.sv
@@ -16,7 +16,7 @@
   localparam int LEAVES = 8;
   localparam int LEAF_WORDS = 128;
   localparam int REFILL_ENTRIES = 16;
-  localparam int REFILL_FREE = 64;
+  localparam int REFILL_FREE = 32;
 
   // credit loop between a lane and its voxel FIFO
   localparam int LANE_FIFO_DEPTH = 16;
