// Retry token check and key store. A check runs AES-CMAC over the 48-byte
// message as three CBC blocks, with subkey K1 added to the last one, and
// compares the result with the token's tag. Rounds take two cycles as in the
// unmask unit, and each round key comes from the key store, read in the first
// cycle of its round and registered for the key add in the second. The job
// stays on the inputs until the result is given, so the message is never
// copied. A key install expands the key into the store, encrypts the zero
// block with the stored round keys and writes K1 = dbl(L) beside them.
// Each slot also keeps the epoch that its key belongs to, and the report
// writes the epoch of the check's key into the packet's context row.
module token_check
  import tilcara_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,

  input  logic token_job_valid,
  output logic token_job_ready,
  input  logic [SLOT_BITS-1:0] token_job_slot,
  input  logic token_job_ours,
  input  logic token_job_unchecked,
  input  logic [127:0] token_job_address,
  input  logic [15:0] token_job_port,
  input  logic [191:0] token_job_token,
  input  logic [159:0] token_job_dcid,
  input  logic [4:0] token_job_dcid_length,

  output logic token_valid,
  output logic [SLOT_BITS-1:0] token_slot,
  output logic [2:0] token_code,
  output logic epoch_write,
  input  logic epoch_write_ready,
  output logic [11:0] epoch_write_high,

  input  logic [31:0] time_now,
  input  logic [31:0] lifetime,
  input  logic [15:0] epoch,
  input  logic install_start,
  input  logic [3:0] install_slot,
  input  logic [127:0] install_key,
  output logic install_busy,
  output logic [15:0] key_valid
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_EXPAND,
    PHASE_WRITE_LAST,
    PHASE_PRIME,
    PHASE_RUN,
    PHASE_WRITE_SUBKEY,
    PHASE_REPORT
  } phase_t;

  localparam logic [4:0] FIRST_EXPAND_STEP = 5'd2;
  localparam logic [4:0] ZERO_KEY_READ_STEP = 5'd20;
  localparam logic [4:0] LAST_STEP = 5'd21;
  localparam logic [3:0] LAST_KEY_ROW = 4'd10;
  localparam logic [3:0] SUBKEY_ROW = 4'd11;

  logic gated_clk;
  phase_t phase;
  logic [4:0] step;
  logic [1:0] block;
  logic installing;
  logic start_install;
  logic start_check;
  logic more_blocks;
  logic substitute_cycle;
  logic [3:0] round;
  logic [7:0] round_constant;

  logic [3:0] token_key_slot;
  logic [127:0] message;
  logic [127:0] key_input;
  logic add_key;

  logic [127:0] state;
  logic [127:0] substituted;
  logic [127:0] round_key;
  logic [31:0] key_word;
  logic [127:0] state_substituted;
  logic [31:0] key_word_substituted;
  logic [127:0] next_round_key;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_result;
  logic [127:0] subkey;

  logic memory_read;
  logic memory_write;
  logic read_pending;
  logic [3:0] memory_row;
  logic [3:0] memory_slot;
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data;

  logic [11:0] key_epoch_high [16];
  logic report;

  logic key_bad;
  logic tag_bad;
  logic [31:0] token_age;
  logic expired;
  logic [2:0] result_code;

  // clock gate
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(reset | token_job_valid | install_start | install_busy | (phase != PHASE_IDLE) | token_valid),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // sequence
  assign token_key_slot = token_job_token[179:176];
  assign start_install = phase == PHASE_IDLE && install_busy;
  assign start_check = phase == PHASE_IDLE && !install_busy && token_job_valid;
  assign more_blocks = !installing && block != 2'd2;
  assign substitute_cycle = ~step[0];
  assign round = step[4:1];
  assign report = phase == PHASE_REPORT && epoch_write_ready;
  assign token_job_ready = report && !reset;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      step <= '0;
      block <= '0;
      installing <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_install) begin
            phase <= PHASE_EXPAND;
            step <= FIRST_EXPAND_STEP;
            installing <= 1'b1;
          end else if (start_check) begin
            if (token_job_unchecked || !token_job_ours) begin
              phase <= PHASE_REPORT;
            end else begin
              phase <= PHASE_PRIME;
            end
          end
        end
        PHASE_EXPAND: begin
          step <= step + 5'd1;
          if (step == LAST_STEP) begin
            phase <= PHASE_WRITE_LAST;
          end
        end
        PHASE_WRITE_LAST: begin
          phase <= PHASE_PRIME;
        end
        PHASE_PRIME: begin
          phase <= PHASE_RUN;
          step <= '0;
          block <= '0;
        end
        PHASE_RUN: begin
          step <= step + 5'd1;
          if (step == LAST_STEP) begin
            step <= '0;
            block <= block + 2'd1;
            if (installing) begin
              phase <= PHASE_WRITE_SUBKEY;
            end else if (!more_blocks) begin
              phase <= PHASE_REPORT;
            end
          end
        end
        PHASE_WRITE_SUBKEY: begin
          phase <= PHASE_IDLE;
          installing <= 1'b0;
        end
        PHASE_REPORT: begin
          if (epoch_write_ready) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // key install control
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      install_busy <= 1'b0;
      key_valid <= '0;
    end else begin
      if (install_start && !install_busy) begin
        install_busy <= 1'b1;
      end else if (phase == PHASE_WRITE_SUBKEY) begin
        install_busy <= 1'b0;
      end

      if (start_install) begin
        key_valid[install_slot] <= 1'b0;
      end else if (phase == PHASE_WRITE_SUBKEY) begin
        key_valid[install_slot] <= 1'b1;
      end
    end
  end

  // key epochs
  // A key installed into slot s belongs to the first epoch from the install on
  // whose low four bits are s, so only the high twelve bits are kept. They are
  // taken when the install completes, with key_valid.
  always_ff @(posedge gated_clk) begin
    if (phase == PHASE_WRITE_SUBKEY) begin
      key_epoch_high[install_slot] <= epoch[15:4] + 12'(install_slot < epoch[3:0]);
    end
  end

  // The report waits for the epoch's write into the context row. An invalid
  // slot gives 0, because its epoch may never have been written.
  assign epoch_write = phase == PHASE_REPORT;
  assign epoch_write_high = key_valid[token_key_slot] ? key_epoch_high[token_key_slot] : 12'd0;

  // key store
  // Rows 0 to 10 of a slot hold round keys 0 to 10 and row 11 holds K1. In a
  // block, round key r is read at step 2r - 1 for its add at step 2r + 1. Steps
  // 20 and 21 fetch round key 0 and K1 for the block that follows.
  assign memory_read = phase == PHASE_PRIME
                     || (phase == PHASE_RUN && step[0] && step != LAST_STEP)
                     || (phase == PHASE_RUN && (step == ZERO_KEY_READ_STEP || step == LAST_STEP) && more_blocks);
  assign memory_write = (phase == PHASE_EXPAND && substitute_cycle)
                      || phase == PHASE_WRITE_LAST
                      || phase == PHASE_WRITE_SUBKEY;
  assign memory_slot = installing ? install_slot : token_key_slot;

  always_comb begin
    if (phase == PHASE_EXPAND) begin
      memory_row = round - 4'd1;
    end else if (phase == PHASE_WRITE_LAST) begin
      memory_row = LAST_KEY_ROW;
    end else if (phase == PHASE_WRITE_SUBKEY) begin
      memory_row = SUBKEY_ROW;
    end else if (phase == PHASE_PRIME || step == ZERO_KEY_READ_STEP) begin
      memory_row = 4'd0;
    end else begin
      memory_row = round + 4'd1;
    end
  end

  // K1 = dbl(L)
  assign subkey = {state[126:0], 1'b0} ^ {120'd0, state[127] ? 8'h87 : 8'h00};
  assign memory_write_data = phase == PHASE_WRITE_SUBKEY ? subkey : round_key;

  sram_256x128 u_key_store (
    .clk(gated_clk),
    .enable(memory_read | memory_write),
    .write(memory_write),
    .address({memory_slot, memory_row}),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= memory_read;
    end
  end

  // round key register
  // Read data is valid only in the cycle after a read, so it is taken into the
  // register then and nowhere else.
  aes_sub_word u_sub_word (
    .word_in({round_key[23:0], round_key[31:24]}),
    .word_out(key_word_substituted)
  );

  aes_round_constant u_round_constant (
    .round(round),
    .round_constant(round_constant)
  );

  aes_key_step u_key_step (
    .key_in(round_key),
    .substituted_word(key_word),
    .round_constant(round_constant),
    .key_out(next_round_key)
  );

  always_ff @(posedge gated_clk) begin
    key_word <= key_word_substituted;
    if (start_install) begin
      round_key <= install_key;
    end else if (phase == PHASE_EXPAND && !substitute_cycle) begin
      round_key <= next_round_key;
    end else if (read_pending) begin
      round_key <= memory_read_data;
    end
  end

  // message blocks
  always_comb begin
    case (block)
      2'd0: message = token_job_address;
      2'd1: message = {token_job_port, token_job_token[191:128], 3'b000, token_job_dcid_length, token_job_dcid[159:120]};
      default: message = {token_job_dcid[119:0], 8'h00};
    endcase
  end

  // round datapath
  aes_sub_bytes u_sub_bytes (
    .state_in(state),
    .state_out(state_substituted)
  );

  aes_shift_rows u_shift_rows (
    .state_in(substituted),
    .state_out(shifted)
  );

  aes_mix_columns u_mix_columns (
    .state_in(shifted),
    .state_out(mixed)
  );

  // Step 0 loads the next CBC input (with round key 0 from block 1 on), and
  // step 1 adds the fetched key, which is round key 0 in block 0 and K1 in
  // block 2. Block 1 has nothing to add at step 1.
  always_comb begin
    if (step == 5'd0) begin
      key_input = (block == 2'd0 ? 128'd0 : state) ^ (installing ? 128'd0 : message);
      add_key = block != 2'd0;
    end else if (step == 5'd1) begin
      key_input = state;
      add_key = block != 2'd1;
    end else begin
      key_input = step == LAST_STEP ? shifted : mixed;
      add_key = 1'b1;
    end
  end

  assign round_result = key_input ^ (add_key ? round_key : 128'd0);

  always_ff @(posedge gated_clk) begin
    substituted <= state_substituted;
  end

  always_ff @(posedge gated_clk) begin
    if (phase == PHASE_RUN && (step <= 5'd1 || !substitute_cycle)) begin
      state <= round_result;
    end
  end

  // verdict
  assign key_bad = token_job_token[183:180] != 4'h0 || !key_valid[token_key_slot];
  assign tag_bad = state != token_job_token[127:0];

  // The age is registered and then compared, two cycles ahead of the
  // report, so that the TIME register's fan-out to the two 32-bit carry
  // chains gets a cycle each.
  always_ff @(posedge gated_clk) begin
    token_age <= time_now - token_job_token[175:144];
    expired <= token_age > lifetime;
  end

  always_comb begin
    if (token_job_unchecked) begin
      result_code = TOKEN_UNCHECKED;
    end else if (!token_job_ours) begin
      result_code = TOKEN_ABSENT;
    end else if (key_bad) begin
      result_code = TOKEN_BAD_KEY;
    end else if (tag_bad) begin
      result_code = TOKEN_BAD_TAG;
    end else if (expired) begin
      result_code = TOKEN_EXPIRED;
    end else begin
      result_code = TOKEN_VALID;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      token_valid <= 1'b0;
      token_slot <= '0;
      token_code <= TOKEN_ABSENT;
    end else begin
      token_valid <= report;
      if (report) begin
        token_slot <= token_job_slot;
        token_code <= result_code;
      end
    end
  end

endmodule
