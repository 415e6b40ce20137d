// The queue keeps a scoreboard of each slot's header and token results. A slot
// is ready once it has its token result and either its header result or an
// unchecked token code. Ready slots are taken one at a time in round-robin
// order: the row is read, the decision request is sent and the slot is freed
// when the request is accepted. Decided and early verdicts share one FIFO, and
// a place in it is reserved for every decision before its request is sent,
// because the decided verdict is a pulse that cannot wait.
module verdict_queue
  import tilcara_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,

  input  logic header_valid,
  input  logic [SLOT_BITS-1:0] header_slot,
  input  logic [1:0] header_code,
  input  logic [1:0] header_pn_length,

  input  logic token_valid,
  input  logic [SLOT_BITS-1:0] token_slot,
  input  logic [2:0] token_code,

  output logic row_request_valid,
  input  logic row_request_ready,
  output logic [SLOT_BITS-1:0] row_request_slot,
  input  logic row_valid,
  input  logic [1023:0] row_data,
  output logic free_push,
  output logic [SLOT_BITS-1:0] free_push_slot,

  output logic decide_valid,
  input  logic decide_ready,
  output logic [15:0] decide_handle,
  output logic [10:0] decide_bucket,
  output logic decide_v2,
  output logic [1:0] decide_header_code,
  output logic [1:0] decide_pn_length,
  output logic [2:0] decide_token_code,
  output logic [3:0] decide_key_slot,
  output logic [11:0] decide_key_epoch_high,
  output logic [127:0] decide_tag,

  input  logic decided_valid,
  input  logic [63:0] decided_verdict,

  input  logic early_valid,
  output logic early_ready,
  input  logic [63:0] early_verdict,

  output logic verdict_valid,
  input  logic verdict_ready,
  output logic [63:0] verdict_data
);

  localparam int DEPTH = 4;
  localparam int DEPTH_BITS = $clog2(DEPTH);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ROW,
    DECIDE
  } state_t;

  // scoreboard
  logic [SLOTS-1:0] header_done;
  logic [SLOTS-1:0] token_done;
  logic [1:0] header_code_table [SLOTS];
  logic [1:0] pn_length_table [SLOTS];
  logic [2:0] token_code_table [SLOTS];
  logic [SLOTS-1:0] slot_ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready[s] = token_done[s] & (header_done[s] | (token_code_table[s] == TOKEN_UNCHECKED));
    end
  end

  // verdict FIFO and its reservations
  logic [63:0] fifo [DEPTH];
  logic [DEPTH_BITS:0] fifo_count;
  logic [DEPTH_BITS:0] outstanding;
  logic [DEPTH_BITS+1:0] committed;
  logic early_take;
  logic fifo_push;
  logic fifo_pop;
  logic [63:0] fifo_push_data;

  assign committed = fifo_count + outstanding;
  assign early_take = early_valid & ~decided_valid & (committed < (DEPTH_BITS + 2)'(DEPTH));
  assign early_ready = early_take;

  // round-robin pick among ready slots
  state_t state;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] last_slot;
  logic select;
  logic any_ready;
  logic [SLOT_BITS-1:0] pick;

  // The lowest ready slot above the last one taken wins, else the lowest.
  always_comb begin
    any_ready = |slot_ready;
    pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_ready[s]) begin
        pick = SLOT_BITS'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_ready[s] & (SLOT_BITS'(s) > last_slot)) begin
        pick = SLOT_BITS'(s);
      end
    end
  end

  assign select = (state == IDLE) & any_ready
                & ((committed + (DEPTH_BITS + 2)'(early_take)) < (DEPTH_BITS + 2)'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      header_done <= '0;
      token_done <= '0;
    end else begin
      if (header_valid) begin
        header_done[header_slot] <= 1'b1;
      end
      if (token_valid) begin
        token_done[token_slot] <= 1'b1;
      end
      if (select) begin
        header_done[pick] <= 1'b0;
        token_done[pick] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      header_code_table[header_slot] <= header_code;
      pn_length_table[header_slot] <= header_pn_length;
    end
    if (token_valid) begin
      token_code_table[token_slot] <= token_code;
    end
  end

  // one decision at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      last_slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (select) begin
            state <= REQUEST;
            last_slot <= pick;
          end
        end

        REQUEST: begin
          if (row_request_ready) begin
            state <= WAIT_ROW;
          end
        end

        WAIT_ROW: begin
          if (row_valid) begin
            state <= DECIDE;
          end
        end

        default: begin
          if (decide_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    // An unchecked slot never gets a header result, so its table entries are
    // stale or unknown and are replaced by zeros.
    if (select) begin
      slot <= pick;
      decide_token_code <= token_code_table[pick];
      if (token_code_table[pick] == TOKEN_UNCHECKED) begin
        decide_header_code <= HEADER_OK;
        decide_pn_length <= 2'd0;
      end else begin
        decide_header_code <= header_code_table[pick];
        decide_pn_length <= pn_length_table[pick];
      end
    end
  end

  // row fields of the request
  logic row_clock;

  clock_gate u_row_gate (
    .clk(clk),
    .enable((state == WAIT_ROW) & row_valid),
    .test_enable(test_mode),
    .gated_clk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    decide_handle <= row_data[CTX_HANDLE_LSB +: 16];
    decide_bucket <= row_data[CTX_BUCKET_LSB +: 11];
    decide_v2 <= row_data[CTX_V2_BIT];
    decide_key_slot <= row_data[CTX_TOKEN_LSB + 176 +: 4];
    decide_key_epoch_high <= row_data[CTX_TOKEN_EPOCH_LSB +: 12];
    decide_tag <= row_data[CTX_TOKEN_LSB +: 128];
  end

  assign row_request_valid = state == REQUEST;
  assign row_request_slot = slot;
  assign decide_valid = state == DECIDE;
  assign free_push = decide_valid & decide_ready;
  assign free_push_slot = slot;

  // Verdict FIFO. Entries shift towards entry 0 on every pop, so the verdict
  // port is driven straight from flops.
  assign fifo_push = decided_valid | early_take;
  assign fifo_push_data = decided_valid ? decided_verdict : early_verdict;
  assign fifo_pop = verdict_valid & verdict_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
      outstanding <= '0;
    end else begin
      if (fifo_push & ~fifo_pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (~fifo_push & fifo_pop) begin
        fifo_count <= fifo_count - 1'b1;
      end

      if (select & ~decided_valid) begin
        outstanding <= outstanding + 1'b1;
      end else if (~select & decided_valid) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clock;
    logic shift;
    logic take_push;
    logic [63:0] value;

    assign shift = fifo_pop & (fifo_count > (DEPTH_BITS + 1)'(e));
    assign take_push = fifo_push & (fifo_count == (DEPTH_BITS + 1)'(fifo_pop ? e + 1 : e));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(shift | take_push),
      .test_enable(test_mode),
      .gated_clk(entry_clock)
    );

    if (e == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clock) begin
        value <= fifo_push_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clock) begin
        value <= take_push ? fifo_push_data : fifo[e + 1];
      end
    end

    assign fifo[e] = value;
  end

  assign verdict_valid = ~reset & (fifo_count != '0);
  assign verdict_data = fifo[0];

endmodule
