--- a/tb/tilcara_tb.sv
+++ b/tb/tilcara_tb.sv
@@ -130,6 +130,7 @@
   bench_random port_random;
   tilcara_model model;
   int engines = 0;
+  bit id_checked = 1'b1;
 
   longint cycle = 0;
   longint last_progress_cycle = 0;
@@ -382,6 +383,106 @@
     return expected;
   endfunction
 
+  // A token whose check ran long before its decision is judged with the key, time and lifetime of
+  // its check, and with the decision stage as it is now.
+  function automatic logic [63:0] judge_check_kept(input packet_record record);
+    logic [127:0] key;
+    logic [15:0] key_epoch;
+    logic [31:0] time_now;
+    logic [31:0] lifetime;
+    logic [63:0] expected;
+    key = model.slot_key[record.check_slot];
+    key_epoch = model.key_epoch[record.check_slot];
+    time_now = model.time_now;
+    lifetime = model.lifetime;
+    model.slot_key[record.check_slot] = record.check_key;
+    model.key_epoch[record.check_slot] = record.check_key_epoch;
+    model.time_now = record.check_time;
+    model.lifetime = record.check_lifetime;
+    expected = model.judge(record.bytes, record.sideband);
+    model.slot_key[record.check_slot] = key;
+    model.key_epoch[record.check_slot] = key_epoch;
+    model.time_now = time_now;
+    model.lifetime = lifetime;
+    return expected;
+  endfunction
+
+  // Epoch and TIME as software set them, each in order. A value may be in effect from the request
+  // of the write that set it, and surely is once that write has ended (for an advance, once STATUS
+  // bit 2 has read 0). A value is noted before its write is raised, because a verdict can come
+  // while the write is open.
+  typedef struct {
+    logic [31:0] value;
+    longint request_cycle;
+    longint done_cycle;
+  } software_value_t;
+  software_value_t epoch_values [$];
+  software_value_t time_values [$];
+  int epoch_floor = 0;
+  int time_floor = 0;
+
+  function automatic void note_value(ref software_value_t values [$], input logic [31:0] value);
+    software_value_t entry;
+    entry.value = value;
+    entry.request_cycle = cycle;
+    entry.done_cycle = longint'(64'h7fff_ffff_ffff_ffff);
+    values.push_back(entry);
+  endfunction
+
+  function automatic void value_done(ref software_value_t values [$]);
+    values[values.size() - 1].done_cycle = cycle;
+  endfunction
+
+  // The first value, under the mask, that may have been in effect at the decision: no older than
+  // the one surely in effect when the packet was accepted, nor than the last stamped Retry's, and
+  // requested before the verdict. It gives -1 if there is none.
+  function automatic int stamp_index(ref software_value_t values [$], input int floor, input logic [31:0] stamp,
+                                     input logic [31:0] mask, input longint accept_cycle);
+    int lowest;
+    lowest = floor;
+    foreach (values[index]) begin
+      if (values[index].done_cycle <= accept_cycle && index > lowest) begin
+        lowest = index;
+      end
+    end
+    for (int index = lowest; index < values.size(); index++) begin
+      if (values[index].request_cycle > cycle) begin
+        break;
+      end
+      if ((values[index].value & mask) == stamp) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // A Retry decided while software moves the epoch and TIME on is judged with the pair that its
+  // stamp names.
+  function automatic logic [63:0] judge_stamped(input packet_record record, input logic [63:0] verdict);
+    int epoch_index;
+    int time_index;
+    logic [15:0] epoch;
+    logic [31:0] time_now;
+    logic [63:0] expected;
+    epoch_index = stamp_index(epoch_values, epoch_floor, 32'(verdict[39:36]), 32'hf, record.accept_cycle);
+    time_index = stamp_index(time_values, time_floor, verdict[31:0], 32'hffff_ffff, record.accept_cycle);
+    if (epoch_index < 0 || time_index < 0) begin
+      bench_error($sformatf("%s (handle %04h): slot %0d and time %0d name no epoch and TIME in effect between its acceptance and its verdict",
+                            record.label, record.handle(), verdict[39:36], verdict[31:0]));
+      return model.judge(record.bytes, record.sideband);
+    end
+    epoch_floor = epoch_index;
+    time_floor = time_index;
+    epoch = model.epoch;
+    time_now = model.time_now;
+    model.epoch = 16'(epoch_values[epoch_index].value);
+    model.time_now = time_values[time_index].value;
+    expected = model.judge(record.bytes, record.sideband);
+    model.epoch = epoch;
+    model.time_now = time_now;
+    return expected;
+  endfunction
+
   function automatic void take_verdict(input logic [63:0] verdict);
     int handle;
     packet_record record;
@@ -406,6 +507,10 @@
       expected = model.framing_verdict(16'(handle));
     end else if (record.key_choice) begin
       expected = judge_key_choice(record, verdict);
+    end else if (record.check_kept) begin
+      expected = judge_check_kept(record);
+    end else if (record.stamp_choice) begin
+      expected = judge_stamped(record, verdict);
     end else begin
       expected = model.judge(record.bytes, record.sideband);
     end
@@ -721,6 +826,7 @@
   // Bench state that the sequences share
   longint transfer_request_cycle = 0;
   longint transfer_ack_cycle = 0;
+  longint key_install_request_cycle = 0;
   realtime transfer_ack_time = 0;
   bit bucket_taken [2048];
 
@@ -896,6 +1002,9 @@
       if (address == REG_STATUS && held_read_open) begin
         mask[6] = 1'b0;
       end
+      if (address == REG_ID && !id_checked) begin
+        mask = '0;
+      end
       if ((value & mask) !== (expected & mask)) begin
         bench_error($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
       end
@@ -928,6 +1037,7 @@
         reg_set(8'(REG_KEY_DATA0 + word), key[127 - 32 * word -: 32]);
       end
       reg_set(REG_KEY_INSTALL, {28'h0, slot});
+      key_install_request_cycle = transfer_request_cycle;
       slot_key[slot] = key;
       wait_status_clear(3, "key install");
     endtask
@@ -1244,6 +1354,9 @@
       clear_counts();
       $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
 
+      // The epoch runs leave ID alone, so that they can also be run on the RTL of an earlier revision.
+      id_checked = test_name != "epoch_stall" && test_name != "epoch_lifetime" && test_name != "epoch_backlog";
+
       watchdog_us = 2000;
       void'($value$plusargs("watchdog_us=%d", watchdog_us));
       fork
@@ -1272,10 +1385,10 @@
       begin
         logic [31:0] id;
         reg_get(REG_ID, id);
-        if (id !== ID_WORD) begin
+        if (id_checked && id !== ID_WORD) begin
           bench_error($sformatf("ID reads %08h, expected %08h", id, ID_WORD));
         end
-        $display("ID %08h: revision %02h, %0d engines", id, id[15:8], id[3:0]);
+        $display("ID %08h: revision %02h, %0d engines%s", id, id[15:8], id[3:0], id_checked ? "" : ", not checked");
         engines = int'(id[3:0]);
       end
       wait_status_clear(1, "memory clear");
@@ -1287,13 +1400,19 @@
         "foreign": test_foreign();
         "malformed": test_malformed();
         "memories": test_memories();
-        "advance": test_advance();
+        "advance": begin
+          test_advance();
+          test_epoch_runs();
+        end
         "core_reset": test_core_reset();
         "reg_reset": test_reg_reset();
         "random": test_random(1'b0);
         "stress": test_random(1'b1);
         "backpressure": test_backpressure();
         "keys": test_keys();
+        "epoch_stall": test_epoch_stall();
+        "epoch_lifetime": test_epoch_lifetime();
+        "epoch_backlog": test_epoch_backlog();
         default: bench_error($sformatf("unknown test %s", test_name));
       endcase
 
--- a/tb/tilcara_tb_pkg.sv
+++ b/tb/tilcara_tb_pkg.sv
@@ -364,6 +364,18 @@
     bit minted_new;
     bit used_new;
 
+    // A token checked long before its decision, with the key, time and lifetime of its check
+    bit check_kept;
+    logic [3:0] check_slot;
+    logic [127:0] check_key;
+    logic [15:0] check_key_epoch;
+    logic [31:0] check_time;
+    logic [31:0] check_lifetime;
+
+    // A Retry decided while software moves the epoch and TIME on. Its verdict carries the epoch's
+    // low bits and TIME of its decision, which tell the state to judge it in.
+    bit stamp_choice;
+
     function new();
       framing = 1'b0;
       checked = 1'b0;
@@ -376,6 +388,8 @@
       key_choice = 1'b0;
       minted_new = 1'b0;
       used_new = 1'b0;
+      check_kept = 1'b0;
+      stamp_choice = 1'b0;
     endfunction
 
     function logic [15:0] handle();
--- a/tb/tilcara_tb_tests.svh
+++ b/tb/tilcara_tb_tests.svh
@@ -754,7 +754,7 @@
       $display("key store, verdicts by reason:%s", count_text());
       check_registers("key store");
 
-      $display("filter banks: a token of epoch 0 is refused once epoch 0 retires, and new again in epoch 16");
+      $display("filter banks: a token of epoch 0 is refused once epoch 0 retires, and new again in epoch 16 under its key installed again");
       epoch_client = fresh_client(1'b0, 1'b0);
       give_token(epoch_client, 4'h0, 32'd995);
       epoch_token = queue_token_packet(epoch_client, "epoch 0 token in epoch 0", REASON_TOKEN_NEW);
@@ -777,7 +777,14 @@
       for (int epoch = 3; epoch <= 16; epoch++) begin
         quiet_advance();
       end
-      void'(queue_copy(epoch_token, "epoch 0 token in epoch 16", REASON_TOKEN_NEW));
+      void'(queue_copy(epoch_token, "epoch 0 token in epoch 16, its key still of epoch 0", REASON_EPOCH));
+      wait_idle("filter");
+
+      // The integration notes forbid a key of sixteen epochs before, but installing the same keys
+      // again for epochs 16 and 17 brings the old tags back into the window, and so shows whether
+      // the banks were cleared.
+      reinstall_keys(16'h0003);
+      void'(queue_copy(epoch_token, "epoch 0 token in epoch 16, its key installed again", REASON_TOKEN_NEW));
       wait_idle("filter");
       quiet_advance();
       void'(queue_copy(epoch_token, "epoch 0 token in epoch 17", REASON_TOKEN_REPEAT));
@@ -2342,3 +2349,398 @@
       end
       check_registers("after the paired installs");
     endtask
+
+    // Epoch runs
+    // Software follows the integration notes: TIME 100, fresh keys, one COMMAND to epoch 1, and at
+    // the end of each epoch TIME one unit further and a COMMAND once STATUS bit 2 reads 0.
+    task automatic epoch_setup(input logic [15:0] slots, input logic [31:0] lifetime);
+      logic [31:0] value;
+      epoch_values.delete();
+      time_values.delete();
+      epoch_floor = 0;
+      time_floor = 0;
+      configure(slots, 32'd100, lifetime, 60000, 0);
+      reg_set(REG_COMMAND, 32'h1);
+      wait_status_clear(2, "epoch advance");
+      reg_get(REG_EPOCH, value);
+      if (value !== 32'h0001_0001) begin
+        bench_error($sformatf("EPOCH reads %08h after the first advance, expected 00010001", value));
+      end
+      note_value(epoch_values, 32'(model.epoch));
+      value_done(epoch_values);
+      note_value(time_values, model.time_now);
+      value_done(time_values);
+    endtask
+
+    task automatic next_time();
+      note_value(time_values, model.time_now + 32'd1);
+      reg_set(REG_TIME, model.time_now + 32'd1);
+      value_done(time_values);
+    endtask
+
+    task automatic command_advance();
+      note_value(epoch_values, 32'(model.epoch + 16'd1));
+      reg_set(REG_COMMAND, 32'h1);
+    endtask
+
+    task automatic advance_ended();
+      wait_status_clear(2, "epoch advance");
+      value_done(epoch_values);
+    endtask
+
+    task automatic end_epoch();
+      next_time();
+      wait_status_clear(2, "epoch advance");
+      command_advance();
+      advance_ended();
+      reg_expect(REG_EPOCH);
+    endtask
+
+    task automatic wait_until(input longint target);
+      while (cycle < target) begin
+        @(posedge clk);
+      end
+    endtask
+
+    task automatic wait_accepted(input packet_record record, input string where);
+      longint start;
+      start = cycle;
+      while (record.accept_cycle == 0) begin
+        @(posedge clk);
+        if (cycle - start > 20000) begin
+          bench_error($sformatf("bench: %s was not accepted (%s)", record.label, where));
+          return;
+        end
+      end
+    endtask
+
+    // The copy's check is taken as it stands now, and its verdict shows whether it was.
+    function automatic void keep_check(input packet_record record, input logic [3:0] slot);
+      record.check_kept = 1'b1;
+      record.check_slot = slot;
+      record.check_key = model.slot_key[slot];
+      record.check_key_epoch = model.key_epoch[slot];
+      record.check_time = model.time_now;
+      record.check_lifetime = model.lifetime;
+    endfunction
+
+    function automatic packet_record queue_stamped(input quic_client client, input string label);
+      packet_record record;
+      record = queue_tokenless(client, label, REASON_RETRY);
+      record.stamp_choice = 1'b1;
+      return record;
+    endfunction
+
+    // A copy gets a decision only if its tag passed. The key under which it passed was replaced
+    // before the advance into epoch 17, so such a verdict shows that the check ran before it.
+    function automatic bit copy_checked_before(input packet_record copy, input longint install_request,
+                                               input longint crossing_request, input string what);
+      logic [3:0] reason;
+      if (!verdict_log.exists(int'(copy.handle()))) begin
+        bench_error($sformatf("%s: the copy has no verdict", what));
+        return 1'b0;
+      end
+      reason = reason_of(verdict_log[int'(copy.handle())]);
+      if (!(reason inside {REASON_TOKEN_NEW, REASON_TOKEN_REPEAT, REASON_REPLAY, REASON_EPOCH})) begin
+        bench_error($sformatf("bench: %s: the copy's token check did not pass (%s)", what,
+                              verdict_text(verdict_log[int'(copy.handle())])));
+        return 1'b0;
+      end
+      if (!(copy.accept_cycle < install_request && install_request < crossing_request)) begin
+        bench_error($sformatf("bench: %s: slot 1's key of epoch 17 was not installed between the copy (cycle %0d) and the advance (cycle %0d)",
+                              what, copy.accept_cycle, crossing_request));
+        return 1'b0;
+      end
+      return 1'b1;
+    endfunction
+
+    function automatic void expect_epoch_refusal(input packet_record copy, input string what);
+      int handle;
+      handle = int'(copy.handle());
+      if (verdict_log.exists(handle) && reason_of(verdict_log[handle]) == REASON_TOKEN_NEW) begin
+        bench_error($sformatf("%s: a token forwarded as new in epoch 1 got TOKEN_NEW again: %s", what,
+                              verdict_text(verdict_log[handle])));
+      end
+      expect_reason_of(copy, REASON_EPOCH, what);
+    endfunction
+
+    // Long egress stall. The verdict port is held while 63 unchecked Initials and a copy of a token of
+    // epoch 1 fill the block, and sixteen advances bring slot 1 round to epoch 17.
+    // The advance run goes on with the three epoch runs, each after a core reset, so that the
+    // function checks' run list takes them in.
+    task automatic test_epoch_runs();
+      for (int run = 0; run < 4; run++) begin
+        $display("core reset before epoch run %0d", run + 1);
+        between_edges();
+        core_reset_pulse(RESET_MINIMUM_NS);
+        after_core_reset("epoch runs");
+        case (run)
+          0: test_epoch_stall();
+          1: test_epoch_lifetime();
+          2: test_epoch_backlog();
+          default: test_epoch_high();
+        endcase
+      end
+    endtask
+
+    // Epochs past 1,024. The epoch written beside a token keeps its high bits, so a token of
+    // epoch 1,031 is forwarded as new, and its copy in the same epoch is a replay.
+    task automatic test_epoch_high();
+      quic_client client;
+      packet_record token;
+      logic [31:0] value;
+
+      epoch_setup(16'h0003, 32'd100);
+      while (model.epoch < 16'd1030) begin
+        quiet_advance();
+      end
+      install_key(4'h7, random.next128());
+      quiet_advance();
+      reg_get(REG_EPOCH, value);
+      if (value !== 32'h0001_0407) begin
+        bench_error($sformatf("bench: EPOCH reads %08h after the advances, expected 00010407", value));
+      end
+
+      client = fresh_client(1'b0, 1'b0);
+      give_token(client, 4'h7, 32'd100);
+      token = queue_token_packet(client, "token of epoch 1031", REASON_TOKEN_NEW);
+      wait_idle("token of epoch 1031");
+      void'(queue_copy(token, "copy of the token of epoch 1031", REASON_REPLAY));
+      wait_idle("copy of the token of epoch 1031");
+      check_registers("epoch 1031");
+    endtask
+
+    task automatic test_epoch_stall();
+      quic_client client;
+      packet_record token;
+      packet_record copy;
+      packet_record record;
+      packet_record fillers [$];
+      longint taken_before;
+      longint epoch_start;
+      longint install_request;
+      longint crossing_request;
+      longint copy_verdict;
+      int early;
+      int late;
+      logic [31:0] value;
+
+      epoch_setup(16'h0003, 32'd1);
+      client = fresh_client(1'b0, 1'b0);
+      give_token(client, 4'h1, 32'd100);
+      token = queue_token_packet(client, "token of epoch 1", REASON_TOKEN_NEW);
+      wait_idle("token of epoch 1");
+
+      $display("verdict port held: 63 unchecked Initials and a copy of the token of epoch 1");
+      verdict_hold = 1'b1;
+      repeat (2) @(posedge clk);
+      taken_before = verdicts_taken;
+      for (int index = 0; index < 63; index++) begin
+        record = queue_unchecked(random_address(random, random.chance(30)), "unchecked Initial at the held port",
+                                 REASON_RETRY_UNCHECKED);
+        record.stamp_choice = 1'b1;
+        fillers.push_back(record);
+      end
+      copy = queue_copy(token, "copy of the token of epoch 1, held through sixteen advances", REASON_EPOCH);
+      wait_accepted(copy, "held port");
+      keep_check(copy, 4'h1);
+
+      // epochs of 3,000 cycles, each with a fresh key for the next
+      epoch_start = cycle;
+      install_request = 0;
+      crossing_request = 0;
+      for (int advance = 0; advance < 16; advance++) begin
+        install_key(4'(model.epoch + 16'd1), random.next128());
+        if (model.epoch == 16'd16) begin
+          install_request = key_install_request_cycle;
+        end
+        wait_until(epoch_start + 3000);
+        if (model.epoch == 16'd16) begin
+          crossing_request = cycle;
+        end
+        end_epoch();
+        epoch_start = cycle;
+      end
+      reg_get(REG_EPOCH, value);
+      if (value !== 32'h0001_0011) begin
+        bench_error($sformatf("bench: EPOCH reads %08h after sixteen advances, expected 00010011", value));
+      end
+      if (verdicts_taken != taken_before) begin
+        bench_error("bench: verdicts were taken while the verdict port was held");
+      end
+      if (copy.accept_cycle == 0 || verdict_log.exists(int'(copy.handle()))) begin
+        bench_error("bench: the copy did not wait through the sixteen advances");
+      end
+
+      $display("verdict port ready again in epoch 17");
+      verdict_hold = 1'b0;
+      wait_idle("after the held port");
+      $display("after the held port, verdicts by reason:%s", count_text());
+
+      // Verdicts leave the verdict queue's FIFO in the order of their decisions, so an unchecked
+      // Initial stamped with epoch 17 ahead of the copy shows that the copy was decided in epoch 17.
+      if (copy_checked_before(copy, install_request, crossing_request, "held port")) begin
+        copy_verdict = verdict_cycle_log[int'(copy.handle())];
+        early = 0;
+        late = 0;
+        foreach (fillers[index]) begin
+          if (verdict_log.exists(int'(fillers[index].handle()))) begin
+            value = verdict_log[int'(fillers[index].handle())][31:0];
+            if (value == 32'd100) begin
+              early++;
+            end else if (value == 32'd116 && verdict_log[int'(fillers[index].handle())][39:36] == 4'h1
+                         && verdict_cycle_log[int'(fillers[index].handle())] < copy_verdict) begin
+              late++;
+            end
+          end
+        end
+        $display("held port: %0d unchecked Initials decided in epoch 1, %0d decided in epoch 17 ahead of the copy", early,
+                 late);
+        if (late == 0) begin
+          bench_error("bench: held port: no Initial decided in epoch 17 left ahead of the copy");
+        end
+      end
+      expect_epoch_refusal(copy, "held port");
+      check_registers("after the held port");
+    endtask
+
+    // LIFETIME of many epochs. No stall, LIFETIME 100 and epochs of 4,000 cycles. In epoch 16 a copy of
+    // the token of epoch 1 is checked at once, under slot 1's key of epoch 1, and decided after the
+    // advance to 17 behind twelve HKDF jobs. A token of epoch 17 checked in epoch 16 behind it must
+    // still be forwarded as new.
+    task automatic test_epoch_lifetime();
+      quic_client client;
+      quic_client early_client;
+      packet_record token;
+      packet_record copy;
+      packet_record early;
+      longint epoch_start;
+      longint install_request;
+      longint crossing_request;
+      longint crossing_done;
+      longint copy_verdict;
+
+      epoch_setup(16'h0003, 32'd100);
+      client = fresh_client(1'b1, 1'b0);
+      give_token(client, 4'h1, 32'd100);
+      token = queue_token_packet(client, "token of epoch 1", REASON_TOKEN_NEW);
+      wait_idle("token of epoch 1");
+
+      epoch_start = cycle;
+      for (int advance = 0; advance < 15; advance++) begin
+        install_key(4'(model.epoch + 16'd1), random.next128());
+        wait_until(epoch_start + 4000);
+        end_epoch();
+        epoch_start = cycle;
+      end
+
+      $display("epoch 16: twelve tokenless Initials and a copy of the token of epoch 1, 2,000 cycles before its end");
+      wait_until(epoch_start + 2000);
+      for (int index = 0; index < 12; index++) begin
+        void'(queue_stamped(new_client(random.chance(30), random.chance(50)), "tokenless Initial in epoch 16"));
+      end
+      copy = queue_copy(token, "copy of the token of epoch 1, checked in epoch 16", REASON_EPOCH);
+      wait_accepted(copy, "epoch 16");
+      keep_check(copy, 4'h1);
+      wait_until(copy.accept_cycle + 300);
+      install_key(4'h1, random.next128());
+      install_request = key_install_request_cycle;
+      early_client = fresh_client(1'b0, 1'b1);
+      give_token(early_client, 4'h1, model.time_now);
+      early = queue_token_packet(early_client, "token of epoch 17, checked in epoch 16", REASON_TOKEN_NEW);
+      wait_until(epoch_start + 4000);
+      crossing_request = cycle;
+      end_epoch();
+      crossing_done = epoch_values[epoch_values.size() - 1].done_cycle;
+      wait_idle("after the advance to epoch 17");
+      $display("epoch 16 to 17, verdicts by reason:%s", count_text());
+
+      // With the port always ready a verdict leaves within DECISION_SLACK cycles of its decision.
+      if (copy_checked_before(copy, install_request, crossing_request, "epoch 16")) begin
+        copy_verdict = verdict_cycle_log[int'(copy.handle())];
+        $display("epoch 16: the copy was accepted %0d cycles before the advance to 17 and its verdict came %0d cycles after it",
+                 crossing_request - copy.accept_cycle, copy_verdict - crossing_done);
+        if (copy_verdict < crossing_done + DECISION_SLACK) begin
+          bench_error("bench: epoch 16: the copy may have been decided before the advance to 17 ended");
+        end
+      end
+      if (early.accept_cycle == 0 || early.accept_cycle >= crossing_request || !verdict_cycle_log.exists(int'(early.handle()))
+          || verdict_cycle_log[int'(early.handle())] < crossing_done + DECISION_SLACK) begin
+        bench_error("bench: epoch 16: the token of epoch 17 was not checked before the advance and decided after it");
+      end
+      expect_epoch_refusal(copy, "epoch 16");
+      expect_reason_of(early, REASON_TOKEN_NEW, "token of epoch 17 checked in epoch 16");
+      check_registers("after the advance to epoch 17");
+    endtask
+
+    // HKDF backlog. A copy of the token of epoch 1 waits behind the HKDF jobs of 60 tokenless Initials
+    // while software makes sixteen advances as fast as it may. Every slot but 0 and 1 holds a fresh
+    // key from the start, and slots 0 and 1 get theirs once their epochs are retired.
+    task automatic test_epoch_backlog();
+      quic_client client;
+      packet_record token;
+      packet_record copy;
+      longint install_request;
+      longint crossing_request;
+      longint crossing_done;
+      longint copy_verdict;
+
+      epoch_setup(16'hffff, 32'd1);
+      $display("a token of epoch 1, 60 tokenless Initials and a copy of the token, back to back");
+      client = fresh_client(1'b0, 1'b1);
+      give_token(client, 4'h1, 32'd100);
+      token = queue_token_packet(client, "token of epoch 1", REASON_TOKEN_NEW);
+      for (int index = 0; index < 60; index++) begin
+        void'(queue_stamped(new_client(random.chance(30), random.chance(50)), "tokenless Initial in the backlog"));
+      end
+      copy = queue_copy(token, "copy of the token of epoch 1, behind the backlog", REASON_EPOCH);
+      wait_accepted(token, "backlog");
+      keep_check(token, 4'h1);
+
+      // Each advance writes COMMAND, then TIME during the bank clear, then polls STATUS until bit 2
+      // reads 0. With LIFETIME 1 the copy's check must come before TIME reaches 102, and the token
+      // must be decided before epoch 1 is retired, so the advance to 3 waits for both.
+      install_request = 0;
+      crossing_request = 0;
+      for (int advance = 0; advance < 16; advance++) begin
+        if (model.epoch == 16'd2) begin
+          wait_accepted(copy, "backlog");
+          keep_check(copy, 4'h1);
+          wait_cycles(100);
+          while (!verdict_log.exists(int'(token.handle()))) begin
+            @(posedge clk);
+            if (cycle - token.accept_cycle > 20000) begin
+              bench_error("bench: the token of epoch 1 has no verdict");
+              return;
+            end
+          end
+        end
+        if (model.epoch == 16'd16) begin
+          crossing_request = cycle;
+        end
+        command_advance();
+        next_time();
+        if (model.epoch == 16'd2) begin
+          install_key(4'h0, random.next128());
+        end else if (model.epoch == 16'd3) begin
+          install_key(4'h1, random.next128());
+          install_request = key_install_request_cycle;
+        end
+        advance_ended();
+      end
+      crossing_done = epoch_values[epoch_values.size() - 1].done_cycle;
+      reg_expect(REG_EPOCH);
+      wait_idle("after the sixteen advances");
+      $display("backlog, verdicts by reason:%s", count_text());
+
+      if (copy_checked_before(copy, install_request, crossing_request, "backlog")) begin
+        copy_verdict = verdict_cycle_log[int'(copy.handle())];
+        $display("backlog: sixteen advances from cycle %0d to %0d, the copy accepted at cycle %0d and its verdict %0d cycles after the last",
+                 epoch_values[1].request_cycle, crossing_done, copy.accept_cycle, copy_verdict - crossing_done);
+        if (copy_verdict < crossing_done + DECISION_SLACK) begin
+          bench_error("bench: backlog: the copy may have been decided before the advance to 17 ended");
+        end
+      end
+      expect_epoch_refusal(copy, "backlog");
+      check_registers("after the backlog");
+    endtask
