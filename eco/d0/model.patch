--- a/model/tilcara_model_pkg.sv
+++ b/model/tilcara_model_pkg.sv
@@ -9,6 +9,9 @@
   localparam logic [159:0] INITIAL_SALT_V1 = 160'h38762cf7f55934b34d179ae6a4c80cadccbb7f0a;
   localparam logic [159:0] INITIAL_SALT_V2 = 160'h0dede3def700a6db819381be6e269dcbf9bd2ed9;
 
+  // ID of D0: revision 0x02, three engines
+  localparam logic [31:0] ID_WORD = 32'h5149_0203;
+
   localparam int BUCKETS = 2048;
   localparam int FILTER_TABLES = 4;
   localparam int FILTER_ROWS = 256;
@@ -546,6 +549,8 @@
     logic [15:0] repeat_credit;
     logic [127:0] key_data;
     bit core_reset_seen;
+    bit advance_ignored;
+    bit install_ignored;
 
     // epochs and key slots
     logic [15:0] epoch;
@@ -579,6 +584,8 @@
       repeat_credit = '0;
       key_data = '0;
       core_reset_seen = 1'b1;
+      advance_ignored = 1'b0;
+      install_ignored = 1'b0;
 
       epoch = '0;
       previous_live = 1'b0;
@@ -618,6 +625,12 @@
           if (data[0]) begin
             core_reset_seen = 1'b0;
           end
+          if (data[4]) begin
+            advance_ignored = 1'b0;
+          end
+          if (data[5]) begin
+            install_ignored = 1'b0;
+          end
         end
         REG_COMMAND: begin
           if (data[0]) begin
@@ -644,8 +657,8 @@
 
     function logic [31:0] read_register(input logic [7:0] address);
       case (address)
-        REG_ID: return ID_VALUE;
-        REG_STATUS: return {31'h0, core_reset_seen};
+        REG_ID: return ID_WORD;
+        REG_STATUS: return {26'h0, install_ignored, advance_ignored, 3'h0, core_reset_seen};
         REG_EPOCH: return {15'h0, previous_live, epoch};
         REG_TIME: return time_now;
         REG_LIFETIME: return lifetime;
@@ -660,6 +673,16 @@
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
     // Epoch advance
     function void advance_retire();
       previous_live = 1'b0;
