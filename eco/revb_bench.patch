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
@@ -1098,6 +1098,7 @@
     int waits;
     int errors;
     logic [11:0] read_only [$];
+    logic [31:0] kept [16];
     check_reset_values();
 
     // unmapped reads answer at once
@@ -1118,12 +1119,26 @@
     reg_expect(REG_CTRL, 32'h0, "CTRL after writes");
     $display("bench: register masks match");
 
-    // writes to read-only and unmapped addresses change nothing
-    read_only = '{REG_ID, REG_STATUS, REG_PARAM, 12'h040, 12'h800, 12'hFFC};
+    // Writes to read-only and unmapped addresses answer ERROR and change nothing.
+    // The unmapped ones include aliases of writable words.
+    read_only = '{REG_ID, REG_STATUS, REG_PARAM, 12'h040, 12'h800, 12'hFFC,
+                  12'h054, 12'h7F0, 12'hFF8, 12'h410};
+    for (int word = 0; word < 16; word++) begin
+      u_ahb.read_word(12'(4 * word), kept[word]);
+    end
     errors = 0;
     foreach (read_only[index]) begin
       u_ahb.write(read_only[index], 32'hFFFF_FFFF, 3'd2, error, waits);
       errors += int'(error);
+      if (!error) begin
+        fail($sformatf("write to %h answered OKAY", read_only[index]));
+      end
+      if (waits != 1) begin
+        fail($sformatf("ERROR to %h took %0d wait states", read_only[index], waits));
+      end
+    end
+    for (int word = 0; word < 16; word++) begin
+      reg_expect(12'(4 * word), kept[word], $sformatf("word %0d after the refused writes", word));
     end
     reg_expect(REG_ID, DESIGN_ID, "ID after a write");
     reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
