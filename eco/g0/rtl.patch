--- a/rtl/context_store.sv
+++ b/rtl/context_store.sv
@@ -45,6 +45,9 @@
   output logic [127:0] token_job_address,
   output logic [15:0] token_job_port,
   output logic [191:0] token_job_token,
+  input  logic epoch_write,
+  output logic epoch_write_ready,
+  input  logic [11:0] epoch_write_high,
   output logic [159:0] token_job_dcid,
   output logic [4:0] token_job_dcid_length,
 
@@ -252,13 +255,33 @@
   assign read_request[READER_HKDF] = queue_filled[QUEUE_HKDF] & ~hkdf_full & ~read_owner[READER_HKDF];
   assign read_request[READER_TOKEN] = queue_filled[QUEUE_TOKEN] & ~token_full & ~read_owner[READER_TOKEN];
 
+  // The token check's report writes the token's epoch into the token's macro
+  // row. The macro has no write mask, so the row is read and written back in
+  // the next cycle with the epoch beside it. A parser write in that cycle wins,
+  // and the row is read again.
+  logic epoch_read;
+  logic epoch_pending;
+  logic epoch_take;
+
+  assign epoch_read = epoch_write & ~epoch_pending & ~context_write;
+  assign epoch_take = epoch_pending & ~context_write;
+  assign epoch_write_ready = epoch_take;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      epoch_pending <= 1'b0;
+    end else begin
+      epoch_pending <= epoch_read;
+    end
+  end
+
   // round robin, starting after the last grant
   always_comb begin
     logic [1:0] candidate;
 
     read_grant = '0;
     candidate = last_grant;
-    if (~context_write) begin
+    if (~context_write & ~epoch_read & ~epoch_take) begin
       for (int step = 4; step >= 1; step--) begin
         candidate = last_grant + 2'(step);
         if (read_request[candidate]) begin
@@ -305,13 +328,22 @@
   // macros
   logic [3:0][255:0] read_data;
 
+  // The token's macro also takes the epoch's read and write-back.
   for (genvar m = 0; m < 4; m++) begin : g_macro
+    logic epoch_access;
+    logic [255:0] write_data;
+
+    assign epoch_access = m == 2 && (epoch_read | epoch_take);
+    assign write_data = m == 2 && !context_write
+                      ? {36'd0, epoch_write_high, read_data[2][CTX_TOKEN_EPOCH_LSB - 512 - 1:0]}
+                      : context_row[256*m +: 256];
+
     sram_64x256 u_sram (
       .clk(clk),
-      .enable(context_write | (|read_grant)),
-      .write(context_write),
-      .address(context_write ? context_slot : grant_slot),
-      .write_data(context_row[256*m +: 256]),
+      .enable(context_write | epoch_access | (|read_grant)),
+      .write(context_write | (m == 2 && epoch_take)),
+      .address(context_write ? context_slot : (epoch_access ? token_job_slot : grant_slot)),
+      .write_data(write_data),
       .read_data(read_data[m])
     );
   end
--- a/rtl/rate_limiter.sv
+++ b/rtl/rate_limiter.sv
@@ -17,6 +17,7 @@
   input  logic [1:0] decide_pn_length,
   input  logic [2:0] decide_token_code,
   input  logic [3:0] decide_key_slot,
+  input  logic [11:0] decide_key_epoch_high,
   // verilator lint_off UNUSEDSIGNAL
   input  logic [127:0] decide_tag,
   // verilator lint_on UNUSEDSIGNAL
@@ -74,6 +75,7 @@
   logic [1:0] pn_length;
   logic [2:0] token_code;
   logic [3:0] key_slot;
+  logic [11:0] key_epoch_high;
   logic [55:0] tag;
 
   // classification
@@ -82,7 +84,8 @@
   logic token_valid;
   logic early_drop;
   logic [3:0] early_reason;
-  logic [3:0] previous_slot;
+  logic [15:0] token_epoch;
+  logic [15:0] previous_epoch;
   logic in_window;
 
   // bucket memories
@@ -169,6 +172,7 @@
       pn_length <= decide_pn_length;
       token_code <= decide_token_code;
       key_slot <= decide_key_slot;
+      key_epoch_high <= decide_key_epoch_high;
       tag <= decide_tag[55:0];
     end
   end
@@ -200,8 +204,11 @@
     end
   end
 
-  assign previous_slot = epoch[3:0] - 4'd1;
-  assign in_window = key_slot == epoch[3:0] || (previous_live && key_slot == previous_slot);
+  // The window is judged on the token's whole epoch, that of the key under
+  // which its tag passed, against the epoch live at the decision.
+  assign token_epoch = {key_epoch_high, key_slot};
+  assign previous_epoch = epoch - 16'd1;
+  assign in_window = token_epoch == epoch || (previous_live && token_epoch == previous_epoch);
 
   // filter probe
   assign probe = stage == STAGE_READ && !early_drop && token_valid && in_window;
--- a/rtl/tilcara.sv
+++ b/rtl/tilcara.sv
@@ -143,6 +143,11 @@
   logic free_push;
   logic [SLOT_BITS-1:0] free_push_slot;
 
+  logic token_epoch_write;
+  logic token_epoch_write_ready;
+  logic [11:0] token_epoch_write_high;
+  logic [15:0] epoch;
+
   context_store u_context (
     .clk(clk),
     .reset(core_reset),
@@ -179,6 +184,9 @@
     .token_job_token(token_job_token),
     .token_job_dcid(token_job_dcid),
     .token_job_dcid_length(token_job_dcid_length),
+    .epoch_write(token_epoch_write),
+    .epoch_write_ready(token_epoch_write_ready),
+    .epoch_write_high(token_epoch_write_high),
     .row_request_valid(row_request_valid),
     .row_request_ready(row_request_ready),
     .row_request_slot(row_request_slot),
@@ -259,8 +267,12 @@
     .token_valid(token_result_valid),
     .token_slot(token_result_slot),
     .token_code(token_result_code),
+    .epoch_write(token_epoch_write),
+    .epoch_write_ready(token_epoch_write_ready),
+    .epoch_write_high(token_epoch_write_high),
     .time_now(time_now),
     .lifetime(lifetime),
+    .epoch(epoch),
     .install_start(install_start),
     .install_slot(install_slot),
     .install_key(install_key),
@@ -278,6 +290,7 @@
   logic [1:0] decide_pn_length;
   logic [2:0] decide_token_code;
   logic [3:0] decide_key_slot;
+  logic [11:0] decide_key_epoch_high;
   logic [127:0] decide_tag;
   logic decided_valid;
   logic [63:0] decided_verdict;
@@ -309,6 +322,7 @@
     .decide_pn_length(decide_pn_length),
     .decide_token_code(decide_token_code),
     .decide_key_slot(decide_key_slot),
+    .decide_key_epoch_high(decide_key_epoch_high),
     .decide_tag(decide_tag),
     .decided_valid(decided_valid),
     .decided_verdict(decided_verdict),
@@ -324,7 +338,6 @@
   logic [15:0] retry_credit;
   logic [15:0] repeat_credit;
   logic advance_start;
-  logic [15:0] epoch;
   logic previous_live;
   logic advance_busy;
   logic advance_refused;
@@ -350,6 +363,7 @@
     .decide_pn_length(decide_pn_length),
     .decide_token_code(decide_token_code),
     .decide_key_slot(decide_key_slot),
+    .decide_key_epoch_high(decide_key_epoch_high),
     .decide_tag(decide_tag),
     .decided_valid(decided_valid),
     .decided_verdict(decided_verdict),
--- a/rtl/tilcara_pkg.sv
+++ b/rtl/tilcara_pkg.sv
@@ -27,6 +27,7 @@
   localparam int CTX_BUCKET_LSB = 424;   // 11 bits
   localparam int CTX_TOKEN_LSB = 512;    // 192 bits, token byte 0 at bits 703:696
   localparam int CTX_PORT_LSB = 704;     // 16 bits
+  localparam int CTX_TOKEN_EPOCH_LSB = 720; // 12 bits, high bits of the token's epoch, written by the token check
   localparam int CTX_ADDRESS_LSB = 768;  // 128 bits, address byte 0 at bits 895:888
 
   // verdict word
@@ -93,6 +94,6 @@
   localparam logic [7:0] REG_COUNT_RETRY = 8'h11;
   localparam logic [7:0] REG_COUNT_DROP = 8'h12;
 
-  localparam logic [31:0] ID_VALUE = {16'h5149, 8'h04, 4'h0, 4'(ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'h5149, 8'h05, 4'h0, 4'(ENGINES)};
 
 endpackage
--- a/rtl/token_check.sv
+++ b/rtl/token_check.sv
@@ -6,6 +6,8 @@
 // stays on the inputs until the result is given, so the message is never
 // copied. A key install expands the key into the store, encrypts the zero
 // block with the stored round keys and writes K1 = dbl(L) beside them.
+// Each slot also keeps the epoch that its key belongs to, and the report
+// writes the epoch of the check's key into the packet's context row.
 module token_check
   import tilcara_pkg::*;
 (
@@ -27,9 +29,13 @@
   output logic token_valid,
   output logic [SLOT_BITS-1:0] token_slot,
   output logic [2:0] token_code,
+  output logic epoch_write,
+  input  logic epoch_write_ready,
+  output logic [11:0] epoch_write_high,
 
   input  logic [31:0] time_now,
   input  logic [31:0] lifetime,
+  input  logic [15:0] epoch,
   input  logic install_start,
   input  logic [3:0] install_slot,
   input  logic [127:0] install_key,
@@ -90,6 +96,9 @@
   logic [127:0] memory_write_data;
   logic [127:0] memory_read_data;
 
+  logic [11:0] key_epoch_high [16];
+  logic report;
+
   logic key_bad;
   logic tag_bad;
   logic [31:0] token_age;
@@ -111,7 +120,8 @@
   assign more_blocks = !installing && block != 2'd2;
   assign substitute_cycle = ~step[0];
   assign round = step[4:1];
-  assign token_job_ready = phase == PHASE_REPORT && !reset;
+  assign report = phase == PHASE_REPORT && epoch_write_ready;
+  assign token_job_ready = report && !reset;
 
   always_ff @(posedge gated_clk) begin
     if (reset) begin
@@ -165,7 +175,9 @@
           installing <= 1'b0;
         end
         PHASE_REPORT: begin
-          phase <= PHASE_IDLE;
+          if (epoch_write_ready) begin
+            phase <= PHASE_IDLE;
+          end
         end
         default: begin
           phase <= PHASE_IDLE;
@@ -194,6 +206,21 @@
     end
   end
 
+  // key epochs
+  // A key installed into slot s belongs to the first epoch from the install on
+  // whose low four bits are s, so only the high twelve bits are kept. They are
+  // taken when the install completes, with key_valid.
+  always_ff @(posedge gated_clk) begin
+    if (phase == PHASE_WRITE_SUBKEY) begin
+      key_epoch_high[install_slot] <= epoch[15:4] + 12'(install_slot < epoch[3:0]);
+    end
+  end
+
+  // The report waits for the epoch's write into the context row. An invalid
+  // slot gives 0, because its epoch may never have been written.
+  assign epoch_write = phase == PHASE_REPORT;
+  assign epoch_write_high = key_valid[token_key_slot] ? key_epoch_high[token_key_slot] : 12'd0;
+
   // key store
   // Rows 0 to 10 of a slot hold round keys 0 to 10 and row 11 holds K1. In a
   // block, round key r is read at step 2r - 1 for its add at step 2r + 1. Steps
@@ -359,8 +386,8 @@
       token_slot <= '0;
       token_code <= TOKEN_ABSENT;
     end else begin
-      token_valid <= phase == PHASE_REPORT;
-      if (phase == PHASE_REPORT) begin
+      token_valid <= report;
+      if (report) begin
         token_slot <= token_job_slot;
         token_code <= result_code;
       end
--- a/rtl/verdict_queue.sv
+++ b/rtl/verdict_queue.sv
@@ -38,6 +38,7 @@
   output logic [1:0] decide_pn_length,
   output logic [2:0] decide_token_code,
   output logic [3:0] decide_key_slot,
+  output logic [11:0] decide_key_epoch_high,
   output logic [127:0] decide_tag,
 
   input  logic decided_valid,
@@ -211,6 +212,7 @@
     decide_bucket <= row_data[CTX_BUCKET_LSB +: 11];
     decide_v2 <= row_data[CTX_V2_BIT];
     decide_key_slot <= row_data[CTX_TOKEN_LSB + 176 +: 4];
+    decide_key_epoch_high <= row_data[CTX_TOKEN_EPOCH_LSB +: 12];
     decide_tag <= row_data[CTX_TOKEN_LSB +: 128];
   end
 
