--- a/rtl/top_ahb_regs.sv
+++ b/rtl/top_ahb_regs.sv
@@ -3,7 +3,7 @@
 module top_ahb_regs
   import gemlik_pkg::*;
 #(
-  parameter bit ERROR_DECODE = 1'b0
+  parameter bit ERROR_DECODE = 1'b1
 ) (
   input  logic        hclk,
   input  logic        hresetn,
@@ -132,7 +132,7 @@
   assign address_word = ahb_haddr[5:2];
   assign address_read_only = (address_word == WORD_ID) | (address_word == WORD_STATUS) | (address_word == WORD_PARAM);
 
-  // Leave the write error decode off, because revision A answers every write with OKAY.
+  // Answer writes to read-only and unmapped words with ERROR, as revision B does.
   assign address_error = ERROR_DECODE & ahb_hwrite & (!address_mapped | address_read_only);
 
   // Hold configuration writes during the START handshake
