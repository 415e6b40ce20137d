--- a/model/tilcara_model_pkg.sv
+++ b/model/tilcara_model_pkg.sv
@@ -9,8 +9,8 @@
   localparam logic [159:0] INITIAL_SALT_V1 = 160'h38762cf7f55934b34d179ae6a4c80cadccbb7f0a;
   localparam logic [159:0] INITIAL_SALT_V2 = 160'h0dede3def700a6db819381be6e269dcbf9bd2ed9;
 
-  // ID of D0: revision 0x02, three engines
-  localparam logic [31:0] ID_WORD = 32'h5149_0203;
+  // ID of E1: revision 0x03, three engines
+  localparam logic [31:0] ID_WORD = 32'h5149_0303;
 
   localparam int BUCKETS = 2048;
   localparam int FILTER_TABLES = 4;
@@ -551,6 +551,7 @@
     bit core_reset_seen;
     bit advance_ignored;
     bit install_ignored;
+    bit verdict_held;
 
     // epochs and key slots
     logic [15:0] epoch;
@@ -586,6 +587,7 @@
       core_reset_seen = 1'b1;
       advance_ignored = 1'b0;
       install_ignored = 1'b0;
+      verdict_held = 1'b0;
 
       epoch = '0;
       previous_live = 1'b0;
@@ -631,6 +633,9 @@
           if (data[5]) begin
             install_ignored = 1'b0;
           end
+          if (data[6]) begin
+            verdict_held = 1'b0;
+          end
         end
         REG_COMMAND: begin
           if (data[0]) begin
@@ -658,7 +663,7 @@
     function logic [31:0] read_register(input logic [7:0] address);
       case (address)
         REG_ID: return ID_WORD;
-        REG_STATUS: return {26'h0, install_ignored, advance_ignored, 3'h0, core_reset_seen};
+        REG_STATUS: return {25'h0, verdict_held, install_ignored, advance_ignored, 3'h0, core_reset_seen};
         REG_EPOCH: return {15'h0, previous_live, epoch};
         REG_TIME: return time_now;
         REG_LIFETIME: return lifetime;
@@ -683,6 +688,12 @@
       install_ignored = 1'b1;
     endfunction
 
+    // A verdict held at the port. The bench calls this for the holds that it has seen before an
+    // access, and after a read whose window held one, sets the bit from what the read returned.
+    function void hold_verdict();
+      verdict_held = 1'b1;
+    endfunction
+
     // Epoch advance
     function void advance_retire();
       previous_live = 1'b0;
