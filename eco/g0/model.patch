diff -ruN a/model/tilcara_model_pkg.sv b/model/tilcara_model_pkg.sv
--- a/model/tilcara_model_pkg.sv
+++ b/model/tilcara_model_pkg.sv
@@ -9,6 +9,9 @@
   localparam logic [159:0] INITIAL_SALT_V1 = 160'h38762cf7f55934b34d179ae6a4c80cadccbb7f0a;
   localparam logic [159:0] INITIAL_SALT_V2 = 160'h0dede3def700a6db819381be6e269dcbf9bd2ed9;
 
+  // ID of G0: revision 0x05, three engines
+  localparam logic [31:0] ID_WORD = 32'h5149_0503;
+
   localparam int BUCKETS = 2048;
   localparam int FILTER_TABLES = 4;
   localparam int FILTER_ROWS = 256;
@@ -546,6 +549,9 @@
     logic [15:0] repeat_credit;
     logic [127:0] key_data;
     bit core_reset_seen;
+    bit advance_ignored;
+    bit install_ignored;
+    bit verdict_held;
 
     // epochs and key slots
     logic [15:0] epoch;
@@ -580,6 +586,9 @@
       repeat_credit = '0;
       key_data = '0;
       core_reset_seen = 1'b1;
+      advance_ignored = 1'b0;
+      install_ignored = 1'b0;
+      verdict_held = 1'b0;
 
       epoch = '0;
       previous_live = 1'b0;
@@ -620,6 +629,15 @@
           if (data[0]) begin
             core_reset_seen = 1'b0;
           end
+          if (data[4]) begin
+            advance_ignored = 1'b0;
+          end
+          if (data[5]) begin
+            install_ignored = 1'b0;
+          end
+          if (data[6]) begin
+            verdict_held = 1'b0;
+          end
         end
         REG_COMMAND: begin
           if (data[0]) begin
@@ -647,8 +665,8 @@
 
     function logic [31:0] read_register(input logic [7:0] address);
       case (address)
-        REG_ID: return ID_VALUE;
-        REG_STATUS: return {31'h0, core_reset_seen};
+        REG_ID: return ID_WORD;
+        REG_STATUS: return {25'h0, verdict_held, install_ignored, advance_ignored, 3'h0, core_reset_seen};
         REG_EPOCH: return {15'h0, previous_live, epoch};
         REG_TIME: return time_now;
         REG_LIFETIME: return lifetime;
@@ -663,6 +681,22 @@
       endcase
     endfunction
 
+    // Writes that met a busy advance, memory clear or install. The model keeps no time, so the
+    // bench calls these instead of write_register for each such write that it knows was refused.
+    function void ignore_command();
+      advance_ignored = 1'b1;
+    endfunction
+
+    function void ignore_install();
+      install_ignored = 1'b1;
+    endfunction
+
+    // A verdict held at the port. The bench calls this for the holds that it has seen before an
+    // access, and after a read whose window held one, sets the bit from what the read returned.
+    function void hold_verdict();
+      verdict_held = 1'b1;
+    endfunction
+
     // A key installed into a slot belongs to the first epoch from now on whose low four bits are
     // the slot, so a key installed ahead for E + 1 belongs to E + 1.
     function logic [15:0] epoch_of_slot(input logic [3:0] slot);
