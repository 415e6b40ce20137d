// Unit testbench of the verdict queue, with stand-ins for the context store and
// the decision stage
`timescale 1ns / 1ps

module verdict_queue_tb;

  import tilcara_pkg::*;

  localparam real PERIOD = 1.25;
  localparam int PACKETS = 1500;

  typedef struct {
    logic [15:0] handle;
    logic [1023:0] row;
    bit unchecked;
    logic [1:0] header_code;
    logic [1:0] pn_length;
    logic [2:0] token_code;
    bit header_sent;
    bit token_sent;
    bit decided;
  } slot_t;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic header_valid = 1'b0;
  logic [SLOT_BITS-1:0] header_slot = '0;
  logic [1:0] header_code = '0;
  logic [1:0] header_pn_length = '0;
  logic token_valid = 1'b0;
  logic [SLOT_BITS-1:0] token_slot = '0;
  logic [2:0] token_code = '0;

  logic row_request_valid;
  logic row_request_ready = 1'b0;
  logic [SLOT_BITS-1:0] row_request_slot;
  logic row_valid = 1'b0;
  logic [1023:0] row_data = 'x;
  logic free_push;
  logic [SLOT_BITS-1:0] free_push_slot;

  logic decide_valid;
  logic decide_ready = 1'b0;
  logic [15:0] decide_handle;
  logic [10:0] decide_bucket;
  logic decide_v2;
  logic [1:0] decide_header_code;
  logic [1:0] decide_pn_length;
  logic [2:0] decide_token_code;
  logic [3:0] decide_key_slot;
  logic [11:0] decide_key_epoch_high;
  logic [127:0] decide_tag;
  logic decided_valid = 1'b0;
  logic [63:0] decided_verdict = '0;

  logic early_valid = 1'b0;
  logic early_ready;
  logic [63:0] early_verdict = '0;

  logic verdict_valid;
  logic verdict_ready = 1'b0;
  logic [63:0] verdict_data;

  int checks = 0;
  int failures = 0;
  int ready_percent = 80;
  int decide_percent = 70;
  int row_percent = 60;
  int early_percent = 5;
  int out_of_order = 0;
  int packets_started = 0;
  int packets_decided = 0;
  int early_sent = 0;
  int verdicts_seen = 0;

  slot_t slots [SLOTS];
  bit slot_busy [SLOTS];
  int header_pending [$];
  int token_pending [$];
  logic [63:0] decided_order [$];
  bit early_words [bit [63:0]];
  logic [63:0] decisions [$];

  always #(PERIOD / 2) clk = ~clk;

  verdict_queue u_verdict (
    .clk(clk),
    .reset(reset),
    .test_mode(1'b0),
    .header_valid(header_valid),
    .header_slot(header_slot),
    .header_code(header_code),
    .header_pn_length(header_pn_length),
    .token_valid(token_valid),
    .token_slot(token_slot),
    .token_code(token_code),
    .row_request_valid(row_request_valid),
    .row_request_ready(row_request_ready),
    .row_request_slot(row_request_slot),
    .row_valid(row_valid),
    .row_data(row_data),
    .free_push(free_push),
    .free_push_slot(free_push_slot),
    .decide_valid(decide_valid),
    .decide_ready(decide_ready),
    .decide_handle(decide_handle),
    .decide_bucket(decide_bucket),
    .decide_v2(decide_v2),
    .decide_header_code(decide_header_code),
    .decide_pn_length(decide_pn_length),
    .decide_token_code(decide_token_code),
    .decide_key_slot(decide_key_slot),
    .decide_key_epoch_high(decide_key_epoch_high),
    .decide_tag(decide_tag),
    .decided_valid(decided_valid),
    .decided_verdict(decided_verdict),
    .early_valid(early_valid),
    .early_ready(early_ready),
    .early_verdict(early_verdict),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data(verdict_data)
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("check failed: %s", what);
    end
  endtask

  // Every input below changes just after a falling edge, and every output is
  // sampled at the rising edge.

  // packets enter free slots, with their results due in random order
  task automatic start_packet(input int slot);
    slot_t entry;
    logic [2:0] codes [5];

    codes = '{TOKEN_ABSENT, TOKEN_VALID, TOKEN_BAD_KEY, TOKEN_BAD_TAG, TOKEN_EXPIRED};
    entry.handle = 16'(packets_started);
    entry.row = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    entry.row[CTX_HANDLE_LSB +: 16] = entry.handle;
    entry.unchecked = ($urandom % 4) == 0;
    entry.header_code = 2'($urandom % 3);
    entry.pn_length = 2'($urandom);
    entry.token_code = entry.unchecked ? TOKEN_UNCHECKED : codes[$urandom % 5];
    entry.header_sent = entry.unchecked;
    entry.token_sent = 1'b0;
    entry.decided = 1'b0;
    slots[slot] = entry;
    slot_busy[slot] = 1'b1;
    if (!entry.unchecked) begin
      header_pending.push_back(slot);
    end
    token_pending.push_back(slot);
    packets_started++;
  endtask

  always @(negedge clk) begin
    if (!reset && packets_started < PACKETS && ($urandom % 4) == 0) begin
      int free [$];

      free.delete();
      foreach (slot_busy[s]) begin
        if (!slot_busy[s]) begin
          free.push_back(s);
        end
      end
      if (free.size() != 0) begin
        start_packet(free[$urandom % free.size()]);
      end
    end
  end

  // header and token results, each taken from a random place in its queue
  always @(negedge clk) begin
    header_valid = 1'b0;
    token_valid = 1'b0;
    if (!reset) begin
      if (header_pending.size() != 0 && ($urandom % 5) == 0) begin
        int pick;
        int slot;

        pick = int'($urandom % header_pending.size());
        out_of_order += pick != 0;
        slot = header_pending[pick];
        header_pending.delete(pick);
        header_valid = 1'b1;
        header_slot = SLOT_BITS'(slot);
        header_code = slots[slot].header_code;
        header_pn_length = slots[slot].pn_length;
        slots[slot].header_sent = 1'b1;
      end
      if (token_pending.size() != 0 && ($urandom % 5) == 0) begin
        int pick;
        int slot;

        pick = int'($urandom % token_pending.size());
        out_of_order += pick != 0;
        slot = token_pending[pick];
        token_pending.delete(pick);
        token_valid = 1'b1;
        token_slot = SLOT_BITS'(slot);
        token_code = slots[slot].token_code;
        slots[slot].token_sent = 1'b1;
      end
    end
  end

  // context store stand-in: one row a request, the cycle after it is taken
  logic row_pending = 1'b0;
  logic [SLOT_BITS-1:0] row_pending_slot;

  always @(posedge clk) begin
    if (row_request_valid && row_request_ready) begin
      check(slot_busy[row_request_slot], "row read of a busy slot");
      row_pending <= 1'b1;
      row_pending_slot <= row_request_slot;
    end else begin
      row_pending <= 1'b0;
    end
  end

  always @(negedge clk) begin
    row_request_ready = ($urandom % 100) < row_percent;
    row_valid = row_pending;
    row_data = row_pending ? slots[row_pending_slot].row : 'x;
  end

  // decision stage stand-in: takes a request, answers 1 to 6 cycles later
  int answer_delay [$];

  always @(posedge clk) begin
    if (decide_valid && decide_ready) begin
      logic [1023:0] row;
      int slot;
      bit found;

      found = 1'b0;
      slot = 0;
      foreach (slot_busy[s]) begin
        if (slot_busy[s] && !slots[s].decided && slots[s].handle == decide_handle) begin
          found = 1'b1;
          slot = s;
        end
      end
      check(found, $sformatf("decision request for a waiting packet (handle %h)", decide_handle));
      if (found) begin
        row = slots[slot].row;
        check(slots[slot].token_sent && slots[slot].header_sent, "request only after the results");
        check(decide_bucket == row[CTX_BUCKET_LSB +: 11], "request bucket");
        check(decide_v2 == row[CTX_V2_BIT], "request v2");
        check(decide_key_slot == row[CTX_TOKEN_LSB + 176 +: 4], "request key slot from token byte 1");
        check(decide_key_epoch_high == row[CTX_TOKEN_EPOCH_LSB +: 12], "request key epoch from the row's epoch bits");
        check(decide_tag == row[CTX_TOKEN_LSB +: 128], "request tag from token bytes 8 to 23");
        check(decide_token_code == slots[slot].token_code, "request token code");
        if (slots[slot].unchecked) begin
          check(decide_header_code === HEADER_OK && decide_pn_length === 2'd0, "unchecked request with zero codes");
        end else begin
          check(decide_header_code === slots[slot].header_code, "request header code");
          check(decide_pn_length === slots[slot].pn_length, "request packet-number length");
        end
        slots[slot].decided = 1'b1;
      end
      check(free_push && free_push_slot == SLOT_BITS'(slot), "slot freed as its request is taken");
      decisions.push_back({decide_handle, 1'b1, decide_token_code, decide_header_code, decide_pn_length,
                           decide_bucket, 29'($urandom)});
      answer_delay.push_back(1 + int'($urandom % 6));
    end else begin
      check(!free_push, "no free without a taken request");
    end
  end

  always @(posedge clk) begin
    if (free_push) begin
      slot_busy[free_push_slot] <= 1'b0;
      packets_decided <= packets_decided + 1;
    end
  end

  always @(negedge clk) begin
    decided_valid = 1'b0;
    if (answer_delay.size() != 0) begin
      if (answer_delay[0] <= 1) begin
        void'(answer_delay.pop_front());
        decided_valid = 1'b1;
        decided_verdict = decisions.pop_front();
        decided_order.push_back(decided_verdict);
      end else begin
        answer_delay[0] = answer_delay[0] - 1;
      end
    end
    decide_ready = ($urandom % 100) < decide_percent;
  end

  // early verdicts
  logic early_ready_seen = 1'b0;

  always @(negedge clk) begin
    if (!reset && early_valid && early_ready_seen) begin
      early_valid = 1'b0;
    end
    if (!reset && !early_valid && ($urandom % 100) < early_percent) begin
      early_valid = 1'b1;
      early_verdict = {16'h8000 | 16'(early_sent), 1'b0, 47'({$urandom, $urandom})};
      early_sent++;
    end
  end

  always @(posedge clk) begin
    early_ready_seen <= early_valid && early_ready;
    if (early_valid && early_ready) begin
      early_words[early_verdict] = 1'b1;
    end
  end

  // verdict port
  logic [63:0] held_data;
  logic held = 1'b0;

  always @(negedge clk) begin
    verdict_ready = ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (reset) begin
      check(!verdict_valid, "verdict_valid low in reset");
      held <= 1'b0;
    end else begin
      if (held) begin
        check(verdict_valid && verdict_data === held_data, "verdict held until taken");
      end
      held <= verdict_valid && !verdict_ready;
      held_data <= verdict_data;
      if (verdict_valid && verdict_ready) begin
        verdicts_seen++;
        if (verdict_data[47]) begin
          check(decided_order.size() != 0 && verdict_data === decided_order[0], "decided verdicts in decision order");
          if (decided_order.size() != 0) begin
            void'(decided_order.pop_front());
          end
        end else begin
          check(early_words.exists(verdict_data), "early verdict as given");
          early_words.delete(verdict_data);
        end
      end
    end
  end

  // The FIFO never overflows: every decision holds a place until its verdict comes.
  always @(posedge clk) begin
    if (!reset) begin
      check(u_verdict.committed <= 4'd4, "verdicts and reservations fit the FIFO");
      if (decided_valid) begin
        check(u_verdict.fifo_count < 3'd4, "room for the decided verdict");
      end
    end
  end

  initial begin
    int seed;
    int timeout;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    foreach (slot_busy[s]) begin
      slot_busy[s] = 1'b0;
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;

    // free running, then heavy back-pressure, then a long verdict stall
    wait (packets_started >= PACKETS / 3);
    ready_percent = 10;
    decide_percent = 30;
    row_percent = 20;
    early_percent = 40;
    wait (packets_started >= 2 * PACKETS / 3);
    ready_percent = 0;
    repeat (300) @(negedge clk);
    check(u_verdict.fifo_count == 3'd4, "FIFO full under a verdict stall");
    check(!verdict_valid || verdict_data == held_data, "head held under the stall");
    ready_percent = 90;
    decide_percent = 90;
    row_percent = 90;
    early_percent = 5;
    wait (packets_started >= PACKETS);
    early_percent = 0;

    timeout = 0;
    while ((packets_decided < PACKETS || decided_order.size() != 0 || early_words.size() != 0 || early_valid)
           && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (20) @(negedge clk);
    check(packets_decided == PACKETS, $sformatf("every packet decided (%0d)", packets_decided));
    check(decided_order.size() == 0, "every decided verdict left the port");
    check(early_words.size() == 0, "every early verdict left the port");
    check(out_of_order > PACKETS / 2, "results came out of order");

    // reset in mid-traffic drops the FIFO and the port falls at once
    early_percent = 50;
    repeat (20) @(negedge clk);
    reset = 1'b1;
    #(PERIOD / 4);
    check(!verdict_valid, "verdict_valid falls with the reset");
    repeat (3) @(negedge clk);
    reset = 1'b0;

    $display("verdict_queue_tb: %0d packets, %0d early verdicts, %0d verdicts at the port, %0d results out of order",
             packets_decided, early_sent, verdicts_seen, out_of_order);
    $display("verdict_queue_tb: %0d checks, %0d failed", checks, failures);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
