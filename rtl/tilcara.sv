// Tilcara-QIV top level
module tilcara
  import tilcara_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic header_valid,
  input  logic [511:0] header_data,
  input  logic header_last,
  input  logic [159:0] header_sideband,
  output logic header_ready,

  output logic verdict_valid,
  output logic [63:0] verdict_data,
  input  logic verdict_ready,

  input  logic [575:0] meter_in,
  output logic [575:0] meter_out,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_write_data,
  output logic reg_ack,
  output logic [31:0] reg_read_data,

  // The layout flow stitches the scan chains and rewires these ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_mode,
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // resets
  logic core_reset;
  logic core_reset_reg;
  logic reg_reset;
  logic reg_reset_core;

  reset_synchronizer u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_synchronizer u_core_reset_reg_sync (
    .clk(reg_clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset(core_reset_reg)
  );

  reset_synchronizer u_reg_reset_sync (
    .clk(reg_clk),
    .reset_n_in(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset)
  );

  reset_synchronizer u_reg_reset_core_sync (
    .clk(clk),
    .reset_n_in(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset_core)
  );

  // parser to context store and verdict queue
  logic free_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic context_write;
  logic [SLOT_BITS-1:0] context_slot;
  logic [1023:0] context_row;
  logic early_valid;
  logic early_ready;
  logic [63:0] early_verdict;
  logic init_busy;

  header_parser u_parser (
    .clk(clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .init_busy(init_busy),
    .header_valid(header_valid),
    .header_data(header_data),
    .header_last(header_last),
    .header_sideband(header_sideband),
    .header_ready(header_ready),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .context_write(context_write),
    .context_slot(context_slot),
    .context_row(context_row),
    .early_valid(early_valid),
    .early_ready(early_ready),
    .early_verdict(early_verdict)
  );

  // context store
  logic [ENGINES-1:0] hkdf_job_valid;
  logic [ENGINES-1:0] hkdf_job_ready;
  logic [SLOT_BITS-1:0] hkdf_job_slot;
  logic hkdf_job_v2;
  logic [159:0] hkdf_job_dcid;
  logic [4:0] hkdf_job_dcid_length;

  logic [ENGINES-1:0] engine_key_valid;
  logic [ENGINES-1:0] engine_key_ready;
  logic [ENGINES-1:0][SLOT_BITS-1:0] engine_key_slot;
  logic [ENGINES-1:0][127:0] engine_key_value;

  logic unmask_valid;
  logic unmask_ready;
  logic [SLOT_BITS-1:0] unmask_slot;
  logic [127:0] unmask_key;
  logic [127:0] unmask_sample;
  logic [7:0] unmask_first_byte;
  logic [15:0] unmask_length;

  logic token_job_valid;
  logic token_job_ready;
  logic [SLOT_BITS-1:0] token_job_slot;
  logic token_job_ours;
  logic token_job_unchecked;
  logic [127:0] token_job_address;
  logic [15:0] token_job_port;
  logic [191:0] token_job_token;
  logic [159:0] token_job_dcid;
  logic [4:0] token_job_dcid_length;

  logic row_request_valid;
  logic row_request_ready;
  logic [SLOT_BITS-1:0] row_request_slot;
  logic row_valid;
  logic [1023:0] row_data;
  logic free_push;
  logic [SLOT_BITS-1:0] free_push_slot;

  logic token_epoch_write;
  logic token_epoch_write_ready;
  logic [11:0] token_epoch_write_high;
  logic [15:0] epoch;

  context_store u_context (
    .clk(clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .context_write(context_write),
    .context_slot(context_slot),
    .context_row(context_row),
    .hkdf_job_valid(hkdf_job_valid),
    .hkdf_job_ready(hkdf_job_ready),
    .hkdf_job_slot(hkdf_job_slot),
    .hkdf_job_v2(hkdf_job_v2),
    .hkdf_job_dcid(hkdf_job_dcid),
    .hkdf_job_dcid_length(hkdf_job_dcid_length),
    .key_valid(engine_key_valid),
    .key_ready(engine_key_ready),
    .key_slot(engine_key_slot),
    .key_value(engine_key_value),
    .unmask_valid(unmask_valid),
    .unmask_ready(unmask_ready),
    .unmask_slot(unmask_slot),
    .unmask_key(unmask_key),
    .unmask_sample(unmask_sample),
    .unmask_first_byte(unmask_first_byte),
    .unmask_length(unmask_length),
    .token_job_valid(token_job_valid),
    .token_job_ready(token_job_ready),
    .token_job_slot(token_job_slot),
    .token_job_ours(token_job_ours),
    .token_job_unchecked(token_job_unchecked),
    .token_job_address(token_job_address),
    .token_job_port(token_job_port),
    .token_job_token(token_job_token),
    .token_job_dcid(token_job_dcid),
    .token_job_dcid_length(token_job_dcid_length),
    .epoch_write(token_epoch_write),
    .epoch_write_ready(token_epoch_write_ready),
    .epoch_write_high(token_epoch_write_high),
    .row_request_valid(row_request_valid),
    .row_request_ready(row_request_ready),
    .row_request_slot(row_request_slot),
    .row_valid(row_valid),
    .row_data(row_data),
    .free_push(free_push),
    .free_push_slot(free_push_slot)
  );

  // HKDF engines
  for (genvar k = 0; k < ENGINES; k++) begin : u_engine
    hkdf_engine u_hkdf (
      .clk(clk),
      .reset(core_reset),
      .test_mode(test_mode),
      .job_valid(hkdf_job_valid[k]),
      .job_ready(hkdf_job_ready[k]),
      .job_slot(hkdf_job_slot),
      .job_v2(hkdf_job_v2),
      .job_dcid(hkdf_job_dcid),
      .job_dcid_length(hkdf_job_dcid_length),
      .key_valid(engine_key_valid[k]),
      .key_ready(engine_key_ready[k]),
      .key_slot(engine_key_slot[k]),
      .key_value(engine_key_value[k])
    );
  end

  // header check
  logic header_result_valid;
  logic [SLOT_BITS-1:0] header_result_slot;
  logic [1:0] header_result_code;
  logic [1:0] header_result_pn_length;

  header_unmask u_unmask (
    .clk(clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .unmask_valid(unmask_valid),
    .unmask_ready(unmask_ready),
    .unmask_slot(unmask_slot),
    .unmask_key(unmask_key),
    .unmask_sample(unmask_sample),
    .unmask_first_byte(unmask_first_byte),
    .unmask_length(unmask_length),
    .header_valid(header_result_valid),
    .header_slot(header_result_slot),
    .header_code(header_result_code),
    .header_pn_length(header_result_pn_length)
  );

  // token check
  logic token_result_valid;
  logic [SLOT_BITS-1:0] token_result_slot;
  logic [2:0] token_result_code;
  logic [31:0] time_now;
  logic [31:0] lifetime;
  logic install_start;
  logic [3:0] install_slot;
  logic [127:0] install_key;
  logic install_busy;
  logic [15:0] epoch_key_valid;

  token_check u_token (
    .clk(clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .token_job_valid(token_job_valid),
    .token_job_ready(token_job_ready),
    .token_job_slot(token_job_slot),
    .token_job_ours(token_job_ours),
    .token_job_unchecked(token_job_unchecked),
    .token_job_address(token_job_address),
    .token_job_port(token_job_port),
    .token_job_token(token_job_token),
    .token_job_dcid(token_job_dcid),
    .token_job_dcid_length(token_job_dcid_length),
    .token_valid(token_result_valid),
    .token_slot(token_result_slot),
    .token_code(token_result_code),
    .epoch_write(token_epoch_write),
    .epoch_write_ready(token_epoch_write_ready),
    .epoch_write_high(token_epoch_write_high),
    .time_now(time_now),
    .lifetime(lifetime),
    .epoch(epoch),
    .install_start(install_start),
    .install_slot(install_slot),
    .install_key(install_key),
    .install_busy(install_busy),
    .key_valid(epoch_key_valid)
  );

  // verdict queue
  logic decide_valid;
  logic decide_ready;
  logic [15:0] decide_handle;
  logic [10:0] decide_bucket;
  logic decide_v2;
  logic [1:0] decide_header_code;
  logic [1:0] decide_pn_length;
  logic [2:0] decide_token_code;
  logic [3:0] decide_key_slot;
  logic [11:0] decide_key_epoch_high;
  logic [127:0] decide_tag;
  logic decided_valid;
  logic [63:0] decided_verdict;

  verdict_queue u_verdict (
    .clk(clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .header_valid(header_result_valid),
    .header_slot(header_result_slot),
    .header_code(header_result_code),
    .header_pn_length(header_result_pn_length),
    .token_valid(token_result_valid),
    .token_slot(token_result_slot),
    .token_code(token_result_code),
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

  // decision stage and replay filter
  logic [15:0] retry_credit;
  logic [15:0] repeat_credit;
  logic advance_start;
  logic previous_live;
  logic advance_busy;
  logic probe;
  logic probe_bank;
  logic [55:0] probe_tag;
  logic probe_hit;
  logic insert;
  logic clear_start;
  logic clear_bank;
  logic clear_busy;
  logic [31:0] insertions;

  rate_limiter u_rate (
    .clk(clk),
    .reset(core_reset),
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
    .reset(core_reset),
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

  // register port
  logic verdict_fire;
  logic [1:0] verdict_action;

  assign verdict_fire = verdict_valid & verdict_ready;
  assign verdict_action = verdict_data[VERDICT_ACTION_LSB +: 2];

  register_port u_regs (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .core_reset_reg(core_reset_reg),
    .clk(clk),
    .core_reset(core_reset),
    .reg_reset_core(reg_reset_core),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_write_data(reg_write_data),
    .reg_ack(reg_ack),
    .reg_read_data(reg_read_data),
    .time_now(time_now),
    .lifetime(lifetime),
    .retry_credit(retry_credit),
    .repeat_credit(repeat_credit),
    .advance_start(advance_start),
    .install_start(install_start),
    .install_slot(install_slot),
    .install_key(install_key),
    .epoch(epoch),
    .previous_live(previous_live),
    .advance_busy(advance_busy),
    .init_busy(init_busy),
    .install_busy(install_busy),
    .key_valid(epoch_key_valid),
    .insertions(insertions),
    .verdict_fire(verdict_fire),
    .verdict_action(verdict_action)
  );

  // meter pass-through
  meter_pipe u_meter (
    .clk(clk),
    .meter_in(meter_in),
    .meter_out(meter_out)
  );

endmodule
