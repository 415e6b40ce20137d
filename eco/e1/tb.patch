--- a/tb/tilcara_tb.sv
+++ b/tb/tilcara_tb.sv
@@ -206,6 +206,31 @@
   logic [5:4] ignored_unknown = '0;
   longint model_resets = 0;
 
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
@@ -254,6 +279,21 @@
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
@@ -271,7 +311,7 @@
         else bench_error("bench: ingress changed the sideband within a packet");
         if (beat.last) begin
           if (beat.record == null) begin
-            bench_error("bench: second beat without a packet");
+            add_record(leftover_record(first_beat, beat));
           end else begin
             add_record(beat.record);
           end
@@ -407,6 +447,8 @@
     model.core_reset();
     model_resets++;
     ignored_unknown = '0;
+    holds_told = holds_seen;
+    held_unknown = 1'b0;
     advance_active = 1'b0;
     core_acted = 1'b1;
   endfunction
@@ -414,6 +456,22 @@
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
@@ -473,6 +531,16 @@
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
@@ -504,7 +572,17 @@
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
@@ -684,6 +762,7 @@
       end
       reg_req_next <= 1'b0;
       if (done) begin
+        settle_access(write, address, data);
         waited = 0;
         forever begin
           @(posedge reg_clk);
@@ -699,6 +778,30 @@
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
@@ -730,15 +833,44 @@
       end
     endfunction
 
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
       longint resets_before;
       resets_before = model_resets;
+      held_read_open = 1'b0;
       reg_transfer(1'b0, address, 32'h0, value, done);
       if (!done) begin
         bench_error($sformatf("read of %02h was not acknowledged", address));
       end else if (address == REG_STATUS && model_resets == resets_before) begin
         check_ignored(value);
+        check_held(value);
+      end
+      if (done && address == REG_STATUS) begin
+        tell_holds(holds_at_ack);
       end
     endtask
 
@@ -747,6 +879,9 @@
       logic [31:0] expected;
       reg_get(address, value);
       expected = model.read_register(address);
+      if (address == REG_STATUS && held_read_open) begin
+        mask[6] = 1'b0;
+      end
       if ((value & mask) !== (expected & mask)) begin
         bench_error($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
       end
@@ -1149,6 +1284,10 @@
       endcase
 
       wait_idle("at the end");
+      $display("STATUS bit 6: %0d hold cycles, %0d reads checked on it, %0d left open by a hold in their window",
+               holds_seen, held_reads_checked, held_reads_open);
+      $display("egress: %0d long holds, %0d cycles in all, a beat waiting at the ingress in %0d of them", egress_holds,
+               egress_hold_cycles, ingress_waits);
       $display("test %s: %0d verdicts, %0d packets lost in %0d core resets, %0d cycles", test_name, verdicts_taken,
                lost_packets, core_resets, cycle);
       finish_run();
--- a/tb/tilcara_tb_tests.svh
+++ b/tb/tilcara_tb_tests.svh
@@ -1308,6 +1308,16 @@
         command_after_reset(1, delay);
       end
       $display("refused writes around resets: bit set %0d times, clear %0d times", reset_bit_set, reset_bit_clear);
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
@@ -1806,6 +1816,20 @@
         command_after_reset(2, delay);
       end
       $display("refused writes around resets: bit set %0d times, clear %0d times", reset_bit_set, reset_bit_clear);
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
@@ -1817,7 +1841,8 @@
       configure(16'h0003, 32'd50000, 32'd2000, 5, 3);
       random_clients(24, clients);
       give_tokens(clients, 4'h0, 32'd49990);
-      stable = '{REG_ID, REG_EPOCH, REG_TIME, REG_LIFETIME, REG_RETRY_CREDIT, REG_REPEAT_CREDIT, REG_KEY_VALID};
+      stable = '{REG_ID, REG_STATUS, REG_EPOCH, REG_TIME, REG_LIFETIME, REG_RETRY_CREDIT, REG_REPEAT_CREDIT,
+                 REG_KEY_VALID};
       if (with_resets) begin
         $display("random traffic with resets of both domains, backpressure on both streams");
       end else begin
@@ -1836,6 +1861,12 @@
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
@@ -1860,6 +1891,115 @@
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
@@ -1918,6 +2058,18 @@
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
