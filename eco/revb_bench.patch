--- a/tb/gemlik_tb_ahb_manager.sv
+++ b/tb/gemlik_tb_ahb_manager.sv
@@ -163,6 +163,9 @@
           fail($sformatf("write to %h held for %0d cycles", phase_addr, phase_waits));
         end
       end else begin
+        if (phase_write && !writable_register(phase_addr)) begin
+          fail($sformatf("OKAY on a write of %h, which is read-only or unmapped", phase_addr));
+        end
         phase_active = 1'b0;
       end
 
--- a/tb/gemlik_vms_tb.sv
+++ b/tb/gemlik_vms_tb.sv
@@ -32,6 +32,9 @@
   localparam int CODE_DECERR = 3;
   localparam int CODE_CORE_RESET = 4;
 
+  // three read-only words and every word past the sixteenth
+  localparam int REFUSED_WORDS = 3 + 1024 - 16;
+
   // pass 0 goal in beats per 1,000 cycles, with no back-pressure
   localparam int PASS0_GOAL = 950;
 
@@ -1104,8 +1107,8 @@
     logic [31:0] value;
     logic error;
     int waits;
-    int errors;
-    logic [11:0] read_only [$];
+    int refused;
+    logic [31:0] kept [16];
     check_reset_values();
 
     // unmapped reads answer at once
@@ -1126,18 +1129,44 @@
     reg_expect(REG_CTRL, 32'h0, "CTRL after writes");
     $display("bench: register masks match");
 
-    // writes to read-only and unmapped addresses change nothing
-    read_only = '{REG_ID, REG_STATUS, REG_PARAM, 12'h040, 12'h800, 12'hFFC};
-    errors = 0;
-    foreach (read_only[index]) begin
-      u_ahb.write(read_only[index], 32'hFFFF_FFFF, 3'd2, error, waits);
-      errors += int'(error);
-    end
-    reg_expect(REG_ID, DESIGN_ID, "ID after a write");
-    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
-    reg_expect(REG_PARAM, 32'(RUN_DEPTH), "PARAM after a write");
-    $display("bench: %0d of %0d writes to read-only or unmapped addresses answered ERROR",
-             errors, read_only.size());
+    // Set a pending bit and keep a nonzero count, so that a write reaching IRQ_PENDING
+    // or CTRL through an alias would clear the bit or start a frame.
+    reg_write(REG_POINT_COUNT, 32'h0);
+    reg_write(REG_CTRL, 32'h1);
+    reg_expect(REG_IRQ_PENDING, IRQ_FAILED, "IRQ_PENDING after START with zero points");
+    reg_write(REG_POINT_COUNT, 32'h00C3_A53C);
+    for (int word = 0; word < 16; word++) begin
+      u_ahb.read_word(12'(4 * word), kept[word]);
+    end
+
+    // write every read-only and every unmapped word of the 4 KB space
+    refused = 0;
+    for (int word = 0; word < 1024; word++) begin
+      logic [11:0] address;
+      address = 12'(4 * word);
+      if (address[11:6] == '0 && !(address inside {REG_ID, REG_STATUS, REG_PARAM})) begin
+        continue;
+      end
+      u_ahb.write(address, 32'hFFFF_FFFF, 3'd2, error, waits);
+      if (!error) begin
+        fail($sformatf("write to %h answered OKAY", address));
+      end
+      if (waits != 1) begin
+        fail($sformatf("ERROR to %h took %0d wait states", address, waits));
+      end
+      refused++;
+    end
+    if (refused != REFUSED_WORDS) begin
+      fail($sformatf("%0d words written, the map has %0d read-only or unmapped", refused, REFUSED_WORDS));
+    end
+    $display("bench: %0d writes to read-only or unmapped words answered ERROR in two cycles", refused);
+
+    // read every word back
+    for (int word = 0; word < 16; word++) begin
+      reg_expect(12'(4 * word), kept[word], $sformatf("word %0d after the refused writes", word));
+    end
+    $display("bench: all 16 words unchanged after the refused writes");
+    clear_irq(IRQ_FAILED);
 
     // byte and halfword writes
     reg_write(REG_ORIGIN_XY, 32'h1122_3344);
