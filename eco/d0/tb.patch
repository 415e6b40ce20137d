--- a/tb/tilcara_tb.sv
+++ b/tb/tilcara_tb.sv
@@ -202,6 +202,10 @@
   realtime core_release_time = 0;
   longint core_release_cycle = 0;
 
+  // STATUS bits 4 and 5 that the bench cannot know until it has seen how a write ended
+  logic [5:4] ignored_unknown = '0;
+  longint model_resets = 0;
+
   // Epoch advance that runs during traffic
   bit advance_active = 1'b0;
   bit advance_retired = 1'b0;
@@ -401,6 +405,8 @@
     outstanding.delete();
     framing_state = EXPECT_FIRST;
     model.core_reset();
+    model_resets++;
+    ignored_unknown = '0;
     advance_active = 1'b0;
     core_acted = 1'b1;
   endfunction
@@ -708,11 +714,31 @@
       model.write_register(address, data);
     endtask
 
+    // STATUS bits 4 and 5 against the model in every read, unless the bit is not known yet, the
+    // read may have been cut, or a core reset came while it was open
+    function automatic void check_ignored(input logic [31:0] status);
+      logic [31:0] expected;
+      if (transfer_maybe_cut && status === 32'h0) begin
+        return;
+      end
+      expected = model.read_register(REG_STATUS);
+      for (int index = 4; index < 6; index++) begin
+        if (!ignored_unknown[index] && status[index] !== expected[index]) begin
+          bench_error($sformatf("STATUS %08h: bit %0d reads %b, the model gives %b", status, index, status[index],
+                                expected[index]));
+        end
+      end
+    endfunction
+
     task automatic reg_get(input logic [7:0] address, output logic [31:0] value);
       bit done;
+      longint resets_before;
+      resets_before = model_resets;
       reg_transfer(1'b0, address, 32'h0, value, done);
       if (!done) begin
         bench_error($sformatf("read of %02h was not acknowledged", address));
+      end else if (address == REG_STATUS && model_resets == resets_before) begin
+        check_ignored(value);
       end
     endtask
 
@@ -1097,6 +1123,10 @@
       begin
         logic [31:0] id;
         reg_get(REG_ID, id);
+        if (id !== ID_WORD) begin
+          bench_error($sformatf("ID reads %08h, expected %08h", id, ID_WORD));
+        end
+        $display("ID %08h: revision %02h, %0d engines", id, id[15:8], id[3:0]);
         engines = int'(id[3:0]);
       end
       wait_status_clear(1, "memory clear");
--- a/tb/tilcara_tb_tests.svh
+++ b/tb/tilcara_tb_tests.svh
@@ -847,6 +847,7 @@
       reg_set(REG_COMMAND, 32'h1);
       first_request = transfer_request_cycle;
       reg_write_plain(REG_COMMAND, 32'h1);
+      model.ignore_command();
       if (transfer_ack_cycle >= first_request + CLEAR_CYCLES) begin
         bench_error("bench: the second COMMAND came after the advance could have ended");
       end
@@ -980,6 +981,56 @@
         bench_error("a Retry in epoch 2 does not carry key slot 2");
       end
       check_registers("epoch 2 traffic");
+
+      $display("STATUS bit 4, set since the ignored COMMAND of epoch 0: kept by writing 0, cleared by writing 1");
+      reg_set(REG_STATUS, 32'hffff_ffef);
+      reg_expect(REG_STATUS);
+      reg_set(REG_STATUS, 32'h10);
+      reg_expect(REG_STATUS);
+      second_commands();
+    endtask
+
+    // A second COMMAND at growing delays after the first. EPOCH shows whether it was performed,
+    // and bit 4 must be set exactly when it was not.
+    int commands_ignored = 0;
+    int commands_performed = 0;
+
+    task automatic second_commands();
+      logic [31:0] status;
+      logic [31:0] value;
+      bit refused;
+      for (int pair = 0; pair < 8; pair++) begin
+        reg_set(REG_COMMAND, 32'h1);
+        wait_cycles(50 * pair);
+        ignored_unknown[4] = 1'b1;
+        reg_write_plain(REG_COMMAND, 32'h1);
+        wait_status_clear(2, "epoch advance");
+        reg_get(REG_EPOCH, value);
+        refused = value[15:0] != model.epoch + 16'd1;
+        if (refused) begin
+          model.ignore_command();
+          commands_ignored++;
+        end else begin
+          model.write_register(REG_COMMAND, 32'h1);
+          commands_performed++;
+        end
+        ignored_unknown[4] = 1'b0;
+        reg_get(REG_STATUS, status);
+        if (status[4] !== refused) begin
+          bench_error($sformatf("STATUS %08h after a second COMMAND %0d cycles after the first, which was %s", status,
+                                50 * pair, refused ? "ignored" : "performed"));
+        end
+        reg_expect(REG_EPOCH);
+        if (refused) begin
+          reg_set(REG_STATUS, 32'h10);
+          reg_expect(REG_STATUS);
+        end
+      end
+      $display("second COMMAND writes: %0d ignored during an advance, %0d performed after it, each checked against STATUS bit 4",
+               commands_ignored, commands_performed);
+      if (commands_ignored == 0 || commands_performed == 0) begin
+        bench_error("bench: the second COMMAND writes did not meet both a busy and an idle advance");
+      end
     endtask
 
     // A random packet of a client: tokens and their copies, tokenless, foreign, broken tokens and headers
@@ -1121,6 +1172,7 @@
         bench_error($sformatf("STATUS %08h during the clear after a core reset", status));
       end
       reg_write_plain(REG_COMMAND, 32'h1);
+      model.ignore_command();
       if (transfer_ack_cycle >= core_release_cycle + CLEAR_CYCLES) begin
         bench_error("bench: the COMMAND came after the clear could have ended");
       end
@@ -1238,6 +1290,24 @@
       end
       verdict_ready_percent = 100;
       header_gap_percent = 0;
+
+      $display("STATUS bits 4 and 5 set, then a core reset");
+      restore_settings(16'h0001, 32'd7000, 32'd5000, 4, 4);
+      ignored_pair(4'h1);
+      between_edges();
+      core_reset_pulse(RESET_MINIMUM_NS);
+      after_core_reset("core reset with STATUS bits 4 and 5 set");
+
+      $display("a COMMAND during an advance and a KEY_INSTALL right after another, cut by a core reset");
+      restore_settings(16'h0001, 32'd7000, 32'd5000, 4, 4);
+      for (int step = 0; step < 8; step++) begin
+        refused_write_in_reset(1, step % 2 == 1, step);
+      end
+      $display("COMMAND writes in the first cycles after a core reset ends, during the memory clear");
+      for (int delay = 0; delay < 3; delay++) begin
+        command_after_reset(1, delay);
+      end
+      $display("refused writes around resets: bit set %0d times, clear %0d times", reset_bit_set, reset_bit_clear);
     endtask
 
     // A read of ID first sampled delay + 1 reg_clk edges after a reset pin rises. The first
@@ -1262,7 +1332,7 @@
           end
           repeat (delay) @(posedge reg_clk);
           reg_transfer(1'b0, REG_ID, 32'h0, value, done, 1'b0);
-          if (!done || !read_allowed(value, ID_VALUE)) begin
+          if (!done || !read_allowed(value, ID_WORD)) begin
             bench_error($sformatf("ID reads %08h (acknowledged %0d) in an access %0d cycles after reset kind %0d ends",
                                   value, done, delay + 1, kind));
           end
@@ -1270,7 +1340,7 @@
             bench_error($sformatf("bench: access %0d cycles after reset kind %0d ends is marked %0d %0d", delay + 1,
                                   kind, transfer_surely_cut, transfer_maybe_cut));
           end
-          if (value == ID_VALUE) begin
+          if (value == ID_WORD) begin
             first_access_performed[delay]++;
           end
         end
@@ -1401,6 +1471,222 @@
       end
     endtask
 
+    // Token checks for an install to wait for: ten tokens of slot 0, from prefixes of any bucket
+    function automatic void queue_install_tokens();
+      quic_client client;
+      for (int index = 0; index < 10; index++) begin
+        client = new_client(random.chance(40), random.chance(50));
+        give_token(client, 4'h0, model.time_now - 32'(random.below(50)));
+        void'(queue_token_packet(client, "token during two installs"));
+      end
+    endfunction
+
+    // Two installs, the second written right after the first while token checks are in flight.
+    // KEY_VALID shows whether the second was performed, and the model takes it either way.
+    task automatic install_pair(input logic [3:0] first_slot, input logic [3:0] second_slot, input int gap,
+                                output bit refused);
+      logic [127:0] key;
+      logic [31:0] valid;
+      if (model.key_valid[second_slot]) begin
+        bench_error($sformatf("bench: slot %0d is already valid before its install", second_slot));
+      end
+      key = random.next128();
+      queue_install_tokens();
+      wait_cycles(gap);
+      for (int word = 0; word < 4; word++) begin
+        reg_set(8'(REG_KEY_DATA0 + word), key[127 - 32 * word -: 32]);
+      end
+      reg_set(REG_KEY_INSTALL, {28'h0, first_slot});
+      slot_key[first_slot] = key;
+      ignored_unknown[5] = 1'b1;
+      reg_write_plain(REG_KEY_INSTALL, {28'h0, second_slot});
+      wait_status_clear(3, "key install");
+      reg_get(REG_KEY_VALID, valid);
+      refused = valid[second_slot] !== 1'b1;
+      if (refused) begin
+        model.ignore_install();
+      end else begin
+        model.write_register(REG_KEY_INSTALL, {28'h0, second_slot});
+        slot_key[second_slot] = key;
+      end
+      ignored_unknown[5] = 1'b0;
+      reg_expect(REG_KEY_VALID);
+      wait_idle("two installs");
+    endtask
+
+    // STATUS bits 4 and 5 both set: a COMMAND during an advance, then install pairs at other gaps
+    // until a second write is ignored. A performed second install makes its slot valid, so the
+    // next pair names the next slot.
+    task automatic ignored_pair(input logic [3:0] first_slot);
+      bit refused;
+      int second_slot;
+      reg_set(REG_COMMAND, 32'h1);
+      reg_write_plain(REG_COMMAND, 32'h1);
+      model.ignore_command();
+      wait_status_clear(2, "epoch advance");
+      refused = 1'b0;
+      second_slot = int'(first_slot) + 1;
+      while (!refused && second_slot < 16) begin
+        install_pair(first_slot, 4'(second_slot), 60 + 23 * second_slot, refused);
+        second_slot++;
+      end
+      if (!refused) begin
+        bench_error("bench: no second KEY_INSTALL was ignored");
+      end
+      reg_expect(REG_STATUS);
+    endtask
+
+    int reset_bit_set = 0;
+    int reset_bit_clear = 0;
+
+    // A second COMMAND during an advance, or a second KEY_INSTALL right after another while token
+    // checks are in flight, with a reset at the given step of its transfer. A core reset clears
+    // bits 4 and 5 whatever the write did. With the register port reset alone, the bit is set
+    // exactly when the write was performed and refused, and the bench knows that the write was
+    // performed only when the reset surely did not cut it.
+    task automatic refused_write_in_reset(input int kind, input bit install, input int step);
+      logic [127:0] key;
+      logic [31:0] data;
+      logic [31:0] status;
+      logic [31:0] valid;
+      bit done;
+      bit maybe_cut;
+      bit accepted;
+      int status_bit;
+      logic [3:0] second_slot;
+      string what;
+
+      status_bit = install ? 5 : 4;
+      second_slot = 4'(8 + step % 8);
+      what = $sformatf("%s cut by reset kind %0d at step %0d", install ? "KEY_INSTALL" : "COMMAND", kind, step);
+      if (install) begin
+        key = random.next128();
+        queue_install_tokens();
+        wait_cycles(60 + 29 * step);
+        for (int word = 0; word < 4; word++) begin
+          reg_set(8'(REG_KEY_DATA0 + word), key[127 - 32 * word -: 32]);
+        end
+        reg_set(REG_KEY_INSTALL, 32'h4);
+        slot_key[4] = key;
+        if (model.key_valid[second_slot]) begin
+          bench_error($sformatf("bench: slot %0d is already valid before its install", second_slot));
+        end
+      end else begin
+        reg_set(REG_COMMAND, 32'h1);
+      end
+      ignored_unknown[status_bit] = 1'b1;
+      fork
+        reg_transfer(1'b1, install ? REG_KEY_INSTALL : REG_COMMAND, install ? {28'h0, second_slot} : 32'h1, data, done);
+        reset_at_step(kind, step);
+      join
+      maybe_cut = transfer_maybe_cut;
+      if (!done) begin
+        bench_error($sformatf("%s was not acknowledged", what));
+      end
+
+      if (kind != 0) begin
+        after_traffic_reset(what);
+        restore_settings(16'h0001, 32'd7000, 32'd5000, 4, 4);
+        reset_bit_clear++;
+        return;
+      end
+
+      wait_status_clear(2, "epoch advance");
+      wait_status_clear(3, "key install");
+      wait_idle(what);
+      reg_get(REG_KEY_VALID, valid);
+      accepted = install && valid[second_slot] === 1'b1;
+      reg_get(REG_STATUS, status);
+      if (accepted && status[status_bit] !== 1'b0) begin
+        bench_error($sformatf("STATUS %08h after a %s, which was performed: bit %0d set", status, what, status_bit));
+      end
+      if (!accepted && !maybe_cut && status[status_bit] !== 1'b1) begin
+        bench_error($sformatf("STATUS %08h after a %s, which the reset did not cut: bit %0d clear", status, what,
+                              status_bit));
+      end
+      $display("%0s: %0s, bit %0d %b", what, accepted ? "performed" : maybe_cut ? "ignored or cut" : "ignored",
+               status_bit, status[status_bit]);
+      if (accepted) begin
+        model.write_register(REG_KEY_INSTALL, {28'h0, second_slot});
+        slot_key[second_slot] = key;
+      end
+      if (status[status_bit] === 1'b1) begin
+        if (install) begin
+          model.ignore_install();
+        end else begin
+          model.ignore_command();
+        end
+        reset_bit_set++;
+      end else begin
+        reset_bit_clear++;
+      end
+      ignored_unknown[status_bit] = 1'b0;
+      reg_expect(REG_STATUS);
+      reg_expect(REG_EPOCH);
+      reg_expect(REG_KEY_VALID);
+      reg_set(REG_STATUS, 32'h30);
+      reg_expect(REG_STATUS);
+    endtask
+
+    // A COMMAND first sampled delay + 1 reg_clk edges after a reset pin rises. After a core reset
+    // it meets the memory clear, and after the register port reset alone an advance started
+    // before the reset, so it is refused whenever it is performed. It must set bit 4 when the
+    // reset surely did not cut it, and may set it or not otherwise.
+    task automatic command_after_reset(input int kind, input int delay);
+      logic [31:0] data;
+      logic [31:0] status;
+      bit done;
+      bit maybe_cut;
+      if (kind == 0) begin
+        reg_set(REG_COMMAND, 32'h1);
+      end
+      between_edges();
+      fork
+        case (kind)
+          0: reg_reset_pulse(RESET_MINIMUM_NS);
+          1: core_reset_pulse(RESET_MINIMUM_NS);
+          default: both_reset_pulse(RESET_MINIMUM_NS);
+        endcase
+        begin
+          if (kind == 1) begin
+            @(posedge rst_n);
+          end else begin
+            @(posedge reg_rst_n);
+          end
+          ignored_unknown[4] = 1'b1;
+          repeat (delay) @(posedge reg_clk);
+          reg_transfer(1'b1, REG_COMMAND, 32'h1, data, done, 1'b0);
+        end
+      join
+      maybe_cut = transfer_maybe_cut;
+      if (!done) begin
+        bench_error($sformatf("COMMAND %0d cycles after reset kind %0d ends was not acknowledged", delay + 1, kind));
+      end
+      reg_get(REG_STATUS, status);
+      if (!maybe_cut && status[4] !== 1'b1) begin
+        bench_error($sformatf("STATUS %08h after a COMMAND %0d cycles after reset kind %0d ends, not cut: bit 4 clear",
+                              status, delay + 1, kind));
+      end
+      $display("COMMAND %0d cycles after reset kind %0d ends: %0s, bit 4 %b", delay + 1, kind,
+               maybe_cut ? "ignored or cut" : "ignored", status[4]);
+      if (status[4] === 1'b1) begin
+        model.ignore_command();
+        reset_bit_set++;
+      end else begin
+        reset_bit_clear++;
+      end
+      ignored_unknown[4] = 1'b0;
+      if (kind != 0) begin
+        after_core_reset("COMMAND after a reset");
+      end else begin
+        wait_status_clear(2, "epoch advance");
+      end
+      reg_expect(REG_EPOCH);
+      reg_expect(REG_STATUS);
+      reg_set(REG_STATUS, 32'h10);
+      reg_expect(REG_STATUS);
+    endtask
+
     // Design review 14 and 19, resets and the register port
     task automatic test_reg_reset();
       quic_client clients [$];
@@ -1493,6 +1779,33 @@
       verdict_ready_percent = 100;
       $display("reads of ID performed 1, 2 and 3 cycles after a reset ends: %0d, %0d, %0d", first_access_performed[0],
                first_access_performed[1], first_access_performed[2]);
+
+      $display("STATUS bits 4 and 5 set, then a register port reset, which leaves them");
+      restore_settings(16'h0001, 32'd7000, 32'd5000, 4, 4);
+      ignored_pair(4'h1);
+      between_edges();
+      reg_reset_pulse(RESET_MINIMUM_NS);
+      reg_expect(REG_STATUS);
+      reg_set(REG_STATUS, 32'h30);
+      reg_expect(REG_STATUS);
+
+      $display("a COMMAND during an advance and a KEY_INSTALL right after another, cut by both resets");
+      for (int step = 0; step < 6; step++) begin
+        refused_write_in_reset(2, step % 2 == 1, 2 * step);
+      end
+      $display("the same, cut by a register port reset at each of 12 steps");
+      for (int step = 0; step < 12; step++) begin
+        refused_write_in_reset(0, 1'b0, step);
+      end
+      for (int step = 0; step < 8; step++) begin
+        refused_write_in_reset(0, 1'b1, step);
+      end
+      $display("COMMAND writes in the first cycles after a register port reset and after both resets end");
+      for (int delay = 0; delay < 3; delay++) begin
+        command_after_reset(0, delay);
+        command_after_reset(2, delay);
+      end
+      $display("refused writes around resets: bit set %0d times, clear %0d times", reset_bit_set, reset_bit_clear);
     endtask
 
     // Random traffic with backpressure on both streams, and with resets in the stress run
@@ -1697,8 +2010,11 @@
       longint second_request;
       int ignored;
       int performed;
+      logic [31:0] status;
+      int bit_clears;
 
       configure(16'h0001, 32'd30000, 32'd5000, 8, 8);
+      bit_clears = 0;
 
       $display("tokens with bytes 6 and 7 set, under the tag, then with one of them changed");
       clear_counts();
@@ -1793,6 +2109,7 @@
         reg_set(REG_KEY_INSTALL, {28'h0, first_slot});
         first_ack = transfer_ack_cycle;
         slot_key[first_slot] = new_key;
+        ignored_unknown[5] = 1'b1;
         reg_write_plain(REG_KEY_INSTALL, {28'h0, second_slot});
         second_request = transfer_request_cycle;
         wait_status_clear(3, "key install");
@@ -1806,12 +2123,19 @@
           slot_key[second_slot] = new_key;
         end else begin
           ignored++;
+          model.ignore_install();
           if (second_request > first_ack + 117) begin
             bench_error($sformatf("KEY_INSTALL of slot %0d ignored %0d cycles after the previous one was acknowledged",
                                   second_slot, second_request - first_ack));
           end
         end
+        ignored_unknown[5] = 1'b0;
         reg_expect(REG_KEY_VALID);
+        reg_get(REG_STATUS, status);
+        if (status[5] !== (valid[second_slot] !== 1'b1)) begin
+          bench_error($sformatf("STATUS %08h after a second KEY_INSTALL of slot %0d, which was %s", status, second_slot,
+                                valid[second_slot] === 1'b1 ? "performed" : "ignored"));
+        end
 
         // a token under each slot: EPOCH under the right key, KEY in an empty slot
         wait_idle("two installs");
@@ -1823,9 +2147,20 @@
                                $sformatf("token under the key of slot %0d, if it was installed", second_slot),
                                valid[second_slot] === 1'b1 ? REASON_EPOCH : REASON_KEY));
         wait_idle("tokens of two installs");
+
+        // The token engine is idle here, with its clock gate closed, and bit 5 must still clear.
+        if (model.install_ignored) begin
+          reg_set(REG_STATUS, 32'hffff_ffdf);
+          reg_expect(REG_STATUS);
+          reg_set(REG_STATUS, 32'h20);
+          reg_expect(REG_STATUS);
+          bit_clears++;
+        end
       end
       $display("second KEY_INSTALL writes: %0d ignored while an install was busy, %0d performed after it", ignored,
                performed);
+      $display("STATUS bit 5 checked after each, kept by writing 0 and cleared by writing 1 with the token engine idle %0d times",
+               bit_clears);
       if (ignored == 0 || performed == 0) begin
         bench_error("bench: the second KEY_INSTALL writes did not meet both a busy and an idle key store");
       end
