--- a/model/tilcara_model_pkg.sv
+++ b/model/tilcara_model_pkg.sv
@@ -9,8 +9,8 @@
   localparam logic [159:0] INITIAL_SALT_V1 = 160'h38762cf7f55934b34d179ae6a4c80cadccbb7f0a;
   localparam logic [159:0] INITIAL_SALT_V2 = 160'h0dede3def700a6db819381be6e269dcbf9bd2ed9;
 
-  // ID of F0: revision 0x04, three engines
-  localparam logic [31:0] ID_WORD = 32'h5149_0403;
+  // ID of G0: revision 0x05, three engines
+  localparam logic [31:0] ID_WORD = 32'h5149_0503;
 
   localparam int BUCKETS = 2048;
   localparam int FILTER_TABLES = 4;
@@ -557,6 +557,7 @@
     logic [15:0] epoch;
     bit previous_live;
     logic [127:0] slot_key [16];
+    logic [15:0] key_epoch [16];
     logic [15:0] key_valid;
 
     // rate buckets
@@ -594,6 +595,7 @@
       key_valid = '0;
       foreach (slot_key[slot]) begin
         slot_key[slot] = '0;
+        key_epoch[slot] = '0;
       end
 
       foreach (bucket_fresh[bucket]) begin
@@ -654,6 +656,7 @@
         REG_KEY_INSTALL: begin
           slot_key[data[3:0]] = key_data;
           key_valid[data[3:0]] = 1'b1;
+          key_epoch[data[3:0]] = epoch_of_slot(data[3:0]);
         end
         default: begin
         end
@@ -694,6 +697,17 @@
       verdict_held = 1'b1;
     endfunction
 
+    // A key installed into a slot belongs to the first epoch from now on whose low four bits are
+    // the slot, so a key installed ahead for E + 1 belongs to E + 1.
+    function logic [15:0] epoch_of_slot(input logic [3:0] slot);
+      logic [15:0] result;
+      result = {epoch[15:4], slot};
+      if (slot < epoch[3:0]) begin
+        result = result + 16'd16;
+      end
+      return result;
+    endfunction
+
     // Epoch advance
     function void advance_retire();
       previous_live = 1'b0;
@@ -800,7 +814,7 @@
         end
       end
       if (unchecked) begin
-        return decide(handle, address, v2, 1'b0, 1'b1, 2'b00, 4'h0, 128'h0);
+        return decide(handle, address, v2, 1'b0, 1'b1, 2'b00, 4'h0, 16'h0, 128'h0);
       end
       if (length_value < 20) begin
         return make_verdict(handle, REASON_FIELDS, v2, 1'b0, 4'h0, 2'b00, 32'h0);
@@ -819,7 +833,7 @@
         return make_verdict(handle, REASON_HEADER, v2, ours, 4'h0, pn_code, 32'h0);
       end
       if (!ours) begin
-        return decide(handle, address, v2, 1'b0, 1'b0, pn_code, 4'h0, 128'h0);
+        return decide(handle, address, v2, 1'b0, 1'b0, pn_code, 4'h0, 16'h0, 128'h0);
       end
 
       // token check
@@ -840,13 +854,14 @@
       if (time_now - issue_time > lifetime) begin
         return make_verdict(handle, REASON_EXPIRED, v2, 1'b1, key_slot, pn_code, 32'h0);
       end
-      return decide(handle, address, v2, 1'b1, 1'b0, pn_code, key_slot, tag);
+      return decide(handle, address, v2, 1'b1, 1'b0, pn_code, key_slot, key_epoch[key_slot], tag);
     endfunction
 
-    // Decision stage: bucket refill, epoch window, replay filter and credits
+    // Decision stage: bucket refill, epoch window, replay filter and credits. The window is judged
+    // on the whole epoch of the key under which the token's tag passed.
     function logic [63:0] decide(input logic [15:0] handle, input logic [127:0] address, input bit v2, input bit has_token,
                                  input bit unchecked, input logic [1:0] pn_code, input logic [3:0] key_slot,
-                                 input logic [127:0] tag);
+                                 input logic [15:0] token_epoch, input logic [127:0] tag);
       logic [10:0] bucket;
       bit in_window;
       bit bank;
@@ -868,7 +883,7 @@
                             time_now);
       end
 
-      in_window = (key_slot == epoch[3:0]) || (previous_live && key_slot == 4'(epoch - 16'd1));
+      in_window = token_epoch == epoch || (previous_live && token_epoch == epoch - 16'd1);
       if (!in_window) begin
         return make_verdict(handle, REASON_EPOCH, v2, 1'b1, key_slot, pn_code, 32'h0);
       end
