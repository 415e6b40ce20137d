// The store holds the 64 packet contexts in four 64x256 macros, the free list
// and two job queues of slot numbers in write order, one for the HKDF engines
// and one for the token check. Each queue holds 32 slots, which keeps the
// engines busy, and the free list offers no slot while either queue is full.
// All readers share the macros' single port after the parser's write, and each
// of the three job feeds holds its job in its own register until it is taken.
module context_store
  import tilcara_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,

  output logic free_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  input  logic context_write,
  input  logic [SLOT_BITS-1:0] context_slot,
  input  logic [1023:0] context_row,

  output logic [ENGINES-1:0] hkdf_job_valid,
  input  logic [ENGINES-1:0] hkdf_job_ready,
  output logic [SLOT_BITS-1:0] hkdf_job_slot,
  output logic hkdf_job_v2,
  output logic [159:0] hkdf_job_dcid,
  output logic [4:0] hkdf_job_dcid_length,

  input  logic [ENGINES-1:0] key_valid,
  output logic [ENGINES-1:0] key_ready,
  input  logic [ENGINES-1:0][SLOT_BITS-1:0] key_slot,
  input  logic [ENGINES-1:0][127:0] key_value,

  output logic unmask_valid,
  input  logic unmask_ready,
  output logic [SLOT_BITS-1:0] unmask_slot,
  output logic [127:0] unmask_key,
  output logic [127:0] unmask_sample,
  output logic [7:0] unmask_first_byte,
  output logic [15:0] unmask_length,

  output logic token_job_valid,
  input  logic token_job_ready,
  output logic [SLOT_BITS-1:0] token_job_slot,
  output logic token_job_ours,
  output logic token_job_unchecked,
  output logic [127:0] token_job_address,
  output logic [15:0] token_job_port,
  output logic [191:0] token_job_token,
  input  logic epoch_write,
  output logic epoch_write_ready,
  input  logic [11:0] epoch_write_high,
  output logic [159:0] token_job_dcid,
  output logic [4:0] token_job_dcid_length,

  input  logic row_request_valid,
  output logic row_request_ready,
  input  logic [SLOT_BITS-1:0] row_request_slot,
  output logic row_valid,
  output logic [1023:0] row_data,

  input  logic free_push,
  input  logic [SLOT_BITS-1:0] free_push_slot
);

  localparam int QUEUE_HKDF = 0;
  localparam int QUEUE_TOKEN = 1;

  localparam int READER_ROW = 0;
  localparam int READER_UNMASK = 1;
  localparam int READER_HKDF = 2;
  localparam int READER_TOKEN = 3;

  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // Engine tables padded to a power of two, so that no engine number reads
  // past the arrays.
  logic [(1 << ENGINE_BITS)-1:0][SLOT_BITS-1:0] slot_padded;
  logic [(1 << ENGINE_BITS)-1:0][127:0] key_padded;

  assign slot_padded = ((1 << ENGINE_BITS) * SLOT_BITS)'(key_slot);
  assign key_padded = ((1 << ENGINE_BITS) * 128)'(key_value);

  // free list, with its summary flags registered for the parser's ready
  logic [SLOTS-1:0] free_map;
  logic [SLOTS-1:0] free_map_next;
  logic free_any;
  logic [1:0] queue_full;

  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free_map[i]) begin
        free_slot = SLOT_BITS'(i);
      end
    end
  end

  always_comb begin
    free_map_next = free_map;
    for (int i = 0; i < SLOTS; i++) begin
      if (free_push & (free_push_slot == SLOT_BITS'(i))) begin
        free_map_next[i] = 1'b1;
      end else if (context_write & (context_slot == SLOT_BITS'(i))) begin
        free_map_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      free_any <= 1'b1;
    end else begin
      free_map <= free_map_next;
      free_any <= |free_map_next;
    end
  end

  assign free_valid = free_any & ~queue_full[QUEUE_HKDF] & ~queue_full[QUEUE_TOKEN];

  // job queues
  logic [1:0] queue_push;
  logic [1:0] queue_pop;
  logic [1:0] queue_filled;
  logic [SLOT_BITS-1:0] queue_head [2];

  assign queue_push[QUEUE_HKDF] = context_write & ~context_row[CTX_UNCHECKED_BIT];
  assign queue_push[QUEUE_TOKEN] = context_write;

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [SLOT_BITS-1:0] entry [QUEUE_DEPTH];
    logic [QUEUE_BITS-1:0] write_pointer;
    logic [QUEUE_BITS-1:0] read_pointer;
    logic [QUEUE_BITS:0] count;
    logic [QUEUE_BITS:0] count_next;

    always_comb begin
      count_next = count;
      if (queue_push[q] & ~queue_pop[q]) begin
        count_next = count + 1'b1;
      end else if (~queue_push[q] & queue_pop[q]) begin
        count_next = count - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        queue_full[q] <= 1'b0;
      end else begin
        if (queue_push[q]) begin
          write_pointer <= write_pointer + 1'b1;
        end

        if (queue_pop[q]) begin
          read_pointer <= read_pointer + 1'b1;
        end

        count <= count_next;
        queue_full[q] <= count_next == (QUEUE_BITS + 1)'(QUEUE_DEPTH);
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push[q]) begin
        entry[write_pointer] <= context_slot;
      end
    end

    assign queue_filled[q] = count != '0;
    assign queue_head[q] = entry[read_pointer];
  end

  // oldest waiting key first
  localparam int PAIRS = (ENGINES * (ENGINES - 1)) / 2;

  // Bit pair(i, j) for i < j says that engine i's key has waited longer.
  function automatic int pair(input int i, input int j);
    return i * ENGINES - (i * (i + 1)) / 2 + j - i - 1;
  endfunction

  logic [ENGINES-1:0] key_seen;
  logic [ENGINES-1:0] key_waiting;
  logic [ENGINES-1:0] key_arriving;
  logic [PAIRS-1:0] key_older;
  logic [ENGINE_BITS-1:0] key_choice;

  assign key_waiting = key_valid & key_seen;
  assign key_arriving = key_valid & ~key_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_seen <= '0;
    end else begin
      key_seen <= key_valid & ~key_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_older <= '0;
    end else begin
      for (int i = 0; i < ENGINES; i++) begin
        for (int j = i + 1; j < ENGINES; j++) begin
          if (key_arriving[j]) begin
            key_older[pair(i, j)] <= 1'b1;
          end else if (key_arriving[i]) begin
            key_older[pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    logic first;

    key_choice = '0;
    first = 1'b0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      first = key_waiting[k];
      for (int m = 0; m < k; m++) begin
        if (key_waiting[m] & key_older[pair(m, k)]) begin
          first = 1'b0;
        end
      end
      for (int m = k + 1; m < ENGINES; m++) begin
        if (key_waiting[m] & ~key_older[pair(k, m)]) begin
          first = 1'b0;
        end
      end
      if (first) begin
        key_choice = ENGINE_BITS'(k);
      end
    end
  end

  // read port arbitration
  logic [3:0] read_owner;
  logic [SLOT_BITS-1:0] read_slot;
  logic [3:0] read_request;
  logic [3:0] read_grant;
  logic [1:0] last_grant;
  logic [SLOT_BITS-1:0] grant_slot;
  logic hkdf_full;
  logic unmask_full;
  logic token_full;

  assign read_request[READER_ROW] = row_request_valid;
  assign read_request[READER_UNMASK] = (|key_waiting) & ~unmask_full & ~read_owner[READER_UNMASK];
  assign read_request[READER_HKDF] = queue_filled[QUEUE_HKDF] & ~hkdf_full & ~read_owner[READER_HKDF];
  assign read_request[READER_TOKEN] = queue_filled[QUEUE_TOKEN] & ~token_full & ~read_owner[READER_TOKEN];

  // The token check's report writes the token's epoch into the token's macro
  // row. The macro has no write mask, so the row is read and written back in
  // the next cycle with the epoch beside it. A parser write in that cycle wins,
  // and the row is read again.
  logic epoch_read;
  logic epoch_pending;
  logic epoch_take;

  assign epoch_read = epoch_write & ~epoch_pending & ~context_write;
  assign epoch_take = epoch_pending & ~context_write;
  assign epoch_write_ready = epoch_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_pending <= 1'b0;
    end else begin
      epoch_pending <= epoch_read;
    end
  end

  // round robin, starting after the last grant
  always_comb begin
    logic [1:0] candidate;

    read_grant = '0;
    candidate = last_grant;
    if (~context_write & ~epoch_read & ~epoch_take) begin
      for (int step = 4; step >= 1; step--) begin
        candidate = last_grant + 2'(step);
        if (read_request[candidate]) begin
          read_grant = '0;
          read_grant[candidate] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    case (1'b1)
      read_grant[READER_ROW]: grant_slot = row_request_slot;
      read_grant[READER_UNMASK]: grant_slot = slot_padded[key_choice];
      read_grant[READER_HKDF]: grant_slot = queue_head[QUEUE_HKDF];
      default: grant_slot = queue_head[QUEUE_TOKEN];
    endcase
  end

  assign row_request_ready = read_grant[READER_ROW];
  assign queue_pop[QUEUE_HKDF] = read_grant[READER_HKDF];
  assign queue_pop[QUEUE_TOKEN] = read_grant[READER_TOKEN];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_owner <= '0;
      last_grant <= '0;
    end else begin
      read_owner <= read_grant;
      for (int r = 0; r < 4; r++) begin
        if (read_grant[r]) begin
          last_grant <= 2'(r);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|read_grant) begin
      read_slot <= grant_slot;
    end
  end

  // macros
  logic [3:0][255:0] read_data;

  // The token's macro also takes the epoch's read and write-back.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic epoch_access;
    logic [255:0] write_data;

    assign epoch_access = m == 2 && (epoch_read | epoch_take);
    assign write_data = m == 2 && !context_write
                      ? {36'd0, epoch_write_high, read_data[2][CTX_TOKEN_EPOCH_LSB - 512 - 1:0]}
                      : context_row[256*m +: 256];

    sram_64x256 u_sram (
      .clk(clk),
      .enable(context_write | epoch_access | (|read_grant)),
      .write(context_write | (m == 2 && epoch_take)),
      .address(context_write ? context_slot : (epoch_access ? token_job_slot : grant_slot)),
      .write_data(write_data),
      .read_data(read_data[m])
    );
  end

  assign row_data = read_data;
  assign row_valid = read_owner[READER_ROW];

  // feed registers load in the cycle that the row returns
  logic hkdf_clock;
  logic unmask_clock;
  logic token_clock;

  clock_gate u_hkdf_gate (
    .clk(clk),
    .enable(read_owner[READER_HKDF]),
    .test_enable(test_mode),
    .gated_clk(hkdf_clock)
  );

  clock_gate u_unmask_gate (
    .clk(clk),
    .enable(read_owner[READER_UNMASK]),
    .test_enable(test_mode),
    .gated_clk(unmask_clock)
  );

  clock_gate u_token_gate (
    .clk(clk),
    .enable(read_owner[READER_TOKEN]),
    .test_enable(test_mode),
    .gated_clk(token_clock)
  );

  // HKDF feed, offered to the lowest ready engine
  logic hkdf_take;

  always_comb begin
    hkdf_job_valid = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      if (hkdf_full & hkdf_job_ready[k]) begin
        hkdf_job_valid = '0;
        hkdf_job_valid[k] = 1'b1;
      end
    end
  end

  assign hkdf_take = |hkdf_job_valid;

  always_ff @(posedge hkdf_clock) begin
    hkdf_job_slot <= read_slot;
    hkdf_job_dcid <= read_data[0][CTX_DCID_LSB +: 160];
    hkdf_job_dcid_length <= read_data[0][CTX_DCID_LEN_LSB +: 5];
    hkdf_job_v2 <= read_data[0][CTX_V2_BIT];
  end

  // unmask feed, with the key still held by its engine
  logic [ENGINE_BITS-1:0] unmask_engine;
  logic unmask_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      unmask_engine <= '0;
    end else if (read_grant[READER_UNMASK]) begin
      unmask_engine <= key_choice;
    end
  end

  always_ff @(posedge unmask_clock) begin
    unmask_slot <= read_slot;
    unmask_sample <= read_data[1][CTX_SAMPLE_LSB - 256 +: 128];
    unmask_first_byte <= read_data[1][CTX_FIRST_BYTE_LSB - 256 +: 8];
    unmask_length <= read_data[1][CTX_LENGTH_LSB - 256 +: 16];
  end

  assign unmask_valid = unmask_full;
  assign unmask_key = key_padded[unmask_engine];
  assign unmask_take = unmask_valid & unmask_ready;

  always_comb begin
    key_ready = '0;
    key_ready[unmask_engine] = unmask_take;
  end

  // token feed
  logic token_take;

  always_ff @(posedge token_clock) begin
    token_job_slot <= read_slot;
    token_job_ours <= read_data[0][CTX_TOKEN_OURS_BIT];
    token_job_unchecked <= read_data[0][CTX_UNCHECKED_BIT];
    token_job_dcid <= read_data[0][CTX_DCID_LSB +: 160];
    token_job_dcid_length <= read_data[0][CTX_DCID_LEN_LSB +: 5];
    token_job_token <= read_data[2][CTX_TOKEN_LSB - 512 +: 192];
    token_job_port <= read_data[2][CTX_PORT_LSB - 512 +: 16];
    token_job_address <= read_data[3][CTX_ADDRESS_LSB - 768 +: 128];
  end

  assign token_job_valid = token_full;
  assign token_take = token_job_valid & token_job_ready;

  // feed occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      hkdf_full <= 1'b0;
      unmask_full <= 1'b0;
      token_full <= 1'b0;
    end else begin
      hkdf_full <= read_owner[READER_HKDF] | (hkdf_full & ~hkdf_take);
      unmask_full <= read_owner[READER_UNMASK] | (unmask_full & ~unmask_take);
      token_full <= read_owner[READER_TOKEN] | (token_full & ~token_take);
    end
  end

endmodule
