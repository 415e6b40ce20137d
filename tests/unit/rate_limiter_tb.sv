// Unit testbench of the decision stage with its replay filter
`timescale 1ns / 1ps

module rate_limiter_tb;

  import tilcara_pkg::*;

  localparam real PERIOD = 1.25;
  localparam logic [63:0] BUCKET_STALE = {16'hFFFF, 48'h0};

  typedef struct packed {
    logic [15:0] handle;
    logic [10:0] bucket;
    logic v2;
    logic [1:0] header_code;
    logic [1:0] pn_length;
    logic [2:0] token_code;
    logic [3:0] key_slot;
    logic [11:0] key_epoch_high;
    logic [127:0] tag;
  } request_t;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic decide_valid = 1'b0;
  logic decide_ready;
  request_t drive = '0;
  logic decided_valid;
  logic [63:0] decided_verdict;
  logic [31:0] time_now = 32'd0;
  logic [15:0] retry_credit = 16'd0;
  logic [15:0] repeat_credit = 16'd0;
  logic advance_start = 1'b0;
  logic [15:0] epoch;
  logic previous_live;
  logic advance_busy;
  logic init_busy;
  logic probe;
  logic probe_bank;
  logic [55:0] probe_tag;
  logic probe_hit;
  logic insert;
  logic clear_start;
  logic clear_bank;
  logic clear_busy;
  logic [31:0] insertions;

  always #(PERIOD / 2) clk = ~clk;

  rate_limiter u_rate (
    .clk(clk),
    .reset(reset),
    .decide_valid(decide_valid),
    .decide_ready(decide_ready),
    .decide_handle(drive.handle),
    .decide_bucket(drive.bucket),
    .decide_v2(drive.v2),
    .decide_header_code(drive.header_code),
    .decide_pn_length(drive.pn_length),
    .decide_token_code(drive.token_code),
    .decide_key_slot(drive.key_slot),
    .decide_key_epoch_high(drive.key_epoch_high),
    .decide_tag(drive.tag),
    .decided_valid(decided_valid),
    .decided_verdict(decided_verdict),
    .time_now(time_now),
    .retry_credit(retry_credit),
    .repeat_credit(repeat_credit),
    .advance_start(advance_start),
    .epoch(epoch),
    .previous_live(previous_live),
    .advance_busy(advance_busy),
    .init_busy(init_busy),
    .probe(probe),
    .probe_bank(probe_bank),
    .probe_tag(probe_tag),
    .probe_hit(probe_hit),
    .insert(insert),
    .clear_start(clear_start),
    .clear_bank(clear_bank),
    .clear_busy(clear_busy)
  );

  replay_filter u_replay (
    .clk(clk),
    .reset(reset),
    .probe(probe),
    .probe_bank(probe_bank),
    .probe_tag(probe_tag),
    .probe_hit(probe_hit),
    .insert(insert),
    .clear_start(clear_start),
    .clear_bank(clear_bank),
    .clear_busy(clear_busy),
    .insertions(insertions)
  );

  // time moves every cycle, so a wrong sampling cycle shows in the issue time
  always @(posedge clk) begin
    time_now <= time_now + 32'd7;
  end

  // reference model

  logic [63:0] model_bucket [2048];
  logic [63:0] model_table [2][4][256];
  int unsigned model_count [2];
  int errors = 0;
  int decisions = 0;
  int reason_seen [16];

  function automatic void model_reset();
    for (int b = 0; b < 2048; b++) begin
      model_bucket[b] = BUCKET_STALE;
    end
    for (int k = 0; k < 2; k++) begin
      model_count[k] = 0;
      for (int i = 0; i < 4; i++) begin
        for (int r = 0; r < 256; r++) begin
          model_table[k][i][r] = 64'd0;
        end
      end
    end
  endfunction

  function automatic logic is_early(request_t r);
    if (r.token_code != TOKEN_UNCHECKED && r.header_code != HEADER_OK) begin
      return 1'b1;
    end
    return r.token_code == TOKEN_BAD_KEY || r.token_code == TOKEN_BAD_TAG || r.token_code == TOKEN_EXPIRED;
  endfunction

  function automatic logic in_window(request_t r, logic [15:0] e, logic live);
    logic [15:0] token_epoch;
    token_epoch = {r.key_epoch_high, r.key_slot};
    return token_epoch == e || (live && token_epoch == e - 16'd1);
  endfunction

  // the epoch of the slot's key: the latest epoch up to e whose low four bits are the slot
  function automatic logic [11:0] key_high(logic [3:0] slot, logic [15:0] e);
    return slot <= e[3:0] ? e[15:4] : e[15:4] - 12'd1;
  endfunction

  function automatic logic model_lookup(request_t r);
    logic hit;
    hit = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (!model_table[r.key_slot[0]][i][r.tag[14 * i + 6 +: 8]][r.tag[14 * i +: 6]]) begin
        hit = 1'b0;
      end
    end
    return hit;
  endfunction

  // Computes the verdict and updates the model, as the interface document gives it.
  function automatic logic [63:0] model_decide(request_t r, logic [15:0] e, logic live,
                                               logic [15:0] retry_value, logic [15:0] repeat_value,
                                               logic [31:0] time_value, output logic inserted);
    logic [1:0] action;
    logic [3:0] reason;
    logic token_bit;
    logic [3:0] slot;
    logic [1:0] pn;
    logic [31:0] issue;
    logic [63:0] b;
    logic [15:0] retry_left;
    logic [15:0] repeat_left;

    inserted = 1'b0;
    action = ACTION_DROP;
    token_bit = r.token_code inside {TOKEN_VALID, TOKEN_BAD_KEY, TOKEN_BAD_TAG, TOKEN_EXPIRED};
    if (r.token_code != TOKEN_UNCHECKED && r.header_code != HEADER_OK) begin
      reason = REASON_HEADER;
    end else if (r.token_code == TOKEN_BAD_KEY) begin
      reason = REASON_KEY;
    end else if (r.token_code == TOKEN_BAD_TAG) begin
      reason = REASON_TAG;
    end else if (r.token_code == TOKEN_EXPIRED) begin
      reason = REASON_EXPIRED;
    end else begin
      b = model_bucket[r.bucket];
      if (b[63:48] != e) begin
        b = {e, b[47:32], retry_value, repeat_value};
      end
      retry_left = b[31:16];
      repeat_left = b[15:0];
      if (r.token_code == TOKEN_VALID) begin
        if (!in_window(r, e, live)) begin
          reason = REASON_EPOCH;
        end else if (!model_lookup(r)) begin
          action = ACTION_FORWARD;
          reason = REASON_TOKEN_NEW;
          inserted = 1'b1;
          for (int i = 0; i < 4; i++) begin
            model_table[r.key_slot[0]][i][r.tag[14 * i + 6 +: 8]][r.tag[14 * i +: 6]] = 1'b1;
          end
          if (model_count[r.key_slot[0]] != 65535) begin
            model_count[r.key_slot[0]]++;
          end
        end else if (repeat_left != 0) begin
          action = ACTION_FORWARD;
          reason = REASON_TOKEN_REPEAT;
          repeat_left = repeat_left - 16'd1;
        end else begin
          reason = REASON_REPLAY;
        end
      end else if (retry_left != 0) begin
        action = ACTION_RETRY;
        reason = r.token_code == TOKEN_UNCHECKED ? REASON_RETRY_UNCHECKED : REASON_RETRY;
        retry_left = retry_left - 16'd1;
        b[47:32] = e;
      end else begin
        reason = REASON_RATE;
      end
      model_bucket[r.bucket] = {b[63:32], retry_left, repeat_left};
    end

    slot = 4'd0;
    if (action == ACTION_RETRY) begin
      slot = e[3:0];
    end else if (reason inside {REASON_TOKEN_NEW, REASON_TOKEN_REPEAT, REASON_KEY, REASON_TAG,
                                REASON_EXPIRED, REASON_EPOCH, REASON_REPLAY}) begin
      slot = r.key_slot;
    end
    pn = (r.token_code != TOKEN_UNCHECKED) ? r.pn_length : 2'd0;
    issue = (action == ACTION_RETRY) ? time_value : 32'd0;
    return {r.handle, action, reason, r.v2, token_bit, slot, pn, 2'b00, issue};
  endfunction

  // monitor: every decision against the model, and the advance steps

  logic tracking = 1'b0;
  int age;
  request_t current;
  logic [15:0] decision_epoch;
  logic decision_live;
  logic [15:0] decide_retry_credit;
  logic [15:0] decide_repeat_credit;
  int probes_seen;
  int probes_in_clear = 0;

  // advance checker
  int advance_phase = 0;
  int advances_started = 0;
  int advances_done = 0;
  int clear_cycles;
  logic [15:0] last_epoch;
  logic last_live;
  logic last_clear_busy;

  always @(posedge clk) begin
    logic [63:0] expected;
    logic inserted;

    if (reset) begin
      tracking = 1'b0;
      advance_phase = 0;
      last_epoch = epoch;
      last_live = previous_live;
      last_clear_busy = 1'b1;
    end else begin
      // counts reflect the events of earlier cycles
      if (insertions !== {model_count[1][15:0], model_count[0][15:0]}) begin
        $error("insertions %h, model %h", insertions, {model_count[1][15:0], model_count[0][15:0]});
        errors++;
      end
      if (init_busy && decide_ready) begin
        $error("decide_ready high while init_busy");
        errors++;
      end

      if (tracking) begin
        age++;
        if (age == 1) begin
          decision_epoch = epoch;
          decision_live = previous_live;
        end else if (epoch !== decision_epoch || previous_live !== decision_live) begin
          $error("epoch changed during a decision");
          errors++;
        end
        if (age == 2) begin
          decide_retry_credit = retry_credit;
          decide_repeat_credit = repeat_credit;
        end
        if (probe) begin
          probes_seen++;
          if (clear_busy && !init_busy) begin
            probes_in_clear++;
          end
          if (age != 1 || probe_bank !== current.key_slot[0] || probe_tag !== current.tag[55:0]) begin
            $error("probe in the wrong cycle or with wrong fields");
            errors++;
          end
        end
        if (decided_valid) begin
          expected = model_decide(current, decision_epoch, decision_live, decide_retry_credit,
                                  decide_repeat_credit, time_now, inserted);
          decisions++;
          reason_seen[expected[VERDICT_REASON_LSB +: 4]]++;
          if (decided_verdict !== expected) begin
            $error("handle %h: verdict %h, expected %h", current.handle, decided_verdict, expected);
            errors++;
          end
          if (age != (is_early(current) ? 2 : 3)) begin
            $error("handle %h: decided after %0d cycles", current.handle, age);
            errors++;
          end
          if (insert !== inserted) begin
            $error("handle %h: insert %b, expected %b", current.handle, insert, inserted);
            errors++;
          end
          if (probes_seen != ((!is_early(current) && current.token_code == TOKEN_VALID
                               && in_window(current, decision_epoch, decision_live)) ? 1 : 0)) begin
            $error("handle %h: %0d probes", current.handle, probes_seen);
            errors++;
          end
          tracking = 1'b0;
        end
      end else if (decided_valid || probe || insert) begin
        $error("decided, probe or insert outside a decision");
        errors++;
      end

      if (decide_valid && decide_ready) begin
        tracking = 1'b1;
        age = 0;
        probes_seen = 0;
        current = drive;
      end

      // advance steps
      if (advance_start && !advance_busy && !init_busy) begin
        if (advance_phase != 0) begin
          $error("advance accepted while one runs");
          errors++;
        end
        advance_phase = 1;
        advances_started++;
      end else if (advance_phase != 0 && !advance_busy && epoch == last_epoch) begin
        $error("advance_busy low before the epoch step");
        errors++;
      end
      if (previous_live !== last_live && previous_live == 1'b0) begin
        if (advance_phase != 1) begin
          $error("previous epoch retired outside an advance");
          errors++;
        end
        advance_phase = 2;
      end
      if (clear_start) begin
        if (advance_phase == 0 || advance_phase == 3 || previous_live !== 1'b0 || clear_bank !== ~epoch[0]) begin
          $error("clear_start out of order or for the wrong bank");
          errors++;
        end
        advance_phase = 3;
        clear_cycles = 0;
        model_count[clear_bank] = 0;
        for (int i = 0; i < 4; i++) begin
          for (int r = 0; r < 256; r++) begin
            model_table[clear_bank][i][r] = 64'd0;
          end
        end
      end else if (advance_phase == 3) begin
        clear_cycles++;
      end
      if (epoch !== last_epoch) begin
        if (advance_phase != 3 || epoch !== last_epoch + 16'd1 || previous_live !== 1'b1
            || last_clear_busy || clear_cycles < 256 || advance_busy) begin
          $error("epoch stepped out of order: %h to %h", last_epoch, epoch);
          errors++;
        end
        advance_phase = 0;
        advances_done++;
      end else if (previous_live !== last_live && previous_live == 1'b1) begin
        $error("previous epoch made live without an epoch step");
        errors++;
      end
      last_epoch = epoch;
      last_live = previous_live;
      last_clear_busy = clear_busy;
    end
  end

  // memory contents against the model

  event check_memories;
  int memory_mismatches = 0;
  int memory_checks = 0;

  for (genvar m = 0; m < 8; m++) begin : g_bucket_check
    initial begin
      // garbage before the first reset, so that the clear has something to remove
      for (int r = 0; r < 256; r++) begin
        u_rate.g_bucket[m].u_memory.u_macro.mem[r] = {$urandom, $urandom};
      end
    end

    always @(check_memories) begin
      for (int r = 0; r < 256; r++) begin
        if (u_rate.g_bucket[m].u_memory.u_macro.mem[r] !== model_bucket[m * 256 + r]) begin
          if (memory_mismatches < 10) begin
            $error("bucket %0d: %h, model %h", m * 256 + r, u_rate.g_bucket[m].u_memory.u_macro.mem[r],
                   model_bucket[m * 256 + r]);
          end
          memory_mismatches++;
        end
      end
      memory_checks++;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank_check
    for (genvar i = 0; i < 4; i++) begin : g_table_check
      initial begin
        for (int r = 0; r < 256; r++) begin
          u_replay.g_bank[k].g_table[i].u_memory.u_macro.mem[r] = {$urandom, $urandom};
        end
      end

      always @(check_memories) begin
        for (int r = 0; r < 256; r++) begin
          if (u_replay.g_bank[k].g_table[i].u_memory.u_macro.mem[r] !== model_table[k][i][r]) begin
            if (memory_mismatches < 10) begin
              $error("bank %0d table %0d row %0d: %h, model %h", k, i, r,
                     u_replay.g_bank[k].g_table[i].u_memory.u_macro.mem[r], model_table[k][i][r]);
            end
            memory_mismatches++;
          end
        end
        memory_checks++;
      end
    end
  end

  task automatic compare_memories(string label);
    int earlier;
    earlier = memory_mismatches;
    memory_checks = 0;
    -> check_memories;
    wait (memory_checks == 16);
    if (memory_mismatches != earlier) begin
      $error("%s: %0d memory rows differ from the model", label, memory_mismatches - earlier);
      errors++;
    end else begin
      $display("%s: all 2048 buckets and 2048 filter rows match the model", label);
    end
  endtask

  // stimulus

  logic [15:0] next_handle = 16'd0;

  task automatic send(request_t r);
    @(negedge clk);
    r.handle = next_handle;
    next_handle++;
    drive = r;
    decide_valid = 1'b1;
    while (!decide_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      decide_valid = 1'b0;
    end
  endtask

  task automatic settle();
    idle(1);
    wait (!tracking);
    idle(1);
  endtask

  function automatic request_t make(logic [10:0] bucket, logic [2:0] token_code, logic [3:0] key_slot,
                                    logic [127:0] tag);
    request_t r;
    r = '0;
    r.bucket = bucket;
    r.token_code = token_code;
    r.key_slot = key_slot;
    r.key_epoch_high = key_high(key_slot, epoch);
    r.tag = tag;
    r.v2 = 1'($urandom);
    r.pn_length = 2'($urandom);
    r.header_code = HEADER_OK;
    return r;
  endfunction

  // a tag whose four rows are all `row`, with random bits and upper half
  function automatic logic [127:0] row_tag(int row);
    logic [127:0] t;
    t = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 4; i++) begin
      t[14 * i + 6 +: 8] = 8'(row);
    end
    return t;
  endfunction

  task automatic apply_reset(int cycles);
    @(negedge clk);
    reset = 1'b1;
    decide_valid = 1'b0;
    advance_start = 1'b0;
    repeat (cycles) @(negedge clk);
    model_reset();
    reset = 1'b0;
  endtask

  task automatic wait_init(int expect_cycles);
    int cycles;
    // called at the negedge that releases reset, so every cycle is sampled mid-cycle
    cycles = 0;
    while (init_busy) begin
      cycles++;
      @(negedge clk);
    end
    if (cycles != expect_cycles) begin
      $error("init_busy high for %0d cycles after reset, expected %0d", cycles, expect_cycles);
      errors++;
    end else begin
      $display("init_busy high for %0d cycles after reset", cycles);
    end
    if (epoch !== 16'd0 || previous_live !== 1'b0 || advance_busy !== 1'b0) begin
      $error("epoch state after reset: %h %b %b", epoch, previous_live, advance_busy);
      errors++;
    end
  endtask

  task automatic advance();
    @(negedge clk);
    advance_start = 1'b1;
    @(negedge clk);
    advance_start = 1'b0;
  endtask

  task automatic wait_advance();
    @(negedge clk);
    while (advance_busy) begin
      @(negedge clk);
    end
  endtask

  function automatic request_t random_request(int buckets, int tags);
    request_t r;
    int pick;
    r = make(11'($urandom_range(buckets - 1)) * 11'd97, TOKEN_ABSENT, 4'd0, 128'd0);
    pick = $urandom_range(99);
    if (pick < 45) begin
      r.token_code = TOKEN_VALID;
    end else if (pick < 70) begin
      r.token_code = TOKEN_ABSENT;
    end else if (pick < 82) begin
      r.token_code = TOKEN_UNCHECKED;
    end else if (pick < 86) begin
      r.token_code = TOKEN_BAD_KEY;
    end else if (pick < 90) begin
      r.token_code = TOKEN_BAD_TAG;
    end else if (pick < 94) begin
      r.token_code = TOKEN_EXPIRED;
    end else begin
      r.token_code = 3'($urandom_range(7, 6));
    end
    if ($urandom_range(99) < 10) begin
      r.header_code = 2'($urandom_range(3, 1));
    end
    pick = $urandom_range(99);
    if (pick < 45) begin
      r.key_slot = epoch[3:0];
    end else if (pick < 80) begin
      r.key_slot = epoch[3:0] - 4'd1;
    end else begin
      r.key_slot = 4'($urandom);
    end
    r.key_epoch_high = key_high(r.key_slot, epoch);
    // a small pool of tags gives repeats
    r.tag = {96'h5a5a_0000_1111_2222_3333_4444, 32'($urandom_range(tags - 1)) * 32'h0123_4567};
    if ($urandom_range(99) < 30) begin
      r.tag = {$urandom, $urandom, $urandom, $urandom};
    end
    return r;
  endfunction

  task automatic random_traffic(int count, int buckets, int tags, int gap);
    for (int n = 0; n < count; n++) begin
      send(random_request(buckets, tags));
      if (gap != 0) begin
        idle($urandom_range(gap));
      end
      if ($urandom_range(999) < 3) begin
        retry_credit = 16'($urandom_range(4));
        repeat_credit = 16'($urandom_range(4));
      end
    end
    settle();
  endtask

  // expects one verdict reason for the request it sends
  task automatic expect_reason(request_t r, logic [3:0] reason);
    int earlier;
    earlier = reason_seen[reason];
    send(r);
    settle();
    if (reason_seen[reason] != earlier + 1) begin
      $error("expected reason %0d for bucket %0d token code %0d", reason, r.bucket, r.token_code);
      errors++;
    end
  endtask

  initial begin
    request_t r;
    logic [127:0] token;
    logic [127:0] tags [256];
    int earlier;

    model_reset();

    // reset, clear and init timing
    apply_reset(8);
    wait_init(257);
    compare_memories("after reset");

    // drops that touch no memory
    retry_credit = 16'd2;
    repeat_credit = 16'd2;
    for (int code = 0; code < 8; code++) begin
      for (int header = 1; header < 4; header++) begin
        r = make(11'(8 + header), 3'(code), 4'd0, 128'd0);
        r.header_code = 2'(header);
        expect_reason(r, 3'(code) == TOKEN_UNCHECKED ? REASON_RETRY_UNCHECKED : REASON_HEADER);
      end
    end
    expect_reason(make(11'd6, TOKEN_BAD_KEY, 4'd3, 128'd1), REASON_KEY);
    expect_reason(make(11'd6, TOKEN_BAD_TAG, 4'd3, 128'd1), REASON_TAG);
    expect_reason(make(11'd6, TOKEN_EXPIRED, 4'd3, 128'd1), REASON_EXPIRED);

    // Retry credit
    expect_reason(make(11'd1000, TOKEN_ABSENT, 4'd0, 128'd0), REASON_RETRY);
    expect_reason(make(11'd1000, TOKEN_UNCHECKED, 4'd0, 128'd0), REASON_RETRY_UNCHECKED);
    expect_reason(make(11'd1000, TOKEN_ABSENT, 4'd0, 128'd0), REASON_RATE);
    expect_reason(make(11'd1000, TOKEN_UNCHECKED, 4'd0, 128'd0), REASON_RATE);

    // new, repeated and replayed tokens
    token = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd0, token), REASON_TOKEN_NEW);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd0, token), REASON_TOKEN_REPEAT);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd0, token), REASON_TOKEN_REPEAT);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd0, token), REASON_REPLAY);
    expect_reason(make(11'd2046, TOKEN_VALID, 4'd0, token), REASON_TOKEN_REPEAT);

    // window at epoch 0, no previous epoch
    expect_reason(make(11'd3, TOKEN_VALID, 4'd1, token), REASON_EPOCH);
    expect_reason(make(11'd3, TOKEN_VALID, 4'd15, token), REASON_EPOCH);

    // advance to 1: slot 0 is the previous epoch and still live
    advance();
    wait_advance();
    if (epoch !== 16'd1 || previous_live !== 1'b1) begin
      $error("after one advance: epoch %h live %b", epoch, previous_live);
      errors++;
    end

    // a token in the current or the previous slot under a key sixteen epochs older
    begin
      request_t old_key;
      old_key = make(11'd5, TOKEN_VALID, 4'd1, {$urandom, $urandom, $urandom, $urandom});
      old_key.key_epoch_high = old_key.key_epoch_high - 12'd1;
      expect_reason(old_key, REASON_EPOCH);
      old_key = make(11'd5, TOKEN_VALID, 4'd0, {$urandom, $urandom, $urandom, $urandom});
      old_key.key_epoch_high = old_key.key_epoch_high - 12'd1;
      expect_reason(old_key, REASON_EPOCH);
    end

    // A bucket is refilled once per epoch, so replays beyond the credit are dropped in
    // the new epoch too.
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd0, token), REASON_TOKEN_REPEAT);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd0, token), REASON_TOKEN_REPEAT);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd0, token), REASON_REPLAY);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd0, token), REASON_REPLAY);
    expect_reason(make(11'd1000, TOKEN_ABSENT, 4'd0, 128'd0), REASON_RETRY);
    expect_reason(make(11'd1000, TOKEN_ABSENT, 4'd0, 128'd0), REASON_RETRY);
    expect_reason(make(11'd1000, TOKEN_ABSENT, 4'd0, 128'd0), REASON_RATE);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd1, token), REASON_TOKEN_NEW);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd2, token), REASON_EPOCH);

    // advance to 2: epoch 0 retires and its bank is cleared
    advance();
    wait_advance();
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd0, token), REASON_EPOCH);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd2, token), REASON_TOKEN_NEW);
    expect_reason(make(11'd2047, TOKEN_VALID, 4'd1, token), REASON_TOKEN_REPEAT);
    compare_memories("after two advances");

    // advances with decisions in between, and a second command while one runs
    fork
      random_traffic(3000, 16, 40, 3);
      begin
        repeat (6) begin
          repeat ($urandom_range(400, 50)) @(negedge clk);
          advance();
          repeat ($urandom_range(30, 2)) @(negedge clk);
          advance();
          wait_advance();
        end
      end
    join
    if (advances_done != advances_started || epoch !== 16'(advances_done)) begin
      $error("%0d advances started, %0d done, epoch %h", advances_started, advances_done, epoch);
      errors++;
    end
    compare_memories("after advances during traffic");

    // back-to-back random traffic across many epochs
    fork
      random_traffic(20000, 64, 200, 0);
      begin
        repeat (20) begin
          repeat ($urandom_range(3000, 100)) @(negedge clk);
          advance();
          wait_advance();
        end
      end
    join
    compare_memories("after random traffic");

    // saturating insertion count
    settle();
    u_replay.count[0] = 16'hFFFE;
    model_count[0] = 65534;
    for (int n = 0; n < 3; n++) begin
      expect_reason(make(11'd77, TOKEN_VALID, epoch[0] ? epoch[3:0] - 4'd1 : epoch[3:0],
                         {$urandom, $urandom, $urandom, $urandom}), REASON_TOKEN_NEW);
    end
    if (insertions[15:0] !== 16'hFFFF) begin
      $error("bank 0 count did not saturate: %h", insertions[15:0]);
      errors++;
    end

    // reset in mid-traffic, then every row written and read back through decisions
    fork
      begin
        fork
          random_traffic(500, 16, 40, 0);
          begin
            repeat (700) @(negedge clk);
          end
        join_any
        disable fork;
      end
    join
    apply_reset(40);
    tracking = 1'b0;
    wait_init(257);
    compare_memories("after reset in traffic");

    retry_credit = 16'd1;
    repeat_credit = 16'd1;
    for (int pass = 0; pass < 2; pass++) begin
      earlier = reason_seen[pass == 0 ? REASON_RETRY : REASON_RATE];
      for (int b = 0; b < 2048; b++) begin
        r = make(11'(b), TOKEN_ABSENT, 4'd0, 128'd0);
        send(r);
      end
      settle();
      if (reason_seen[pass == 0 ? REASON_RETRY : REASON_RATE] != earlier + 2048) begin
        $error("bucket pass %0d did not give its reason for every bucket", pass);
        errors++;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (bank == 1) begin
        advance();
        wait_advance();
      end
      for (int row = 0; row < 256; row++) begin
        tags[row] = row_tag(row);
        expect_reason(make(11'(row), TOKEN_VALID, 4'(bank), tags[row]), REASON_TOKEN_NEW);
      end
      for (int row = 0; row < 256; row++) begin
        expect_reason(make(11'(row + 256), TOKEN_VALID, 4'(bank), tags[row]), REASON_TOKEN_REPEAT);
      end
    end
    compare_memories("after writing every row");

    settle();
    $display("probes during an advance clear %0d", probes_in_clear);
    $display("decisions %0d, advances %0d, memory rows differing from the model %0d", decisions,
             advances_done, memory_mismatches);
    for (int reason = 0; reason < 16; reason++) begin
      if (reason_seen[reason] != 0) begin
        $display("  reason %0d: %0d", reason, reason_seen[reason]);
      end
    end
    if (errors == 0) begin
      $display("PASS rate_limiter_tb");
    end else begin
      $display("FAIL rate_limiter_tb: %0d errors", errors);
      $error("rate_limiter_tb failed");
    end
    $finish;
  end

endmodule
