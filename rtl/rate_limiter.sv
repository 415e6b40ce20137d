// The decision stage takes one request at a time. Header and token failures are
// dropped at once, and every other packet reads its bucket (and, for a token in the
// epoch window, probes the replay filter) in one cycle, is decided in the next and
// writes the bucket back in the third, while the verdict leaves. The stage also holds
// the live epoch, runs the three steps of an advance between decisions and clears the
// buckets after reset.
module rate_limiter (
  input  logic clk,
  input  logic reset,

  input  logic decide_valid,
  output logic decide_ready,
  input  logic [15:0] decide_handle,
  input  logic [10:0] decide_bucket,
  input  logic decide_v2,
  input  logic [1:0] decide_header_code,
  input  logic [1:0] decide_pn_length,
  input  logic [2:0] decide_token_code,
  input  logic [3:0] decide_key_slot,
  input  logic [11:0] decide_key_epoch_high,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] decide_tag,
  // verilator lint_on UNUSEDSIGNAL
  output logic decided_valid,
  output logic [63:0] decided_verdict,

  input  logic [31:0] time_now,
  input  logic [15:0] retry_credit,
  input  logic [15:0] repeat_credit,
  input  logic advance_start,
  output logic [15:0] epoch,
  output logic previous_live,
  output logic advance_busy,
  output logic init_busy,

  output logic probe,
  output logic probe_bank,
  output logic [55:0] probe_tag,
  input  logic probe_hit,
  output logic insert,
  output logic clear_start,
  output logic clear_bank,
  input  logic clear_busy
);

  import tilcara_pkg::*;

  localparam logic [63:0] BUCKET_STALE = {16'hFFFF, 48'h0};

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_READ,
    STAGE_DECIDE,
    STAGE_FINISH
  } stage_t;

  typedef enum logic [1:0] {
    ADVANCE_IDLE,
    ADVANCE_RETIRE,
    ADVANCE_CLEAR,
    ADVANCE_WAIT
  } advance_t;

  stage_t stage;
  advance_t advance_step;
  logic between;
  logic accept;

  // request held for the whole decision
  logic [15:0] handle;
  logic [10:0] bucket;
  logic v2;
  logic [1:0] header_code;
  logic [1:0] pn_length;
  logic [2:0] token_code;
  logic [3:0] key_slot;
  logic [11:0] key_epoch_high;
  logic [55:0] tag;

  // classification
  logic header_checked;
  logic token_ours;
  logic token_valid;
  logic early_drop;
  logic [3:0] early_reason;
  logic [15:0] token_epoch;
  logic [15:0] previous_epoch;
  logic in_window;

  // bucket memories
  logic clearing;
  logic [7:0] clear_row;
  logic [7:0] bucket_enable;
  logic bucket_write;
  logic [7:0] bucket_address;
  logic [63:0] bucket_write_data;
  logic [63:0] bucket_read [8];
  logic bucket_access;

  // decision
  logic probed;
  logic [63:0] stored;
  logic fresh;
  logic [15:0] retry_available;
  logic [15:0] repeat_available;
  logic [1:0] next_action;
  logic [3:0] next_reason;
  logic [15:0] next_retry;
  logic [15:0] next_repeat;
  logic [15:0] next_last_retry;
  logic next_insert;

  // decided state, written back in the finish cycle
  logic [1:0] action;
  logic [3:0] reason;
  logic [15:0] retry_left;
  logic [15:0] repeat_left;
  logic [15:0] last_retry;
  logic insert_pending;

  // verdict fields
  logic is_retry;
  logic [3:0] slot_field;
  logic [1:0] pn_field;

  // stage sequence
  // A request is taken in the finish cycle too. Its read comes after the write-back
  // of the one before, and epoch steps also wait for these cycles, so no decision ever
  // sees the epoch change between its read and its write-back.
  assign between = stage == STAGE_IDLE || stage == STAGE_FINISH;
  assign decide_ready = between && !init_busy;
  assign accept = decide_valid && decide_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= STAGE_IDLE;
    end else begin
      case (stage)
        STAGE_IDLE: begin
          if (accept) begin
            stage <= STAGE_READ;
          end
        end
        STAGE_READ: begin
          if (early_drop) begin
            stage <= STAGE_FINISH;
          end else begin
            stage <= STAGE_DECIDE;
          end
        end
        STAGE_DECIDE: begin
          stage <= STAGE_FINISH;
        end
        STAGE_FINISH: begin
          if (accept) begin
            stage <= STAGE_READ;
          end else begin
            stage <= STAGE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      handle <= decide_handle;
      bucket <= decide_bucket;
      v2 <= decide_v2;
      header_code <= decide_header_code;
      pn_length <= decide_pn_length;
      token_code <= decide_token_code;
      key_slot <= decide_key_slot;
      key_epoch_high <= decide_key_epoch_high;
      tag <= decide_tag[55:0];
    end
  end

  // classification
  assign header_checked = token_code != TOKEN_UNCHECKED;
  assign token_valid = token_code == TOKEN_VALID;

  always_comb begin
    case (token_code)
      TOKEN_VALID,
      TOKEN_BAD_KEY,
      TOKEN_BAD_TAG,
      TOKEN_EXPIRED: token_ours = 1'b1;
      default: token_ours = 1'b0;
    endcase
  end

  always_comb begin
    early_drop = 1'b1;
    early_reason = REASON_HEADER;
    if (!header_checked || header_code == HEADER_OK) begin
      case (token_code)
        TOKEN_BAD_KEY: early_reason = REASON_KEY;
        TOKEN_BAD_TAG: early_reason = REASON_TAG;
        TOKEN_EXPIRED: early_reason = REASON_EXPIRED;
        default: early_drop = 1'b0;
      endcase
    end
  end

  // The window is judged on the token's whole epoch, that of the key under
  // which its tag passed, against the epoch live at the decision.
  assign token_epoch = {key_epoch_high, key_slot};
  assign previous_epoch = epoch - 16'd1;
  assign in_window = token_epoch == epoch || (previous_live && token_epoch == previous_epoch);

  // filter probe
  assign probe = stage == STAGE_READ && !early_drop && token_valid && in_window;
  assign probe_bank = key_slot[0];
  assign probe_tag = tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      probed <= 1'b0;
    end else if (stage == STAGE_READ) begin
      probed <= probe;
    end
  end

  // bucket memories
  assign bucket_access = (stage == STAGE_READ || stage == STAGE_FINISH) && !early_drop;
  assign bucket_write = clearing || stage == STAGE_FINISH;

  always_comb begin
    if (clearing) begin
      bucket_address = clear_row;
      bucket_write_data = BUCKET_STALE;
    end else begin
      bucket_address = bucket[7:0];
      bucket_write_data = {epoch, last_retry, retry_left, repeat_left};
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_bucket
    assign bucket_enable[m] = clearing || (bucket_access && bucket[10:8] == m);

    sram_256x64 u_memory (
      .clk(clk),
      .enable(bucket_enable[m]),
      .write(bucket_write),
      .address(bucket_address),
      .write_data(bucket_write_data),
      .read_data(bucket_read[m])
    );
  end

  // clear after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
      init_busy <= 1'b1;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'hFF) begin
          clearing <= 1'b0;
        end
      end
      if (!clearing && !clear_busy) begin
        init_busy <= 1'b0;
      end
    end
  end

  // refill and decide
  assign stored = bucket_read[bucket[10:8]];
  assign fresh = stored[63:48] == epoch;
  assign retry_available = fresh ? stored[31:16] : retry_credit;
  assign repeat_available = fresh ? stored[15:0] : repeat_credit;

  always_comb begin
    next_action = ACTION_DROP;
    next_reason = REASON_RATE;
    next_retry = retry_available;
    next_repeat = repeat_available;
    next_last_retry = stored[47:32];
    next_insert = 1'b0;
    if (token_valid) begin
      if (!probed) begin
        next_reason = REASON_EPOCH;
      end else if (!probe_hit) begin
        next_action = ACTION_FORWARD;
        next_reason = REASON_TOKEN_NEW;
        next_insert = 1'b1;
      end else if (repeat_available != 16'd0) begin
        next_action = ACTION_FORWARD;
        next_reason = REASON_TOKEN_REPEAT;
        next_repeat = repeat_available - 16'd1;
      end else begin
        next_reason = REASON_REPLAY;
      end
    end else if (retry_available != 16'd0) begin
      next_action = ACTION_RETRY;
      next_reason = header_checked ? REASON_RETRY : REASON_RETRY_UNCHECKED;
      next_retry = retry_available - 16'd1;
      next_last_retry = epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (stage == STAGE_READ) begin
      action <= ACTION_DROP;
      reason <= early_reason;
    end
    if (stage == STAGE_DECIDE) begin
      action <= next_action;
      reason <= next_reason;
      retry_left <= next_retry;
      repeat_left <= next_repeat;
      last_retry <= next_last_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_pending <= 1'b0;
    end else begin
      insert_pending <= stage == STAGE_DECIDE && next_insert;
    end
  end

  assign insert = stage == STAGE_FINISH && insert_pending;

  // verdict
  assign decided_valid = stage == STAGE_FINISH;
  assign is_retry = action == ACTION_RETRY;
  assign pn_field = header_checked ? pn_length : 2'd0;

  always_comb begin
    case (reason)
      REASON_TOKEN_NEW,
      REASON_TOKEN_REPEAT,
      REASON_KEY,
      REASON_TAG,
      REASON_EXPIRED,
      REASON_EPOCH,
      REASON_REPLAY: slot_field = key_slot;
      REASON_RETRY,
      REASON_RETRY_UNCHECKED: slot_field = epoch[3:0];
      default: slot_field = 4'd0;
    endcase
  end

  assign decided_verdict = {
    handle,
    action,
    reason,
    v2,
    token_ours,
    slot_field,
    pn_field,
    2'b00,
    is_retry ? time_now : 32'd0
  };

  // epoch advance
  // The filter raises clear_busy in the cycle after clear_start, so the wait step never
  // sees the flag low before the clear has begun.
  assign advance_busy = advance_step != ADVANCE_IDLE;
  assign clear_start = advance_step == ADVANCE_CLEAR && between;
  assign clear_bank = ~epoch[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_step <= ADVANCE_IDLE;
      epoch <= 16'd0;
      previous_live <= 1'b0;
    end else begin
      case (advance_step)
        ADVANCE_IDLE: begin
          if (advance_start && !init_busy) begin
            advance_step <= ADVANCE_RETIRE;
          end
        end
        ADVANCE_RETIRE: begin
          if (between) begin
            previous_live <= 1'b0;
            advance_step <= ADVANCE_CLEAR;
          end
        end
        ADVANCE_CLEAR: begin
          if (between) begin
            advance_step <= ADVANCE_WAIT;
          end
        end
        ADVANCE_WAIT: begin
          if (between && !clear_busy) begin
            epoch <= epoch + 16'd1;
            previous_live <= 1'b1;
            advance_step <= ADVANCE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
