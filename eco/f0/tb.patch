--- a/tb/tilcara_tb.sv
+++ b/tb/tilcara_tb.sv
@@ -731,11 +731,14 @@
     // Register port master. It holds a request through any reset until it sees reg_ack, and
     // unless told otherwise starts one only once the register port is surely out of reset.
     task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
-                                output logic [31:0] read_data, output bit done, input bit wait_settled = 1'b1);
+                                output logic [31:0] read_data, output bit done, input bit wait_settled = 1'b1,
+                                input bit at_once = 1'b0);
       int waited;
       done = 1'b0;
       read_data = '0;
-      @(posedge reg_clk);
+      if (!at_once) begin
+        @(posedge reg_clk);
+      end
       while (wait_settled && !port_settled()) begin
         @(posedge reg_clk);
       end
@@ -809,6 +812,17 @@
       if (!done) begin
         bench_error($sformatf("write to %02h was not acknowledged", address));
       end
+    endtask
+
+    // A write raised at the reg_clk edge at which the previous transfer saw reg_ack low, one edge
+    // sooner than reg_transfer raises it. Call it only right after another transfer.
+    task automatic reg_write_at_once(input logic [7:0] address, input logic [31:0] data);
+      logic [31:0] ignored;
+      bit done;
+      reg_transfer(1'b1, address, data, ignored, done, 1'b1, 1'b1);
+      if (!done) begin
+        bench_error($sformatf("write to %02h was not acknowledged", address));
+      end
     endtask
 
     // A write that the model takes as performed once it is acknowledged
--- a/tb/tilcara_tb_tests.svh
+++ b/tb/tilcara_tb_tests.svh
@@ -2160,6 +2160,7 @@
       logic [3:0] second_slot;
       longint first_ack;
       longint second_request;
+      bit at_once;
       int ignored;
       int performed;
       logic [31:0] status;
@@ -2240,29 +2241,49 @@
       end
       check_registers("after the install during token checks");
 
-      // The second write comes one transfer after the first, which is inside the install when it
-      // waited long enough for a token check.
-      $display("a second KEY_INSTALL right after the first, with and without token checks in progress");
+      // An install that waits for a token check stays busy up to 117 cycles after its write is
+      // performed, and a second write raised at once is performed 100 cycles after the first at
+      // 1.0 ns (80 at 1.25 ns). So in pairs 2 to 6 the first write is raised as soon as the first of
+      // ten tokens has been accepted, and its install waits for nearly all of that token's check.
+      // Pairs 0 and 1 have no check to wait for. Pairs 1 and 4 write the second once STATUS bit 3
+      // reads 0, which must find the key store idle.
+      $display("a second KEY_INSTALL at once or after STATUS bit 3 clears, with and without token checks in progress");
       ignored = 0;
       performed = 0;
       for (int pair = 0; pair < 7; pair++) begin
         first_slot = 4'(2 + 2 * pair);
         second_slot = first_slot + 4'h1;
         new_key = random.next128();
+        at_once = pair != 1 && pair != 4;
+        for (int word = 0; word < 4; word++) begin
+          reg_set(8'(REG_KEY_DATA0 + word), new_key[127 - 32 * word -: 32]);
+        end
         if (pair >= 2) begin
-          for (int index = 0; index < 10; index++) begin
+          record = queue_keyed_token(slot_key[0], "token during two installs", REASON_TOKEN_NEW);
+          for (int index = 1; index < 10; index++) begin
             void'(queue_keyed_token(slot_key[0], "token during two installs", REASON_TOKEN_NEW));
           end
-          wait_cycles(100 + 37 * pair);
-        end
-        for (int word = 0; word < 4; word++) begin
-          reg_set(8'(REG_KEY_DATA0 + word), new_key[127 - 32 * word -: 32]);
+          while (record.accept_cycle == 0) begin
+            @(posedge clk);
+            if (cycle - last_progress_cycle > 8000) begin
+              bench_error("the first token of two installs was not accepted");
+              break;
+            end
+          end
         end
         reg_set(REG_KEY_INSTALL, {28'h0, first_slot});
         first_ack = transfer_ack_cycle;
         slot_key[first_slot] = new_key;
-        ignored_unknown[5] = 1'b1;
-        reg_write_plain(REG_KEY_INSTALL, {28'h0, second_slot});
+
+        // second write at the reg_clk edge that saw reg_ack low, or after the install has ended
+        if (at_once) begin
+          ignored_unknown[5] = 1'b1;
+          reg_write_at_once(REG_KEY_INSTALL, {28'h0, second_slot});
+        end else begin
+          wait_status_clear(3, "key install");
+          ignored_unknown[5] = 1'b1;
+          reg_write_plain(REG_KEY_INSTALL, {28'h0, second_slot});
+        end
         second_request = transfer_request_cycle;
         wait_status_clear(3, "key install");
         reg_get(REG_KEY_VALID, valid);
@@ -2280,6 +2301,9 @@
             bench_error($sformatf("KEY_INSTALL of slot %0d ignored %0d cycles after the previous one was acknowledged",
                                   second_slot, second_request - first_ack));
           end
+          if (!at_once) begin
+            bench_error($sformatf("KEY_INSTALL of slot %0d ignored after STATUS bit 3 read 0", second_slot));
+          end
         end
         ignored_unknown[5] = 1'b0;
         reg_expect(REG_KEY_VALID);
