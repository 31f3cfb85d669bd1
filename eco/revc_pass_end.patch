--- a/rtl/voxel_refill.sv
+++ b/rtl/voxel_refill.sv
@@ -93,6 +93,7 @@
   logic       failed;
   logic [1:0] failed_resp;
   logic       voxel_closed;
+  logic       closed_idle;
   logic       error_now;
   logic       finish;
 
@@ -652,12 +653,16 @@
     end
   end
 
+  // The last pass ends once the stream has closed and every read has answered,
+  // so that an error in a beat behind the last voxel still fails the frame.
+  assign closed_idle = voxel_closed && (reads_open == '0);
+
   // finish the pass
   always_comb begin
     if (failed) begin
-      finish = (reads_open == '0) && write_idle && (!pass_last || voxel_closed);
+      finish = (reads_open == '0) && write_idle && (!pass_last || closed_idle);
     end else if (pass_last) begin
-      finish = voxel_closed;
+      finish = closed_idle;
     end else if (kind_form) begin
       finish = !fetch_valid && (reads_open == '0) && lanes_empty && write_idle;
     end else begin
