--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -38,6 +38,7 @@
   input  logic [15:0] key_valid,
   input  logic [31:0] insertions,
   input  logic verdict_fire,
+  input  logic verdict_hold,
   input  logic [1:0] verdict_action
 );
 
@@ -71,6 +72,7 @@
   logic reset_seen;
   logic advance_ignored;
   logic install_ignored;
+  logic verdict_held;
   logic install_write;
   logic install_refused;
   logic [31:0] key_data [4];
@@ -183,7 +185,7 @@
     read_value = 32'd0;
     case (access_address)
       REG_ID: read_value = ID_VALUE;
-      REG_STATUS: read_value = {26'd0, install_ignored, advance_ignored, install_busy, advance_busy, init_busy, reset_seen};
+      REG_STATUS: read_value = {25'd0, verdict_held, install_ignored, advance_ignored, install_busy, advance_busy, init_busy, reset_seen};
       REG_EPOCH: read_value = {15'd0, previous_live, epoch};
       REG_TIME: read_value = time_now;
       REG_LIFETIME: read_value = lifetime;
@@ -208,6 +210,7 @@
       reset_seen <= 1'b1;
       advance_ignored <= 1'b0;
       install_ignored <= 1'b0;
+      verdict_held <= 1'b0;
       time_now <= 32'd0;
       lifetime <= 32'd0;
       retry_credit <= 16'd0;
@@ -234,6 +237,9 @@
             if (access_data[5]) begin
               install_ignored <= 1'b0;
             end
+            if (access_data[6]) begin
+              verdict_held <= 1'b0;
+            end
           end
           REG_TIME: time_now <= access_data;
           REG_LIFETIME: lifetime <= access_data;
@@ -259,6 +265,9 @@
       if (install_refused) begin
         install_ignored <= 1'b1;
       end
+      if (verdict_hold) begin
+        verdict_held <= 1'b1;
+      end
     end
   end
 
--- a/rtl/tilcara.sv
+++ b/rtl/tilcara.sv
@@ -388,9 +388,11 @@
 
   // register port
   logic verdict_fire;
+  logic verdict_hold;
   logic [1:0] verdict_action;
 
   assign verdict_fire = verdict_valid & verdict_ready;
+  assign verdict_hold = verdict_valid & ~verdict_ready;
   assign verdict_action = verdict_data[VERDICT_ACTION_LSB +: 2];
 
   register_port u_regs (
@@ -424,6 +426,7 @@
     .key_valid(epoch_key_valid),
     .insertions(insertions),
     .verdict_fire(verdict_fire),
+    .verdict_hold(verdict_hold),
     .verdict_action(verdict_action)
   );
 
--- a/rtl/tilcara_pkg.sv
+++ b/rtl/tilcara_pkg.sv
@@ -93,6 +93,6 @@
   localparam logic [7:0] REG_COUNT_RETRY = 8'h11;
   localparam logic [7:0] REG_COUNT_DROP = 8'h12;
 
-  localparam logic [31:0] ID_VALUE = {16'h5149, 8'h02, 4'h0, 4'(ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'h5149, 8'h03, 4'h0, 4'(ENGINES)};
 
 endpackage
