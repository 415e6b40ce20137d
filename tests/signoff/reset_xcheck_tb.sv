// Four-state reset run of the top, on the RTL or a netlist
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tilcara_pkg::*;

  localparam real CORE_PERIOD = 1.25;
  localparam real REG_PERIOD = 10.0;
  localparam real REG_PHASE = 3.3711;
  localparam real RESET_LENGTH = 40.0;

  // A reset acts two to three cycles after it is first sampled, so the
  // outputs are judged from the fourth edge of their own clock on.
  localparam int SETTLE_EDGES = 4;
  localparam int RESET_EDGES = 3;

  // The memory clear after release takes 256 cycles, and the synchronizer
  // and the parser add a few.
  localparam int CLEAR_LEAST = 256;
  localparam int CLEAR_MOST = 300;
  localparam int IDLE_CYCLES = 400;
  localparam int ACCESS_LIMIT = 40;
  localparam int REPORT_LIMIT = 10;

  // single resets, in reg_clk cycles: the 40 ns minimum, and longer ones
  // that leave room for accesses and traffic inside the reset
  localparam int SHORT_RESET = 4;
  localparam int REQUEST_RESET = 8;
  localparam int TRAFFIC_RESET = 20;

  // The parser holds header_ready low while it walks a packet, but never
  // once the stream has been idle this long.
  localparam int READY_IDLE = 64;
  localparam int DRAIN_LIMIT = 2000;
  localparam int BUSY_LIMIT = 20;

  // register contents
  localparam logic [31:0] CORE_TIME = 32'h6a09_e667;
  localparam logic [31:0] REG_TIME_VALUE = 32'hbb67_ae85;
  localparam logic [31:0] CANCELLED_TIME = 32'h3c6e_f372;
  localparam logic [31:0] LIFETIME_VALUE = 32'd600;
  localparam logic [127:0] KEY_VALUE = 128'h2b7e_1516_28ae_d2a6_abf7_1588_09cf_4f3c;

  // client Initial of RFC 9001, appendix A.2: protected header and sample
  localparam logic [175:0] RFC_HEADER = 176'hc0_00000001_08_8394c8f03e515708_00_00_449e_7b9aec34;
  localparam logic [127:0] RFC_SAMPLE = 128'hd1b1_c98d_d768_9fb8_ec11_d242_b123_dc9b;

  typedef enum int {
    LONE_LAST,
    BAD_FORM,
    BAD_VERSION,
    SHORT_DCID,
    CHECKED,
    UNCHECKED
  } packet_kind;

  // ports, with every data input unknown while its stream is idle
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic header_valid = 1'b0;
  logic [511:0] header_data = 'x;
  logic header_last = 1'bx;
  logic [159:0] header_sideband = 'x;
  logic header_ready;
  logic verdict_valid;
  logic [63:0] verdict_data;
  logic verdict_ready = 1'b1;
  logic [575:0] meter_in = 'x;
  logic [575:0] meter_out;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_write_data = 'x;
  logic reg_ack;
  logic [31:0] reg_read_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  tilcara dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .header_valid(header_valid),
    .header_data(header_data),
    .header_last(header_last),
    .header_sideband(header_sideband),
    .header_ready(header_ready),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .verdict_ready(verdict_ready),
    .meter_in(meter_in),
    .meter_out(meter_out),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_write_data(reg_write_data),
    .reg_ack(reg_ack),
    .reg_read_data(reg_read_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever begin
      #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end
  end

  // edge counts, with each reset pin as each clock samples it
  int core_edges;
  int reg_edges;
  int cycles_from_release;
  int core_low_edges;
  int core_low_reg_edges;
  int reg_low_edges;
  int idle_cycles;
  realtime clk_rise;
  realtime reg_clk_rise;
  logic [575:0] meter_first;
  logic [575:0] meter_second;

  always @(posedge clk) begin
    clk_rise = $realtime;
    core_edges <= core_edges + 1;
    if (rst_n) begin
      cycles_from_release <= cycles_from_release + 1;
      core_low_edges <= 0;
    end else begin
      cycles_from_release <= 0;
      core_low_edges <= core_low_edges + 1;
    end
    idle_cycles <= header_valid ? 0 : idle_cycles + 1;
    meter_first <= meter_in;
    meter_second <= meter_first;
  end

  always @(posedge reg_clk) begin
    reg_clk_rise = $realtime;
    reg_edges <= reg_edges + 1;
    core_low_reg_edges <= rst_n ? 0 : core_low_reg_edges + 1;
    reg_low_edges <= reg_rst_n ? 0 : reg_low_edges + 1;
  end

  // phase bookkeeping
  string phase = "both";
  int errors;
  int phase_errors;
  int samples;

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%0.3f ns %s: %s", $realtime, phase, text);
    end
  endtask

  // What the registers hold, as far as the bench has written them. A core
  // reset puts them back to their reset values.
  logic shadow_reset_seen;
  logic [15:0] shadow_epoch;
  logic shadow_previous_live;
  logic [31:0] shadow_time;
  logic [31:0] shadow_lifetime;
  logic [15:0] shadow_retry_credit;
  logic [15:0] shadow_repeat_credit;
  logic [15:0] shadow_key_valid;
  int verdict_counts [3];

  function automatic void reset_shadow();
    shadow_reset_seen = 1'b1;
    shadow_epoch = 16'd0;
    shadow_previous_live = 1'b0;
    shadow_time = 32'd0;
    shadow_lifetime = 32'd0;
    shadow_retry_credit = 16'd0;
    shadow_repeat_credit = 16'd0;
    shadow_key_valid = 16'd0;
    verdict_counts[ACTION_FORWARD] = 0;
    verdict_counts[ACTION_DROP] = 0;
    verdict_counts[ACTION_RETRY] = 0;
  endfunction

  // verdicts in flight, by handle
  logic [63:0] expected [bit [15:0]];
  bit lost [bit [15:0]];
  int lost_count;
  int verdicts_in_reg_reset;
  int decisions_in_reg_reset;
  int beats_in_reg_reset;
  int retries_taken;

  task automatic take_verdict();
    logic [15:0] handle;
    logic [1:0] action;
    logic [3:0] reason;
    handle = verdict_data[VERDICT_HANDLE_LSB +: 16];
    action = verdict_data[VERDICT_ACTION_LSB +: 2];
    reason = verdict_data[VERDICT_REASON_LSB +: 4];
    if (expected.exists(handle)) begin
      if (verdict_data !== expected[handle]) begin
        report($sformatf("verdict %h where %h is expected", verdict_data, expected[handle]));
      end
      expected.delete(handle);
    end else if (lost.exists(handle)) begin
      report($sformatf("verdict %h for a packet lost in the core reset", verdict_data));
    end else begin
      report($sformatf("verdict %h with no packet of that handle in flight", verdict_data));
    end
    if (action != 2'd3) begin
      verdict_counts[action]++;
    end
    if (!reg_rst_n) begin
      verdicts_in_reg_reset++;
      if (reason == REASON_RETRY || reason == REASON_RETRY_UNCHECKED || reason == REASON_RATE) begin
        decisions_in_reg_reset++;
      end
    end
    if (action == ACTION_RETRY) begin
      retries_taken++;
    end
  endtask

  // output checks, in the middle of each clk cycle
  int ready_cycle;
  logic ready_late;
  logic ack_allowed;
  logic meter_running;
  int meter_check_edge;

  initial begin
    ready_cycle = -1;
    ready_late = 1'b0;
    ack_allowed = 1'b0;
    meter_running = 1'b0;
    reset_shadow();
    forever begin
      @(negedge clk);
      if (core_edges >= SETTLE_EDGES) begin
        samples++;

        // header_ready: low in reset and through the memory clear, then
        // high whenever the stream has been idle
        if ($isunknown(header_ready)) begin
          report($sformatf("header_ready is %b", header_ready));
        end else if (core_low_edges > 0) begin
          if (core_low_edges >= RESET_EDGES && header_ready) begin
            report($sformatf("header_ready high %0d clk edges into the core reset", core_low_edges));
          end
          ready_cycle = -1;
          ready_late = 1'b0;
        end else if (ready_cycle < 0 && header_ready) begin
          ready_cycle = cycles_from_release;
          if (ready_cycle < CLEAR_LEAST) begin
            report($sformatf("header_ready rose %0d cycles after release, before the memory clear",
                             ready_cycle));
          end
        end else if (ready_cycle < 0 && cycles_from_release >= CLEAR_MOST && !ready_late) begin
          ready_late = 1'b1;
          report($sformatf("header_ready still low %0d cycles after release", CLEAR_MOST));
        end else if (ready_cycle >= 0 && !header_ready && idle_cycles >= READY_IDLE) begin
          report("header_ready fell while the inputs are idle");
        end

        // verdicts
        if ($isunknown(verdict_valid)) begin
          report($sformatf("verdict_valid is %b", verdict_valid));
        end else if (verdict_valid && core_low_edges >= RESET_EDGES) begin
          report($sformatf("verdict_valid high %0d clk edges into the core reset", core_low_edges));
        end else if (verdict_valid && $isunknown(verdict_data)) begin
          report($sformatf("verdict_data is %h while verdict_valid is high", verdict_data));
        end else if (verdict_valid) begin
          take_verdict();
        end

        // Packets in flight when the reset takes hold are lost, and so are
        // the counters and registers.
        if (core_low_edges >= RESET_EDGES) begin
          foreach (expected[handle]) begin
            lost[handle] = 1'b1;
            lost_count++;
          end
          expected.delete();
          reset_shadow();
        end

        if (meter_running && core_edges >= meter_check_edge && meter_out !== meter_second) begin
          report($sformatf("meter_out is not meter_in of two clk edges before%s",
                           $isunknown(meter_out) ? ", and holds x" : ""));
        end
      end

      if (reg_edges >= SETTLE_EDGES) begin
        if ($isunknown(reg_ack)) begin
          report($sformatf("reg_ack is %b", reg_ack));
        end else if (reg_ack && (reg_low_edges >= RESET_EDGES || core_low_reg_edges >= RESET_EDGES)) begin
          report("reg_ack high while a reset holds the register port");
        end else if (reg_ack && !ack_allowed) begin
          report("reg_ack is high with no request open");
        end
        if (reg_ack === 1'b1 && $isunknown(reg_read_data)) begin
          report($sformatf("reg_read_data is %h while reg_ack is high", reg_read_data));
        end
      end
    end
  end

  // Resets are synchronized on assertion too, so these outputs move only on
  // their own clock's rising edge.
  always @(header_ready or verdict_valid) begin
    if (core_edges >= SETTLE_EDGES && $realtime != clk_rise) begin
      report($sformatf("header_ready or verdict_valid changed %0.3f ns after the clk edge",
                       $realtime - clk_rise));
    end
  end

  always @(reg_ack) begin
    if (reg_edges >= SETTLE_EDGES && $realtime != reg_clk_rise) begin
      report($sformatf("reg_ack changed %0.3f ns after the reg_clk edge", $realtime - reg_clk_rise));
    end
  end

  // meter bus, a new word every cycle once the single resets begin
  initial begin
    logic [63:0] word;
    word = 64'h243f_6a88_85a3_08d3;
    wait (meter_running);
    @(negedge clk);
    meter_in = {9{word}};
    meter_check_edge = core_edges + 3;
    forever begin
      @(negedge clk);
      word = word * 64'h5851_f42d_4c95_7f2d + 64'h1405_7b7e_f767_814f;
      meter_in = {word, meter_in[575:64]};
    end
  end

  // register master, four-phase handshake
  realtime release_time;
  bit print_reads = 1'b1;

  task automatic wait_for_ack(input logic level, output int waited);
    waited = 0;
    while (reg_ack !== level && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic close_request(input string name);
    int waited;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_write_data = 'x;
    wait_for_ack(1'b0, waited);
    if (reg_ack !== 1'b0) begin
      report($sformatf("%s: reg_ack still high %0d reg_clk cycles after the request fell",
                       name, ACCESS_LIMIT));
    end
    ack_allowed = 1'b0;
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 input string name, output logic acked, output logic [31:0] value,
                                 output realtime ack_time, output int waited);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_write_data = write ? data : 'x;
    ack_allowed = 1'b1;
    wait_for_ack(1'b1, waited);
    acked = reg_ack === 1'b1;
    value = reg_read_data;
    ack_time = $realtime;
    if (!acked) begin
      report($sformatf("%s: no reg_ack within %0d reg_clk cycles", name, ACCESS_LIMIT));
    end
    close_request(name);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected_value,
                               input string name);
    logic acked;
    logic [31:0] value;
    realtime ack_time;
    int waited;
    register_access(1'b0, address, 'x, {name, " read"}, acked, value, ack_time, waited);
    if (acked && value !== expected_value) begin
      report($sformatf("%s read %h where %h is expected", name, value, expected_value));
    end else if (acked && print_reads) begin
      $display("%s read %h after %0d reg_clk cycles", name, value, waited);
    end
  endtask

  task automatic read_value(input logic [7:0] address, input string name, output logic [31:0] value);
    logic acked;
    realtime ack_time;
    int waited;
    register_access(1'b0, address, 'x, {name, " read"}, acked, value, ack_time, waited);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input string name);
    logic acked;
    logic [31:0] value;
    realtime ack_time;
    int waited;
    register_access(1'b1, address, data, {name, " write"}, acked, value, ack_time, waited);
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input string name);
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      read_value(REG_STATUS, "STATUS", value);
      reads++;
    end while ((value & mask) != 0 && reads < BUSY_LIMIT);
    if ((value & mask) !== 0) begin
      report($sformatf("%s still busy after %0d STATUS reads (%h)", name, reads, value));
    end
  endtask

  // Every register against the shadow, with no traffic in flight.
  task automatic check_registers();
    read_register(REG_ID, ID_VALUE, "ID");
    read_register(REG_STATUS, {31'd0, shadow_reset_seen}, "STATUS");
    read_register(REG_EPOCH, {15'd0, shadow_previous_live, shadow_epoch}, "EPOCH");
    read_register(REG_COMMAND, 32'd0, "COMMAND");
    read_register(REG_TIME, shadow_time, "TIME");
    read_register(REG_LIFETIME, shadow_lifetime, "LIFETIME");
    read_register(REG_RETRY_CREDIT, {16'd0, shadow_retry_credit}, "RETRY_CREDIT");
    read_register(REG_REPEAT_CREDIT, {16'd0, shadow_repeat_credit}, "REPEAT_CREDIT");
    read_register(REG_KEY_DATA0, 32'd0, "KEY_DATA0");
    read_register(REG_KEY_INSTALL, 32'd0, "KEY_INSTALL");
    read_register(REG_KEY_VALID, {16'd0, shadow_key_valid}, "KEY_VALID");
    read_register(REG_INSERTIONS, 32'd0, "INSERTIONS");
    read_register(REG_COUNT_FORWARD, verdict_counts[ACTION_FORWARD], "COUNT_FORWARD");
    read_register(REG_COUNT_RETRY, verdict_counts[ACTION_RETRY], "COUNT_RETRY");
    read_register(REG_COUNT_DROP, verdict_counts[ACTION_DROP], "COUNT_DROP");
  endtask

  // Non-zero contents in every writable register, one key slot valid and the
  // epoch advanced once, so that a reset that reaches them shows.
  task automatic configure(input logic [31:0] time_value, input logic [15:0] retry_credit,
                           input int slot);
    write_register(REG_STATUS, 32'd1, "STATUS");
    shadow_reset_seen = 1'b0;
    write_register(REG_TIME, time_value, "TIME");
    shadow_time = time_value;
    write_register(REG_LIFETIME, LIFETIME_VALUE, "LIFETIME");
    shadow_lifetime = LIFETIME_VALUE;
    write_register(REG_RETRY_CREDIT, {16'd0, retry_credit}, "RETRY_CREDIT");
    shadow_retry_credit = retry_credit;
    write_register(REG_REPEAT_CREDIT, 32'd2, "REPEAT_CREDIT");
    shadow_repeat_credit = 16'd2;

    write_register(REG_KEY_DATA0, KEY_VALUE[127:96], "KEY_DATA0");
    write_register(REG_KEY_DATA1, KEY_VALUE[95:64], "KEY_DATA1");
    write_register(REG_KEY_DATA2, KEY_VALUE[63:32], "KEY_DATA2");
    write_register(REG_KEY_DATA3, KEY_VALUE[31:0], "KEY_DATA3");
    write_register(REG_KEY_INSTALL, 32'(slot), "KEY_INSTALL");
    wait_status_clear(32'h8, "key install");
    shadow_key_valid[slot] = 1'b1;

    write_register(REG_COMMAND, 32'd1, "COMMAND");
    wait_status_clear(32'h4, "epoch advance");
    shadow_epoch = shadow_epoch + 16'd1;
    shadow_previous_live = 1'b1;

    check_registers();
  endtask

  // packets
  logic [15:0] next_handle = 16'h0101;

  function automatic logic [1023:0] packet_bytes(input packet_kind kind);
    logic [7:0] bytes [128];
    logic [1023:0] packet;
    foreach (bytes[index]) begin
      bytes[index] = 8'(index * 37 + 11);
    end
    for (int index = 0; index < 22; index++) begin
      bytes[index] = RFC_HEADER[175 - 8 * index -: 8];
    end
    for (int index = 0; index < 16; index++) begin
      bytes[22 + index] = RFC_SAMPLE[127 - 8 * index -: 8];
    end
    case (kind)
      BAD_FORM: bytes[0] = 8'h40;
      BAD_VERSION: bytes[4] = 8'h02;
      SHORT_DCID: bytes[5] = 8'h04;
      UNCHECKED: begin
        // a foreign token of 100 bytes, so the sample lies past byte 127
        bytes[15] = 8'h40;
        bytes[16] = 8'h64;
        for (int index = 17; index < 117; index++) begin
          bytes[index] = 8'h5a;
        end
        bytes[117] = 8'h40;
        bytes[118] = 8'h20;
      end
      default: begin
      end
    endcase
    foreach (bytes[index]) begin
      packet[8 * index +: 8] = bytes[index];
    end
    return packet;
  endfunction

  // Each handle gets its own IPv4 /24, and so its own bucket, which the
  // first packet refills to RETRY_CREDIT.
  function automatic logic [159:0] sideband_of(input logic [15:0] handle);
    return {handle, 16'd4433, 80'h0, 16'hffff, 8'd10, handle, 8'd1};
  endfunction

  function automatic logic [63:0] expected_verdict(input packet_kind kind, input logic [15:0] handle);
    logic [63:0] verdict;
    verdict = '0;
    verdict[VERDICT_HANDLE_LSB +: 16] = handle;
    verdict[VERDICT_ACTION_LSB +: 2] = ACTION_DROP;
    case (kind)
      LONE_LAST: verdict[VERDICT_REASON_LSB +: 4] = REASON_FRAMING;
      BAD_FORM: verdict[VERDICT_REASON_LSB +: 4] = REASON_FORM;
      BAD_VERSION: verdict[VERDICT_REASON_LSB +: 4] = REASON_VERSION;
      SHORT_DCID: verdict[VERDICT_REASON_LSB +: 4] = REASON_FIELDS;
      default: begin
        // RFC 9001's sample unmasks the first byte to 0xc3
        if (kind == CHECKED) begin
          verdict[VERDICT_PN_LEN_LSB +: 2] = 2'd3;
        end
        if (shadow_retry_credit == 16'd0) begin
          verdict[VERDICT_REASON_LSB +: 4] = REASON_RATE;
        end else begin
          verdict[VERDICT_ACTION_LSB +: 2] = ACTION_RETRY;
          verdict[VERDICT_REASON_LSB +: 4] = kind == CHECKED ? REASON_RETRY : REASON_RETRY_UNCHECKED;
          verdict[VERDICT_KEY_SLOT_LSB +: 4] = shadow_epoch[3:0];
          verdict[VERDICT_TIME_LSB +: 32] = shadow_time;
        end
      end
    endcase
    return verdict;
  endfunction

  // One beat, offered from a falling clk edge and held until it is taken.
  task automatic offer_beat(input logic [511:0] data, input logic last);
    int waited;
    header_valid = 1'b1;
    header_data = data;
    header_last = last;
    waited = 0;
    while (header_ready !== 1'b1 && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (header_ready !== 1'b1) begin
      report($sformatf("beat not taken within %0d clk cycles", DRAIN_LIMIT));
    end else if (!reg_rst_n) begin
      beats_in_reg_reset++;
    end
    @(negedge clk);
  endtask

  task automatic end_packet();
    header_valid = 1'b0;
    header_data = 'x;
    header_last = 1'bx;
    header_sideband = 'x;
  endtask

  task automatic send_packet(input packet_kind kind);
    logic [15:0] handle;
    logic [1023:0] packet;
    handle = next_handle;
    next_handle++;
    packet = packet_bytes(kind);
    @(negedge clk);
    header_sideband = sideband_of(handle);
    if (kind == LONE_LAST) begin
      offer_beat(packet[511:0], 1'b1);
    end else begin
      offer_beat(packet[511:0], 1'b0);
      offer_beat(packet[1023:512], 1'b1);
    end
    end_packet();
    expected[handle] = expected_verdict(kind, handle);
  endtask

  task automatic send_all_kinds();
    send_packet(LONE_LAST);
    send_packet(BAD_FORM);
    send_packet(BAD_VERSION);
    send_packet(SHORT_DCID);
    send_packet(CHECKED);
    send_packet(UNCHECKED);
  endtask

  task automatic drain_verdicts();
    int waited;
    waited = 0;
    while (expected.num() > 0 && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    foreach (expected[handle]) begin
      report($sformatf("no verdict for handle %h within %0d clk cycles", handle, DRAIN_LIMIT));
    end
    expected.delete();
  endtask

  // A reset that the bench gives must reach its domain.
  task automatic wait_for_reset(input bit core);
    int waited;
    waited = 0;
    while ((core ? core_low_edges : reg_low_edges) < RESET_EDGES && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if ((core ? core_low_edges : reg_low_edges) < RESET_EDGES) begin
      report($sformatf("%s never held low for %0d edges", core ? "rst_n" : "reg_rst_n", RESET_EDGES));
    end
  endtask

  task automatic wait_until_ready();
    wait (ready_cycle >= 0 || ready_late);
    $display("%s: header_ready rose %0d clk cycles after release", phase, ready_cycle);
  endtask

  // resets
  task automatic assert_reset(input bit core);
    if (core) begin
      rst_n = 1'b0;
    end else begin
      reg_rst_n = 1'b0;
    end
    // far ahead, so that no acknowledge counts as after a release yet to come
    release_time = 1.0e9;
  endtask

  task automatic release_reset(input bit core);
    if (core) begin
      rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
    end
    release_time = $realtime;
  endtask

  task automatic pulse_reset(input bit core, input int cycles);
    @(negedge reg_clk);
    assert_reset(core);
    repeat (cycles) @(negedge reg_clk);
    release_reset(core);
  endtask

  // A slow master keeps reg_req high after reg_ack when the reset comes.
  // reg_ack must fall, and the request, still open, is acknowledged again
  // with zero read data once the reset has ended.
  task automatic read_held_through_reset(input bit core, input int cycles, input logic [7:0] address,
                                         input logic [31:0] value, input string name);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    ack_allowed = 1'b1;
    wait_for_ack(1'b1, waited);
    if (reg_ack !== 1'b1) begin
      report($sformatf("%s read: no reg_ack before the reset", name));
    end else if (reg_read_data !== value) begin
      report($sformatf("%s read %h before the reset, where %h is expected", name, reg_read_data, value));
    end

    pulse_reset(core, cycles);
    if (reg_ack !== 1'b0) begin
      report($sformatf("%s read: reg_ack still high at the end of the reset", name));
    end
    wait_for_ack(1'b1, waited);
    if (reg_ack !== 1'b1) begin
      report($sformatf("%s read: the open request got no reg_ack after the reset", name));
    end else if (reg_read_data !== 32'd0) begin
      report($sformatf("%s read %h after the reset, where 0 is expected", name, reg_read_data));
    end else begin
      $display("%s: %s read held through the reset, acknowledged again with 0 after %0d reg_clk cycles",
               phase, name, waited);
    end
    close_request({name, " read"});
  endtask

  // Inside the reset, a read that the master drops before the release and
  // must never see acknowledged, then a write held through the release,
  // which is acknowledged with 0 and not performed.
  task automatic requests_inside_reset(input bit core, input logic [7:0] address, input logic [31:0] data,
                                       input string name);
    logic acked;
    logic [31:0] value;
    realtime ack_time;
    int waited;
    fork
      pulse_reset(core, REQUEST_RESET);
      begin
        @(negedge reg_clk);
        repeat (RESET_EDGES) @(negedge reg_clk);
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = REG_ID;
        repeat (2) @(negedge reg_clk);
        reg_req = 1'b0;
        reg_write = 1'bx;
        reg_addr = 'x;

        register_access(1'b1, address, data, {name, " write"}, acked, value, ack_time, waited);
        if (acked && ack_time < release_time) begin
          report($sformatf("%s write acknowledged inside the reset", name));
        end else if (acked && value !== 32'd0) begin
          report($sformatf("%s write held through the reset: read data %h, where 0 is expected",
                           name, value));
        end else if (acked) begin
          $display("%s: %s write held through the reset, acknowledged %0.1f ns after release",
                   phase, name, ack_time - release_time);
        end
      end
    join
  endtask

  // A read raised in the reg_clk cycle in which the reset pin rises is
  // acknowledged, performed or not. One begun later is performed.
  task automatic request_at_release(input bit core, input logic [7:0] address, input logic [31:0] value,
                                    input string name);
    logic acked;
    logic [31:0] data;
    realtime ack_time;
    int waited;
    fork
      pulse_reset(core, SHORT_RESET);
      begin
        @(negedge reg_clk);
        repeat (SHORT_RESET - 1) @(negedge reg_clk);
        register_access(1'b0, address, 'x, {name, " read"}, acked, data, ack_time, waited);
        if (acked && data !== 32'd0 && data !== value) begin
          report($sformatf("%s read %h in the release cycle, where 0 or %h is expected", name, data, value));
        end else if (acked) begin
          $display("%s: %s read in the release cycle returned %h (%s)", phase, name, data,
                   data === value ? "performed" : "not performed");
        end
      end
    join
    read_register(address, value, name);
  endtask

  task automatic begin_phase(input string name);
    phase = name;
    phase_errors = errors;
    lost_count = 0;
    verdicts_in_reg_reset = 0;
    decisions_in_reg_reset = 0;
    beats_in_reg_reset = 0;
  endtask

  string summary [$];

  task automatic end_phase();
    drain_verdicts();
    summary.push_back($sformatf("%s: %0d errors", phase, errors - phase_errors));
  endtask

  // Both resets start low with everything else unknown, and are held for
  // their minimum length.
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    wait (ready_cycle >= 0 || ready_late);
    $display("header_ready rose %0d clk cycles after release", ready_cycle);
    wait (cycles_from_release >= IDLE_CYCLES);

    read_register(REG_ID, ID_VALUE, "ID");
    read_register(REG_STATUS, 32'h0000_0001, "STATUS");
    repeat (8) @(posedge reg_clk);
    summary.push_back($sformatf("%s: %0d errors", phase, errors));
    print_reads = 1'b0;

    // core_alone: rst_n alone, with packets in flight, the second beat of a
    // packet waiting and a read held open
    begin_phase("core_alone");
    meter_running = 1'b1;
    configure(CORE_TIME, 16'd2, 3);
    send_all_kinds();
    drain_verdicts();
    check_registers();

    send_packet(CHECKED);
    send_packet(CHECKED);
    send_packet(BAD_VERSION);
    begin
      logic [15:0] handle;
      logic [1023:0] packet;
      handle = next_handle;
      next_handle++;
      packet = packet_bytes(CHECKED);
      @(negedge clk);
      header_sideband = sideband_of(handle);
      offer_beat(packet[511:0], 1'b0);
      header_valid = 1'b0;
      header_data = 'x;
      header_last = 1'bx;
      fork
        read_held_through_reset(1'b1, SHORT_RESET, REG_ID, ID_VALUE, "ID");
        begin
          // After a core reset the waiting second beat is a first beat, a
          // lone last beat with this packet's handle.
          wait_for_reset(1'b1);
          @(negedge clk);
          offer_beat(packet[1023:512], 1'b1);
          end_packet();
          expected[handle] = expected_verdict(LONE_LAST, handle);
        end
      join
    end
    wait_until_ready();
    drain_verdicts();
    if (lost_count < 2) begin
      report($sformatf("only %0d packets were in flight at the core reset", lost_count));
    end
    check_registers();
    send_packet(CHECKED);
    send_packet(UNCHECKED);
    drain_verdicts();
    $display("%s: %0d packets lost in the core reset", phase, lost_count);
    end_phase();

    // core_alone_request: accesses that begin inside the core reset
    begin_phase("core_alone_request");
    write_register(REG_STATUS, 32'd1, "STATUS");
    shadow_reset_seen = 1'b0;
    read_register(REG_STATUS, 32'd0, "STATUS");
    send_packet(CHECKED);
    requests_inside_reset(1'b1, REG_STATUS, 32'd1, "STATUS");
    read_register(REG_STATUS, 32'h0000_0003, "STATUS");
    wait_until_ready();
    check_registers();
    end_phase();

    // core_alone_release: a read raised as rst_n rises
    begin_phase("core_alone_release");
    request_at_release(1'b1, REG_ID, ID_VALUE, "ID");
    wait_until_ready();
    check_registers();
    end_phase();

    // reg_alone: reg_rst_n alone, with decisions leaving and beats taken
    // during the reset and a read held open
    begin_phase("reg_alone");
    configure(REG_TIME_VALUE, 16'd3, 5);
    retries_taken = 0;
    fork
      begin
        repeat (4) begin
          send_packet(CHECKED);
          repeat (40) @(negedge clk);
        end
      end
      begin
        int waited;
        waited = 0;
        while (retries_taken == 0 && waited < DRAIN_LIMIT) begin
          @(negedge clk);
          waited++;
        end
        fork
          read_held_through_reset(1'b0, TRAFFIC_RESET, REG_TIME, REG_TIME_VALUE, "TIME");
          begin
            wait_for_reset(1'b0);
            send_all_kinds();
          end
        join
      end
    join
    drain_verdicts();
    if (decisions_in_reg_reset == 0 || beats_in_reg_reset == 0) begin
      report($sformatf("%0d decisions and %0d beats during the register port reset",
                       decisions_in_reg_reset, beats_in_reg_reset));
    end
    $display("%s: %0d verdicts (%0d decisions) and %0d beats while reg_rst_n was low", phase,
             verdicts_in_reg_reset, decisions_in_reg_reset, beats_in_reg_reset);
    check_registers();
    end_phase();

    // reg_alone_request: accesses that begin inside the register port reset,
    // with a packet decided after it
    begin_phase("reg_alone_request");
    send_packet(CHECKED);
    requests_inside_reset(1'b0, REG_TIME, CANCELLED_TIME, "TIME");
    read_register(REG_TIME, REG_TIME_VALUE, "TIME");
    drain_verdicts();
    check_registers();
    end_phase();

    // reg_alone_release: a read raised as reg_rst_n rises
    begin_phase("reg_alone_release");
    request_at_release(1'b0, REG_TIME, REG_TIME_VALUE, "TIME");
    check_registers();
    end_phase();

    foreach (summary[index]) begin
      $display("%s", summary[index]);
    end
    $display("%0d samples from clk edge %0d on, %0d errors", samples, SETTLE_EDGES, errors);
    if (errors == 0) begin
      $display("PASS reset_xcheck_tb");
    end else begin
      $error("FAIL reset_xcheck_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(60us);
    $fatal(1, "reset_xcheck_tb: watchdog at 60 us in phase %s, %0d errors", phase, errors);
  end

endmodule
