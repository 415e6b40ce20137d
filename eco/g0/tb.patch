diff -ruN a/tb/tilcara_tb.sv b/tb/tilcara_tb.sv
--- a/tb/tilcara_tb.sv
+++ b/tb/tilcara_tb.sv
@@ -130,6 +130,7 @@
   bench_random port_random;
   tilcara_model model;
   int engines = 0;
+  bit id_checked = 1'b1;
 
   longint cycle = 0;
   longint last_progress_cycle = 0;
@@ -202,6 +203,35 @@
   realtime core_release_time = 0;
   longint core_release_cycle = 0;
 
+  // STATUS bits 4 and 5 that the bench cannot know until it has seen how a write ended
+  logic [5:4] ignored_unknown = '0;
+  longint model_resets = 0;
+
+  // STATUS bit 6. The port process counts hold cycles and notes the count when reg_req and
+  // reg_ack of an access are first seen high, so that each access knows which holds came
+  // before its window and which fell inside it.
+  longint holds_seen = 0;
+  longint holds_told = 0;
+  longint holds_at_request = 0;
+  longint holds_at_ack = 0;
+  longint request_edge_cycle = 0;
+  longint last_hold_cycle = 0;
+  bit request_seen = 1'b0;
+  bit ack_seen = 1'b0;
+  bit held_unknown = 1'b0;
+  bit held_read_open = 1'b0;
+  longint held_reads_checked = 0;
+  longint held_reads_open = 0;
+
+  // Verdict port held for a single cycle, at the first verdict offered after this is set
+  bit single_hold = 1'b0;
+
+  // Long holds of the verdict port in runs that are not always ready
+  int egress_hold_left = 0;
+  int egress_holds = 0;
+  longint egress_hold_cycles = 0;
+  longint ingress_waits = 0;
+
   // Epoch advance that runs during traffic
   bit advance_active = 1'b0;
   bit advance_retired = 1'b0;
@@ -250,6 +280,21 @@
     add_record(record);
   endfunction
 
+  // The last two beats of a group of framing beats that a core reset cut after its first beats.
+  // A long hold of the verdict port can keep such beats waiting through the reset, and the
+  // block then takes them as a packet of their own.
+  function automatic packet_record leftover_record(input beat_item first, input beat_item second);
+    packet_record record;
+    record = new();
+    for (int position = 0; position < 64; position++) begin
+      record.bytes[position] = first.data[8 * position +: 8];
+      record.bytes[64 + position] = second.data[8 * position +: 8];
+    end
+    record.sideband = first.sideband;
+    record.label = "two beats left of a group cut by a core reset";
+    return record;
+  endfunction
+
   function automatic void accept_beat(input beat_item beat);
     beats_accepted++;
     last_progress_cycle = cycle;
@@ -267,7 +312,7 @@
         else bench_error("bench: ingress changed the sideband within a packet");
         if (beat.last) begin
           if (beat.record == null) begin
-            bench_error("bench: second beat without a packet");
+            add_record(leftover_record(first_beat, beat));
           end else begin
             add_record(beat.record);
           end
@@ -505,6 +550,10 @@
     outstanding.delete();
     framing_state = EXPECT_FIRST;
     model.core_reset();
+    model_resets++;
+    ignored_unknown = '0;
+    holds_told = holds_seen;
+    held_unknown = 1'b0;
     advance_active = 1'b0;
     core_acted = 1'b1;
   endfunction
@@ -512,6 +561,22 @@
   // Port process on clk
   always @(posedge clk) begin : port_process
     cycle = cycle + 1;
+
+    // the window of the register access in progress
+    if (reg_req !== 1'b1 && reg_ack !== 1'b1) begin
+      request_seen = 1'b0;
+      ack_seen = 1'b0;
+    end
+    if (reg_req === 1'b1 && !request_seen) begin
+      request_seen = 1'b1;
+      request_edge_cycle = cycle;
+      holds_at_request = holds_seen;
+    end
+    if (reg_ack === 1'b1 && !ack_seen) begin
+      ack_seen = 1'b1;
+      holds_at_ack = holds_seen;
+    end
+
     if (rst_n === 1'b0) begin
       core_low_edges++;
     end else begin
@@ -571,6 +636,16 @@
       verdict_stalled = verdict_valid === 1'b1 && !verdict_ready;
       stalled_verdict = verdict_data;
 
+      // A hold while rst_n is low is lost in the reset that follows, so it is not counted.
+      if (verdict_stalled && rst_n === 1'b1) begin
+        holds_seen++;
+        last_hold_cycle = cycle;
+        single_hold = 1'b0;
+      end
+      if (egress_hold_left > 0 && header_valid && header_ready !== 1'b1) begin
+        ingress_waits++;
+      end
+
       // meter pass-through, two cycles
       if (meter_edges >= 3) begin
         assert (meter_out === meter_history[1])
@@ -602,7 +677,17 @@
       end
     end
 
-    verdict_ready <= !verdict_hold && (verdict_ready_percent >= 100 || port_random.chance(verdict_ready_percent));
+    // An egress that is not always ready also stops now and then for a long run of cycles, so
+    // that the verdict queue fills and the decision stage and the ingress stall behind it.
+    if (egress_hold_left > 0) begin
+      egress_hold_left--;
+    end else if (verdict_ready_percent < 100 && port_random.below(1000) == 0) begin
+      egress_hold_left = port_random.between(64, 640);
+      egress_holds++;
+      egress_hold_cycles += longint'(egress_hold_left);
+    end
+    verdict_ready <= !verdict_hold && !single_hold && egress_hold_left == 0
+                     && (verdict_ready_percent >= 100 || port_random.chance(verdict_ready_percent));
 
     if (port_random.chance(50)) begin
       meter_in <= {port_random.next(), port_random.next(), port_random.next(), port_random.next(), port_random.next(),
@@ -752,11 +837,14 @@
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
@@ -783,6 +871,7 @@
       end
       reg_req_next <= 1'b0;
       if (done) begin
+        settle_access(write, address, data);
         waited = 0;
         forever begin
           @(posedge reg_clk);
@@ -798,6 +887,30 @@
       end
     endtask
 
+    // Holds up to a given count, for the model
+    function automatic void tell_holds(input longint count);
+      if (count > holds_told) begin
+        model.hold_verdict();
+        holds_told = count;
+        held_unknown = 1'b0;
+      end
+    endfunction
+
+    // Holds before reg_req rose are taken at once. A hold inside the window sets the bit
+    // whichever side of the access it falls, except for a clear of bit 6, which then leaves the
+    // bit unknown until it is read, and for a STATUS read, which reg_get judges first.
+    function automatic void settle_access(input bit write, input logic [7:0] address, input logic [31:0] data);
+      tell_holds(holds_at_request);
+      if (write && address == REG_STATUS && data[6]) begin
+        held_unknown = holds_at_ack > holds_told;
+        if (holds_at_ack > holds_told) begin
+          holds_told = holds_at_ack;
+        end
+      end else if (write || address != REG_STATUS) begin
+        tell_holds(holds_at_ack);
+      end
+    endfunction
+
     task automatic reg_write_plain(input logic [7:0] address, input logic [31:0] data);
       logic [31:0] ignored;
       bit done;
@@ -807,17 +920,77 @@
       end
     endtask
 
+    // A write raised at the reg_clk edge at which the previous transfer saw reg_ack low, one edge
+    // sooner than reg_transfer raises it. Call it only right after another transfer.
+    task automatic reg_write_at_once(input logic [7:0] address, input logic [31:0] data);
+      logic [31:0] ignored;
+      bit done;
+      reg_transfer(1'b1, address, data, ignored, done, 1'b1, 1'b1);
+      if (!done) begin
+        bench_error($sformatf("write to %02h was not acknowledged", address));
+      end
+    endtask
+
     // A write that the model takes as performed once it is acknowledged
     task automatic reg_set(input logic [7:0] address, input logic [31:0] data);
       reg_write_plain(address, data);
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
+    // STATUS bit 6 against the model where the window decides it. It is open after a clear that
+    // had a hold in its window, or when a hold in this read's window may come before the read,
+    // and the model then takes what was read.
+    function automatic void check_held(input logic [31:0] status);
+      held_read_open = 1'b0;
+      if (transfer_maybe_cut && status === 32'h0) begin
+        return;
+      end
+      held_read_open = held_unknown || (holds_at_ack > holds_told && !model.verdict_held);
+      if (held_read_open) begin
+        held_reads_open++;
+        if (status[6] === 1'b1) begin
+          model.hold_verdict();
+        end
+        held_unknown = 1'b0;
+      end else begin
+        held_reads_checked++;
+        if (status[6] !== model.verdict_held) begin
+          bench_error($sformatf("STATUS %08h: bit 6 reads %b, the model gives %b", status, status[6],
+                                model.verdict_held));
+        end
+      end
+    endfunction
+
     task automatic reg_get(input logic [7:0] address, output logic [31:0] value);
       bit done;
+      longint resets_before;
+      resets_before = model_resets;
+      held_read_open = 1'b0;
       reg_transfer(1'b0, address, 32'h0, value, done);
       if (!done) begin
         bench_error($sformatf("read of %02h was not acknowledged", address));
+      end else if (address == REG_STATUS && model_resets == resets_before) begin
+        check_ignored(value);
+        check_held(value);
+      end
+      if (done && address == REG_STATUS) begin
+        tell_holds(holds_at_ack);
       end
     endtask
 
@@ -826,6 +999,12 @@
       logic [31:0] expected;
       reg_get(address, value);
       expected = model.read_register(address);
+      if (address == REG_STATUS && held_read_open) begin
+        mask[6] = 1'b0;
+      end
+      if (address == REG_ID && !id_checked) begin
+        mask = '0;
+      end
       if ((value & mask) !== (expected & mask)) begin
         bench_error($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
       end
@@ -1175,6 +1354,9 @@
       clear_counts();
       $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
 
+      // The epoch runs leave ID alone, so that they can also be run on the RTL of an earlier revision.
+      id_checked = test_name != "epoch_stall" && test_name != "epoch_lifetime" && test_name != "epoch_backlog";
+
       watchdog_us = 2000;
       void'($value$plusargs("watchdog_us=%d", watchdog_us));
       fork
@@ -1203,6 +1385,10 @@
       begin
         logic [31:0] id;
         reg_get(REG_ID, id);
+        if (id_checked && id !== ID_WORD) begin
+          bench_error($sformatf("ID reads %08h, expected %08h", id, ID_WORD));
+        end
+        $display("ID %08h: revision %02h, %0d engines%s", id, id[15:8], id[3:0], id_checked ? "" : ", not checked");
         engines = int'(id[3:0]);
       end
       wait_status_clear(1, "memory clear");
@@ -1231,6 +1417,10 @@
       endcase
 
       wait_idle("at the end");
+      $display("STATUS bit 6: %0d hold cycles, %0d reads checked on it, %0d left open by a hold in their window",
+               holds_seen, held_reads_checked, held_reads_open);
+      $display("egress: %0d long holds, %0d cycles in all, a beat waiting at the ingress in %0d of them", egress_holds,
+               egress_hold_cycles, ingress_waits);
       $display("test %s: %0d verdicts, %0d packets lost in %0d core resets, %0d cycles", test_name, verdicts_taken,
                lost_packets, core_resets, cycle);
       finish_run();
diff -ruN a/tb/tilcara_tb_tests.svh b/tb/tilcara_tb_tests.svh
--- a/tb/tilcara_tb_tests.svh
+++ b/tb/tilcara_tb_tests.svh
@@ -854,6 +854,7 @@
       reg_set(REG_COMMAND, 32'h1);
       first_request = transfer_request_cycle;
       reg_write_plain(REG_COMMAND, 32'h1);
+      model.ignore_command();
       if (transfer_ack_cycle >= first_request + CLEAR_CYCLES) begin
         bench_error("bench: the second COMMAND came after the advance could have ended");
       end
@@ -987,6 +988,56 @@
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
@@ -1128,6 +1179,7 @@
         bench_error($sformatf("STATUS %08h during the clear after a core reset", status));
       end
       reg_write_plain(REG_COMMAND, 32'h1);
+      model.ignore_command();
       if (transfer_ack_cycle >= core_release_cycle + CLEAR_CYCLES) begin
         bench_error("bench: the COMMAND came after the clear could have ended");
       end
@@ -1245,6 +1297,34 @@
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
+
+      $display("STATUS bit 6 set by a single held verdict, then a core reset, which clears it");
+      reg_set(REG_STATUS, 32'h40);
+      expect_held(1'b0, "before the hold");
+      hold_one_verdict("before a core reset");
+      expect_held(1'b1, "before a core reset");
+      between_edges();
+      core_reset_pulse(RESET_MINIMUM_NS);
+      expect_held(1'b0, "in the first access after a core reset");
+      after_core_reset("core reset with STATUS bit 6 set");
     endtask
 
     // A read of ID first sampled delay + 1 reg_clk edges after a reset pin rises. The first
@@ -1269,7 +1349,7 @@
           end
           repeat (delay) @(posedge reg_clk);
           reg_transfer(1'b0, REG_ID, 32'h0, value, done, 1'b0);
-          if (!done || !read_allowed(value, ID_VALUE)) begin
+          if (!done || !read_allowed(value, ID_WORD)) begin
             bench_error($sformatf("ID reads %08h (acknowledged %0d) in an access %0d cycles after reset kind %0d ends",
                                   value, done, delay + 1, kind));
           end
@@ -1277,7 +1357,7 @@
             bench_error($sformatf("bench: access %0d cycles after reset kind %0d ends is marked %0d %0d", delay + 1,
                                   kind, transfer_surely_cut, transfer_maybe_cut));
           end
-          if (value == ID_VALUE) begin
+          if (value == ID_WORD) begin
             first_access_performed[delay]++;
           end
         end
@@ -1408,6 +1488,222 @@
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
@@ -1500,6 +1796,47 @@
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
+
+      $display("STATUS bit 6 set by a single held verdict, kept by a register port reset, cleared by both resets");
+      reg_set(REG_STATUS, 32'h40);
+      expect_held(1'b0, "before the hold");
+      hold_one_verdict("before a register port reset");
+      between_edges();
+      reg_reset_pulse(RESET_MINIMUM_NS);
+      expect_held(1'b1, "in the first access after a register port reset");
+      reg_set(REG_STATUS, 32'hffff_ffbf);
+      expect_held(1'b1, "after writing 0 to bit 6");
+      between_edges();
+      both_reset_pulse(RESET_MINIMUM_NS);
+      expect_held(1'b0, "in the first access after both resets");
+      after_core_reset("both resets with STATUS bit 6 set");
     endtask
 
     // Random traffic with backpressure on both streams, and with resets in the stress run
@@ -1511,7 +1848,8 @@
       configure(16'h0003, 32'd50000, 32'd2000, 5, 3);
       random_clients(24, clients);
       give_tokens(clients, 4'h0, 32'd49990);
-      stable = '{REG_ID, REG_EPOCH, REG_TIME, REG_LIFETIME, REG_RETRY_CREDIT, REG_REPEAT_CREDIT, REG_KEY_VALID};
+      stable = '{REG_ID, REG_STATUS, REG_EPOCH, REG_TIME, REG_LIFETIME, REG_RETRY_CREDIT, REG_REPEAT_CREDIT,
+                 REG_KEY_VALID};
       if (with_resets) begin
         $display("random traffic with resets of both domains, backpressure on both streams");
       end else begin
@@ -1530,6 +1868,12 @@
         for (int access = 0; access < 4; access++) begin
           reg_expect(stable[random.below(stable.size())]);
         end
+        // bit 6 cleared and read while verdicts flow, so that holds fall into the windows
+        for (int access = 0; access < 3; access++) begin
+          wait_cycles(100 + 150 * access);
+          reg_set(REG_STATUS, 32'h40);
+          reg_expect(REG_STATUS);
+        end
         if (with_resets) begin
           wait_cycles(random.between(100, 2500));
           between_edges();
@@ -1554,6 +1898,115 @@
       header_gap_percent = 0;
     endtask
 
+    // One verdict held for one cycle, with no register access open
+    task automatic hold_one_verdict(input string where);
+      single_hold = 1'b1;
+      void'(queue_beats('{1'b1}, "lone last beat held for a cycle"));
+      wait_idle(where);
+      if (single_hold) begin
+        bench_error($sformatf("bench: no verdict was held (%s)", where));
+        single_hold = 1'b0;
+      end
+    endtask
+
+    task automatic expect_held(input bit value, input string where);
+      logic [31:0] status;
+      reg_get(REG_STATUS, status);
+      if (held_read_open) begin
+        bench_error($sformatf("bench: a hold fell into the window of the STATUS read %s", where));
+      end else if (status[6] !== value) begin
+        bench_error($sformatf("STATUS %08h %s: bit 6 reads %b, expected %b", status, where, status[6], value));
+      end
+    endtask
+
+    // One hold at each offset from reg_req of a STATUS read and of a STATUS clear. A read sees the
+    // holds of the cycles before the one in which it is performed, and a clear performed in a
+    // cycle removes those and keeps a hold of its own cycle, so at every offset exactly one of the
+    // two finds the hold. Both clocks keep their phase, so a read and a write raised at the same
+    // point of reg_clk are performed at the same offset.
+    int sweep_read [int];
+    int sweep_clear [int];
+    longint sweep_request_cycle;
+    int sweep_low;
+    int sweep_high;
+    int sweep_both;
+    int sweep_last_seen;
+    int sweep_first_kept;
+
+    task automatic hold_sweep();
+      logic [31:0] status;
+      int offset;
+      sweep_read.delete();
+      sweep_clear.delete();
+      for (int clear = 0; clear < 2; clear++) begin
+        for (int delay = 0; delay < 64; delay++) begin
+          reg_set(REG_STATUS, 32'h40);
+          fork
+            begin
+              repeat (2) @(posedge reg_clk);
+              if (clear == 1) begin
+                reg_set(REG_STATUS, 32'h40);
+              end else begin
+                reg_get(REG_STATUS, status);
+              end
+              sweep_request_cycle = request_edge_cycle;
+            end
+            begin
+              @(posedge reg_clk);
+              single_hold = 1'b1;
+              repeat (delay) @(posedge clk);
+              void'(queue_beats('{1'b1}, "lone last beat held in the sweep"));
+            end
+          join
+          wait_idle("hold sweep");
+          if (single_hold) begin
+            bench_error("bench: no verdict was held in the sweep");
+            single_hold = 1'b0;
+          end
+          if (clear == 1) begin
+            reg_get(REG_STATUS, status);
+          end
+          offset = int'(last_hold_cycle - sweep_request_cycle);
+          if (clear == 1) begin
+            sweep_clear[offset] = int'(status[6]);
+          end else begin
+            sweep_read[offset] = int'(status[6]);
+          end
+        end
+      end
+
+      sweep_low = 1000;
+      sweep_high = -1000;
+      sweep_both = 0;
+      sweep_last_seen = -1000;
+      sweep_first_kept = 1000;
+      foreach (sweep_read[index]) begin
+        if (sweep_clear.exists(index)) begin
+          sweep_both++;
+          sweep_low = index < sweep_low ? index : sweep_low;
+          sweep_high = index > sweep_high ? index : sweep_high;
+          if (sweep_read[index] == 1 && index > sweep_last_seen) begin
+            sweep_last_seen = index;
+          end
+          if (sweep_clear[index] == 1 && index < sweep_first_kept) begin
+            sweep_first_kept = index;
+          end
+          if (sweep_read[index] == 1 && sweep_clear[index] == 1) begin
+            bench_error($sformatf("a hold %0d cycles after reg_req rose is seen by a read and kept by a clear", index));
+          end else if (sweep_read[index] == 0 && sweep_clear[index] == 0) begin
+            bench_error($sformatf("a hold %0d cycles after reg_req rose is missed by a read and removed by a clear",
+                                  index));
+          end
+        end
+      end
+      $display("hold sweep: offsets %0d to %0d cycles after reg_req rose, %0d tried by both; reads saw holds up to %0d, clears kept them from %0d",
+               sweep_low, sweep_high, sweep_both, sweep_last_seen, sweep_first_kept);
+      if (!sweep_read.exists(sweep_last_seen + 1) || !sweep_clear.exists(sweep_last_seen)
+          || !sweep_clear.exists(sweep_last_seen + 1) || sweep_last_seen < 0) begin
+        bench_error("bench: the hold sweep did not try both kinds on both sides of the access");
+      end
+    endtask
+
     // Long holds of the verdict port in mid-traffic
     task automatic test_backpressure();
       quic_client clients [$];
@@ -1612,6 +2065,18 @@
       $display("verdict port holds, verdicts by reason:%s", count_text());
       check_registers("after the holds");
 
+      $display("STATUS bit 6 after the holds: kept by writing 0, cleared by writing 1, set by a single held verdict");
+      expect_held(1'b1, "after the holds");
+      reg_set(REG_STATUS, 32'hffff_ffbf);
+      expect_held(1'b1, "after writing 0 to bit 6");
+      reg_set(REG_STATUS, 32'h40);
+      expect_held(1'b0, "after writing 1 to bit 6");
+      hold_one_verdict("single held verdict");
+      expect_held(1'b1, "after a verdict held for one cycle");
+      reg_set(REG_STATUS, 32'h40);
+      expect_held(1'b0, "after writing 1 to bit 6 again");
+      hold_sweep();
+
       $display("register requests raised and dropped inside each reset");
       for (int kind = 0; kind < 3; kind++) begin
         drop_in_reset(kind);
@@ -1702,10 +2167,14 @@
       logic [3:0] second_slot;
       longint first_ack;
       longint second_request;
+      bit at_once;
       int ignored;
       int performed;
+      logic [31:0] status;
+      int bit_clears;
 
       configure(16'h0001, 32'd30000, 32'd5000, 8, 8);
+      bit_clears = 0;
 
       $display("tokens with bytes 6 and 7 set, under the tag, then with one of them changed");
       clear_counts();
@@ -1779,28 +2248,49 @@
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
@@ -1813,12 +2303,22 @@
           slot_key[second_slot] = new_key;
         end else begin
           ignored++;
+          model.ignore_install();
           if (second_request > first_ack + 117) begin
             bench_error($sformatf("KEY_INSTALL of slot %0d ignored %0d cycles after the previous one was acknowledged",
                                   second_slot, second_request - first_ack));
           end
+          if (!at_once) begin
+            bench_error($sformatf("KEY_INSTALL of slot %0d ignored after STATUS bit 3 read 0", second_slot));
+          end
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
@@ -1830,9 +2330,20 @@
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
