diff -ruN a/rtl/rate_limiter.sv b/rtl/rate_limiter.sv
--- a/rtl/rate_limiter.sv
+++ b/rtl/rate_limiter.sv
@@ -32,6 +32,7 @@
   output logic previous_live,
   output logic advance_busy,
   output logic init_busy,
+  output logic advance_refused,
 
   output logic probe,
   output logic probe_bank,
@@ -363,6 +364,7 @@
   // The filter raises clear_busy in the cycle after clear_start, so the wait step never
   // sees the flag low before the clear has begun.
   assign advance_busy = advance_step != ADVANCE_IDLE;
+  assign advance_refused = advance_start && (advance_busy || init_busy);
   assign clear_start = advance_step == ADVANCE_CLEAR && between;
   assign clear_bank = ~epoch[0];
 
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -33,10 +33,12 @@
   input  logic previous_live,
   input  logic advance_busy,
   input  logic init_busy,
+  input  logic advance_refused,
   input  logic install_busy,
   input  logic [15:0] key_valid,
   input  logic [31:0] insertions,
   input  logic verdict_fire,
+  input  logic verdict_hold,
   input  logic [1:0] verdict_action
 );
 
@@ -68,6 +70,11 @@
 
   // registers
   logic reset_seen;
+  logic advance_ignored;
+  logic install_ignored;
+  logic verdict_held;
+  logic install_write;
+  logic install_refused;
   logic [31:0] key_data [4];
   logic [31:0] count_forward;
   logic [31:0] count_retry;
@@ -178,7 +185,7 @@
     read_value = 32'd0;
     case (access_address)
       REG_ID: read_value = ID_VALUE;
-      REG_STATUS: read_value = {28'd0, install_busy, advance_busy, init_busy, reset_seen};
+      REG_STATUS: read_value = {25'd0, verdict_held, install_ignored, advance_ignored, install_busy, advance_busy, init_busy, reset_seen};
       REG_EPOCH: read_value = {15'd0, previous_live, epoch};
       REG_TIME: read_value = time_now;
       REG_LIFETIME: read_value = lifetime;
@@ -195,10 +202,15 @@
 
   // write
   assign write_enable = perform && access_write;
+  assign install_write = write_enable && access_address == REG_KEY_INSTALL;
+  assign install_refused = install_write && install_busy;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
       reset_seen <= 1'b1;
+      advance_ignored <= 1'b0;
+      install_ignored <= 1'b0;
+      verdict_held <= 1'b0;
       time_now <= 32'd0;
       lifetime <= 32'd0;
       retry_credit <= 16'd0;
@@ -212,13 +224,22 @@
       install_start <= 1'b0;
     end else begin
       advance_start <= write_enable && access_address == REG_COMMAND && access_data[0];
-      install_start <= write_enable && access_address == REG_KEY_INSTALL && !install_busy;
+      install_start <= install_write && !install_busy;
       if (write_enable) begin
         case (access_address)
           REG_STATUS: begin
             if (access_data[0]) begin
               reset_seen <= 1'b0;
             end
+            if (access_data[4]) begin
+              advance_ignored <= 1'b0;
+            end
+            if (access_data[5]) begin
+              install_ignored <= 1'b0;
+            end
+            if (access_data[6]) begin
+              verdict_held <= 1'b0;
+            end
           end
           REG_TIME: time_now <= access_data;
           REG_LIFETIME: lifetime <= access_data;
@@ -237,6 +258,16 @@
           end
         endcase
       end
+      // A refusal wins over a STATUS clear in the same cycle, so it is never lost.
+      if (advance_refused) begin
+        advance_ignored <= 1'b1;
+      end
+      if (install_refused) begin
+        install_ignored <= 1'b1;
+      end
+      if (verdict_hold) begin
+        verdict_held <= 1'b1;
+      end
     end
   end
 
diff -ruN a/rtl/tilcara.sv b/rtl/tilcara.sv
--- a/rtl/tilcara.sv
+++ b/rtl/tilcara.sv
@@ -340,6 +340,7 @@
   logic advance_start;
   logic previous_live;
   logic advance_busy;
+  logic advance_refused;
   logic probe;
   logic probe_bank;
   logic [55:0] probe_tag;
@@ -374,6 +375,7 @@
     .previous_live(previous_live),
     .advance_busy(advance_busy),
     .init_busy(init_busy),
+    .advance_refused(advance_refused),
     .probe(probe),
     .probe_bank(probe_bank),
     .probe_tag(probe_tag),
@@ -400,9 +402,11 @@
 
   // register port
   logic verdict_fire;
+  logic verdict_hold;
   logic [1:0] verdict_action;
 
   assign verdict_fire = verdict_valid & verdict_ready;
+  assign verdict_hold = verdict_valid & ~verdict_ready;
   assign verdict_action = verdict_data[VERDICT_ACTION_LSB +: 2];
 
   register_port u_regs (
@@ -431,10 +435,12 @@
     .previous_live(previous_live),
     .advance_busy(advance_busy),
     .init_busy(init_busy),
+    .advance_refused(advance_refused),
     .install_busy(install_busy),
     .key_valid(epoch_key_valid),
     .insertions(insertions),
     .verdict_fire(verdict_fire),
+    .verdict_hold(verdict_hold),
     .verdict_action(verdict_action)
   );
 
diff -ruN a/rtl/tilcara_pkg.sv b/rtl/tilcara_pkg.sv
--- a/rtl/tilcara_pkg.sv
+++ b/rtl/tilcara_pkg.sv
@@ -94,8 +94,6 @@
   localparam logic [7:0] REG_COUNT_RETRY = 8'h11;
   localparam logic [7:0] REG_COUNT_DROP = 8'h12;
 
-  // Revision 0x01 with bits 7:4 at 1 tells the mended replay window from the
-  // earlier A0 and B0, while drivers that test bits 15:8 see A0's functions.
-  localparam logic [31:0] ID_VALUE = {16'h5149, 8'h01, 4'h1, 4'(ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'h5149, 8'h05, 4'h0, 4'(ENGINES)};
 
 endpackage
