// Self-checking top-level testbench of Tilcara-QIV
module tilcara_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tilcara_pkg::*;
  import tilcara_model_pkg::*;
  import tilcara_tb_pkg::*;

  // Verdicts are taken to leave the block within this many cycles of their decision while the
  // verdict port is ready. Only the epoch-advance checks rely on it.
  localparam longint DECISION_SLACK = 64;
  localparam longint CLEAR_CYCLES = 256;
  localparam real RESET_MINIMUM_NS = 40.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS = 3.3711;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic header_valid = 1'b0;
  logic [511:0] header_data = '0;
  logic header_last = 1'b0;
  logic [159:0] header_sideband = '0;
  logic header_ready;
  logic verdict_valid;
  logic [63:0] verdict_data;
  logic verdict_ready = 1'b0;
  logic [575:0] meter_in = '0;
  logic [575:0] meter_out;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_write_data = '0;
  // The register master's tasks set these; the process below puts them on the pins.
  logic reg_req_next = 1'b0;
  logic reg_write_next = 1'b0;
  logic [7:0] reg_addr_next = '0;
  logic [31:0] reg_write_data_next = '0;
  logic reg_ack;
  logic [31:0] reg_read_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  // The register master's tasks run in a class. Verilator 5.046 runs a nonblocking assignment
  // made there as a forked process and does not evaluate again the continuous logic that reads
  // the variable, so some paths of the design saw such a pin one reg_clk edge late, which paths
  // depending on the form of the design. A static process therefore drives the register port's
  // pins at the falling edge of reg_clk, half a cycle before the edge that samples them.
  always @(negedge reg_clk) begin
    reg_req <= reg_req_next;
    reg_write <= reg_write_next;
    reg_addr <= reg_addr_next;
    reg_write_data <= reg_write_data_next;
  end

  // The reset pins are driven the same way, from static processes, but as soon as a task changes
  // them, because each reset is placed at its own time between the clock edges.
  logic rst_n_next = 1'b0;
  logic reg_rst_n_next = 1'b0;

  always @(rst_n_next) begin
    rst_n <= rst_n_next;
  end

  always @(reg_rst_n_next) begin
    reg_rst_n <= reg_rst_n_next;
  end

  // Clocks
  real clk_period = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.25;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // reg_clk runs at its own phase, so that no edge of it meets an edge of clk
  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Bench state
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  int error_limit = 1;
  bench_random random;
  bench_random port_random;
  tilcara_model model;
  int engines = 0;

  longint cycle = 0;
  longint last_progress_cycle = 0;

  // Error reporting
  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void bench_error(input string message);
    error_count++;
    $display("[%0t] ERROR cycle %0d: %s", $time, cycle, message);
    if (error_count >= error_limit) begin
      finish_run();
    end
  endfunction

  function automatic string verdict_text(input logic [63:0] verdict);
    return $sformatf("%016h (handle %04h action %0d reason %0d v2 %0d token %0d slot %0d pn %0d time %0d)",
                     verdict, verdict[63:48], verdict[47:46], verdict[45:42], verdict[41], verdict[40],
                     verdict[39:36], verdict[35:34], verdict[31:0]);
  endfunction

  function automatic logic [3:0] reason_of(input logic [63:0] verdict);
    return verdict[45:42];
  endfunction

  // Header stream
  beat_item beat_queue [$];
  beat_item current_beat;
  bit presenting = 1'b0;
  int header_gap_percent = 0;
  int verdict_ready_percent = 100;
  bit verdict_hold = 1'b0;
  bit header_waiting = 1'b0;
  logic [511:0] waiting_data = '0;
  logic waiting_last = 1'b0;
  logic [159:0] waiting_sideband = '0;
  longint beats_accepted = 0;

  // Framing as the block follows it
  typedef enum int {EXPECT_FIRST, EXPECT_SECOND, DISCARDING} framing_state_t;
  framing_state_t framing_state = EXPECT_FIRST;
  beat_item first_beat;

  // Scoreboard
  packet_record outstanding [int];
  logic [63:0] verdict_log [int];
  longint verdict_cycle_log [int];
  int reason_count [16];
  int next_handle = 1;
  longint lost_packets = 0;
  longint verdicts_taken = 0;
  longint checked_verdict_cycles [$];
  bit measure_throughput = 1'b0;
  bit verdict_stalled = 1'b0;
  logic [63:0] stalled_verdict = '0;

  // Resets
  int core_low_edges = 0;
  bit core_acted = 1'b0;
  bit release_watch = 1'b0;
  longint release_edges = 0;
  longint core_resets = 0;
  realtime core_release_time = 0;
  longint core_release_cycle = 0;

  // Epoch advance that runs during traffic
  bit advance_active = 1'b0;
  bit advance_retired = 1'b0;
  bit advance_finished = 1'b0;
  longint advance_request_cycle = 0;
  longint advance_ack_cycle = 0;
  longint advance_idle_cycle = 0;

  // Meter pass-through
  logic [575:0] meter_history [2];
  int meter_edges = 0;

  // Keys as software and the egress hold them
  logic [127:0] slot_key [16];

  function automatic int new_handle();
    int handle;
    handle = next_handle;
    while (outstanding.exists(handle)) begin
      handle = (handle + 1) % 65536;
    end
    next_handle = (handle + 1) % 65536;
    return handle;
  endfunction

  // Scoreboard entries are made when the block can first tell what a beat is.
  function automatic void add_record(input packet_record record);
    int handle;
    handle = int'(record.handle());
    if (outstanding.exists(handle)) begin
      bench_error($sformatf("bench: handle %04h reused while in flight", handle));
    end
    record.accept_cycle = cycle;
    outstanding[handle] = record;
  endfunction

  function automatic void add_framing(input logic [159:0] sideband, input string label);
    packet_record record;
    record = new();
    record.sideband = sideband;
    record.framing = 1'b1;
    record.intent = REASON_FRAMING;
    record.retire_invariant = 1'b1;
    record.switch_invariant = 1'b1;
    record.label = label;
    add_record(record);
  endfunction

  function automatic void accept_beat(input beat_item beat);
    beats_accepted++;
    last_progress_cycle = cycle;
    case (framing_state)
      EXPECT_FIRST: begin
        if (beat.last) begin
          add_framing(beat.sideband, "lone last beat");
        end else begin
          first_beat = beat;
          framing_state = EXPECT_SECOND;
        end
      end
      EXPECT_SECOND: begin
        assert (beat.sideband == first_beat.sideband)
        else bench_error("bench: ingress changed the sideband within a packet");
        if (beat.last) begin
          if (beat.record == null) begin
            bench_error("bench: second beat without a packet");
          end else begin
            add_record(beat.record);
          end
          framing_state = EXPECT_FIRST;
        end else begin
          add_framing(first_beat.sideband, "third beat");
          framing_state = DISCARDING;
        end
      end
      default: begin
        assert (beat.sideband == first_beat.sideband)
        else bench_error("bench: ingress changed the sideband within a packet");
        if (beat.last) begin
          framing_state = EXPECT_FIRST;
        end
      end
    endcase
  endfunction

  // The model takes the retire and the switch of an advance at the first verdict that is surely
  // decided after them. A verdict that arrives while a step may or may not have happened must
  // belong to a packet whose outcome is the same either way.
  function automatic void advance_steps(input packet_record record);
    if (!advance_active) begin
      return;
    end
    if (!advance_retired && advance_ack_cycle != 0 && cycle >= advance_ack_cycle + DECISION_SLACK) begin
      model.advance_retire();
      advance_retired = 1'b1;
    end
    if (advance_retired && !advance_finished && advance_idle_cycle != 0
        && cycle >= advance_idle_cycle + DECISION_SLACK) begin
      model.advance_finish();
      advance_finished = 1'b1;
      advance_active = 1'b0;
    end
    if (record != null) begin
      if (advance_active && !advance_retired && cycle >= advance_request_cycle && !record.retire_invariant) begin
        bench_error($sformatf("bench: verdict of %s (handle %04h) may be decided on either side of the retire step",
                              record.label, record.handle()));
      end
      if (advance_active && !advance_finished && cycle >= advance_request_cycle + CLEAR_CYCLES
          && !record.switch_invariant) begin
        bench_error($sformatf("bench: verdict of %s (handle %04h) may be decided on either side of the epoch switch",
                              record.label, record.handle()));
      end
    end
  endfunction

  // A token check that overlaps an install of its slot uses the old key or the new one. Each such
  // token is minted under one of them, so a tag failure tells which key was used.
  longint install_request_cycle = 0;
  packet_record key_choices [$];

  function automatic logic [63:0] judge_key_choice(input packet_record record, input logic [63:0] verdict);
    logic [127:0] installed;
    logic [63:0] expected;
    record.used_new = reason_of(verdict) == REASON_TAG ? !record.minted_new : record.minted_new;
    if (record.used_new && (install_request_cycle == 0 || cycle < install_request_cycle)) begin
      bench_error($sformatf("%s (handle %04h) was checked under the new key before the install was requested",
                            record.label, record.handle()));
    end
    installed = model.slot_key[record.choice_slot];
    model.slot_key[record.choice_slot] = record.used_new ? record.new_key : record.old_key;
    expected = model.judge(record.bytes, record.sideband);
    model.slot_key[record.choice_slot] = installed;
    key_choices.push_back(record);
    return expected;
  endfunction

  // A token whose check ran long before its decision is judged with the key, time and lifetime of
  // its check, and with the decision stage as it is now.
  function automatic logic [63:0] judge_check_kept(input packet_record record);
    logic [127:0] key;
    logic [15:0] key_epoch;
    logic [31:0] time_now;
    logic [31:0] lifetime;
    logic [63:0] expected;
    key = model.slot_key[record.check_slot];
    key_epoch = model.key_epoch[record.check_slot];
    time_now = model.time_now;
    lifetime = model.lifetime;
    model.slot_key[record.check_slot] = record.check_key;
    model.key_epoch[record.check_slot] = record.check_key_epoch;
    model.time_now = record.check_time;
    model.lifetime = record.check_lifetime;
    expected = model.judge(record.bytes, record.sideband);
    model.slot_key[record.check_slot] = key;
    model.key_epoch[record.check_slot] = key_epoch;
    model.time_now = time_now;
    model.lifetime = lifetime;
    return expected;
  endfunction

  // Epoch and TIME as software set them, each in order. A value may be in effect from the request
  // of the write that set it, and surely is once that write has ended (for an advance, once STATUS
  // bit 2 has read 0). A value is noted before its write is raised, because a verdict can come
  // while the write is open.
  typedef struct {
    logic [31:0] value;
    longint request_cycle;
    longint done_cycle;
  } software_value_t;
  software_value_t epoch_values [$];
  software_value_t time_values [$];
  int epoch_floor = 0;
  int time_floor = 0;

  function automatic void note_value(ref software_value_t values [$], input logic [31:0] value);
    software_value_t entry;
    entry.value = value;
    entry.request_cycle = cycle;
    entry.done_cycle = longint'(64'h7fff_ffff_ffff_ffff);
    values.push_back(entry);
  endfunction

  function automatic void value_done(ref software_value_t values [$]);
    values[values.size() - 1].done_cycle = cycle;
  endfunction

  // The first value, under the mask, that may have been in effect at the decision: no older than
  // the one surely in effect when the packet was accepted, nor than the last stamped Retry's, and
  // requested before the verdict. It gives -1 if there is none.
  function automatic int stamp_index(ref software_value_t values [$], input int floor, input logic [31:0] stamp,
                                     input logic [31:0] mask, input longint accept_cycle);
    int lowest;
    lowest = floor;
    foreach (values[index]) begin
      if (values[index].done_cycle <= accept_cycle && index > lowest) begin
        lowest = index;
      end
    end
    for (int index = lowest; index < values.size(); index++) begin
      if (values[index].request_cycle > cycle) begin
        break;
      end
      if ((values[index].value & mask) == stamp) begin
        return index;
      end
    end
    return -1;
  endfunction

  // A Retry decided while software moves the epoch and TIME on is judged with the pair that its
  // stamp names.
  function automatic logic [63:0] judge_stamped(input packet_record record, input logic [63:0] verdict);
    int epoch_index;
    int time_index;
    logic [15:0] epoch;
    logic [31:0] time_now;
    logic [63:0] expected;
    epoch_index = stamp_index(epoch_values, epoch_floor, 32'(verdict[39:36]), 32'hf, record.accept_cycle);
    time_index = stamp_index(time_values, time_floor, verdict[31:0], 32'hffff_ffff, record.accept_cycle);
    if (epoch_index < 0 || time_index < 0) begin
      bench_error($sformatf("%s (handle %04h): slot %0d and time %0d name no epoch and TIME in effect between its acceptance and its verdict",
                            record.label, record.handle(), verdict[39:36], verdict[31:0]));
      return model.judge(record.bytes, record.sideband);
    end
    epoch_floor = epoch_index;
    time_floor = time_index;
    epoch = model.epoch;
    time_now = model.time_now;
    model.epoch = 16'(epoch_values[epoch_index].value);
    model.time_now = time_values[time_index].value;
    expected = model.judge(record.bytes, record.sideband);
    model.epoch = epoch;
    model.time_now = time_now;
    return expected;
  endfunction

  function automatic void take_verdict(input logic [63:0] verdict);
    int handle;
    packet_record record;
    logic [63:0] expected;
    logic [3:0] intended;

    verdicts_taken++;
    last_progress_cycle = cycle;
    handle = int'(verdict[63:48]);
    if ($isunknown(verdict)) begin
      bench_error($sformatf("verdict word has unknown bits: %h", verdict));
      return;
    end
    if (!outstanding.exists(handle)) begin
      bench_error($sformatf("unexpected verdict %s", verdict_text(verdict)));
      model.count_verdict(verdict);
      return;
    end
    record = outstanding[handle];
    advance_steps(record);
    if (record.framing) begin
      expected = model.framing_verdict(16'(handle));
    end else if (record.key_choice) begin
      expected = judge_key_choice(record, verdict);
    end else if (record.check_kept) begin
      expected = judge_check_kept(record);
    end else if (record.stamp_choice) begin
      expected = judge_stamped(record, verdict);
    end else begin
      expected = model.judge(record.bytes, record.sideband);
    end
    model.count_verdict(verdict);
    outstanding.delete(handle);
    verdict_log[handle] = verdict;
    verdict_cycle_log[handle] = cycle;
    reason_count[reason_of(verdict)]++;

    if (verdict !== expected) begin
      bench_error($sformatf("verdict of %s: expected %s, seen %s", record.label, verdict_text(expected),
                            verdict_text(verdict)));
    end

    // what the test meant to provoke, worked out from the specification
    intended = record.intent;
    if (record.group != null) begin
      intended = record.group.next_reason(record.checked);
    end
    if (intended != NO_INTENT && reason_of(expected) != intended) begin
      bench_error($sformatf("model and test disagree on %s%s: the test expects reason %0d, the model gives %s",
                            record.label, record.group == null ? "" : {" of ", record.group.name}, intended,
                            verdict_text(expected)));
    end

    if (measure_throughput && record.checked) begin
      checked_verdict_cycles.push_back(cycle);
    end
  endfunction

  // The effects of a core reset, taken three cycles after rst_n is first sampled low
  function automatic void reset_effect();
    if (core_acted) begin
      lost_packets += longint'(outstanding.size());
      core_resets++;
    end
    outstanding.delete();
    framing_state = EXPECT_FIRST;
    model.core_reset();
    advance_active = 1'b0;
    core_acted = 1'b1;
  endfunction

  // Port process on clk
  always @(posedge clk) begin : port_process
    cycle = cycle + 1;
    if (rst_n === 1'b0) begin
      core_low_edges++;
    end else begin
      if (core_low_edges > 0) begin
        release_watch = 1'b1;
        release_edges = 0;
      end
      core_low_edges = 0;
    end

    if (core_acted) begin
      // outputs in reset
      if ($isunknown(header_ready) || $isunknown(verdict_valid)) begin
        bench_error($sformatf("unknown control output: header_ready %b verdict_valid %b", header_ready,
                              verdict_valid));
      end
      if (core_low_edges >= 4) begin
        assert (header_ready === 1'b0)
        else bench_error("header_ready high while rst_n has been low for three cycles");
        assert (verdict_valid === 1'b0)
        else bench_error("verdict_valid high while rst_n has been low for three cycles");
      end
      if (release_watch) begin
        release_edges++;
        if (header_ready === 1'b1) begin
          if (release_edges < CLEAR_CYCLES) begin
            bench_error($sformatf("header_ready rose %0d cycles after rst_n rose, before the memory clear",
                                  release_edges));
          end
          release_watch = 1'b0;
        end
      end

      // header stream, ingress side
      if (header_waiting) begin
        assert (header_valid && header_data == waiting_data && header_last == waiting_last
                && header_sideband == waiting_sideband)
        else bench_error("bench: ingress changed or dropped a beat that was waiting");
      end
      if (header_valid && header_ready === 1'b1) begin
        accept_beat(current_beat);
        presenting = 1'b0;
      end
      header_waiting = header_valid && header_ready !== 1'b1;
      waiting_data = header_data;
      waiting_last = header_last;
      waiting_sideband = header_sideband;

      // verdict port
      if (verdict_stalled && core_low_edges == 0) begin
        assert (verdict_valid === 1'b1 && verdict_data === stalled_verdict)
        else bench_error($sformatf("verdict withdrawn or changed before it was taken: %s", verdict_text(stalled_verdict)));
      end
      if (verdict_valid === 1'b1 && verdict_ready) begin
        take_verdict(verdict_data);
      end
      verdict_stalled = verdict_valid === 1'b1 && !verdict_ready;
      stalled_verdict = verdict_data;

      // meter pass-through, two cycles
      if (meter_edges >= 3) begin
        assert (meter_out === meter_history[1])
        else bench_error("meter_out is not meter_in of two cycles before");
      end
    end
    meter_history[1] = meter_history[0];
    meter_history[0] = meter_in;
    meter_edges++;

    if (core_low_edges == 3) begin
      reset_effect();
    end

    // next beat
    if (!presenting) begin
      header_valid <= 1'b0;
      if (beat_queue.size() > 0 && core_acted) begin
        if (beat_queue[0].gap > 0) begin
          beat_queue[0].gap--;
        end else if (header_gap_percent == 0 || !port_random.chance(header_gap_percent)) begin
          current_beat = beat_queue.pop_front();
          presenting = 1'b1;
          header_valid <= 1'b1;
          header_data <= current_beat.data;
          header_last <= current_beat.last;
          header_sideband <= current_beat.sideband;
        end
      end
    end

    verdict_ready <= !verdict_hold && (verdict_ready_percent >= 100 || port_random.chance(verdict_ready_percent));

    if (port_random.chance(50)) begin
      meter_in <= {port_random.next(), port_random.next(), port_random.next(), port_random.next(), port_random.next(),
                   port_random.next(), port_random.next(), port_random.next(), port_random.next()};
    end
  end

  // Register port monitor on reg_clk
  int reg_low_edges = 0;
  int core_low_reg_edges = 0;
  int reg_high_edges = 0;
  int core_high_reg_edges = 0;
  int reg_low_run = 0;
  int core_low_reg_run = 0;
  bit reg_acted = 1'b0;
  int reg_reset_recent = 0;
  bit ack_before = 1'b0;
  bit request_before = 1'b0;
  logic [31:0] read_data_before = '0;

  // A request that is open while a reset holds the register port is acknowledged without being
  // performed, and a read then returns 0. The port's reset starts two to three reg_clk cycles
  // after a reset pin is sampled low and ends as long after it is sampled high, so the bench
  // marks each request as surely or possibly open in that reset from the edges where it waits.
  bit transfer_surely_cut = 1'b0;
  bit transfer_maybe_cut = 1'b0;

  function automatic bit port_surely_in_reset(input int low_edges, input int high_edges, input int low_run);
    return low_edges >= 4 || (high_edges >= 1 && high_edges <= 2 && low_run >= 4);
  endfunction

  function automatic bit port_maybe_in_reset(input int low_edges, input int high_edges, input int low_run);
    return low_edges >= 3 || (high_edges >= 1 && high_edges <= 3 && low_run >= 3);
  endfunction

  always @(posedge reg_clk) begin : register_monitor
    if (reg_rst_n === 1'b0) begin
      reg_low_edges++;
      reg_low_run = reg_low_edges;
      reg_high_edges = 0;
    end else begin
      reg_low_edges = 0;
      reg_high_edges = reg_high_edges < 1000 ? reg_high_edges + 1 : reg_high_edges;
    end
    if (rst_n === 1'b0) begin
      core_low_reg_edges++;
      core_low_reg_run = core_low_reg_edges;
      core_high_reg_edges = 0;
    end else begin
      core_low_reg_edges = 0;
      core_high_reg_edges = core_high_reg_edges < 1000 ? core_high_reg_edges + 1 : core_high_reg_edges;
    end
    if (reg_low_edges > 0 || core_low_reg_edges > 0) begin
      reg_reset_recent = 8;
    end else if (reg_reset_recent > 0) begin
      reg_reset_recent--;
    end

    if (reg_acted) begin
      if ($isunknown(reg_ack)) begin
        bench_error("reg_ack is unknown");
      end
      if (reg_low_edges >= 4 || core_low_reg_edges >= 4) begin
        assert (reg_ack === 1'b0)
        else bench_error("reg_ack high while a reset has been low for three reg_clk cycles");
      end
      if (reg_ack === 1'b1 && !ack_before) begin
        assert (request_before)
        else bench_error("reg_ack rose without reg_req");
        if (transfer_surely_cut && reg_read_data !== 32'h0) begin
          bench_error($sformatf("reg_ack of a request open during a reset carries read data %08h", reg_read_data));
        end
      end
      if (reg_ack === 1'b0 && ack_before && request_before && reg_reset_recent == 0) begin
        bench_error("reg_ack fell while reg_req was still high");
      end
      if (reg_ack === 1'b1 && ack_before) begin
        assert (reg_read_data === read_data_before)
        else bench_error("reg_read_data changed while reg_ack was high");
      end
      if (reg_ack === 1'b1 && $isunknown(reg_read_data)) begin
        bench_error("reg_read_data unknown while reg_ack is high");
      end
    end
    if (reg_low_edges >= 3 && core_acted) begin
      reg_acted = 1'b1;
    end

    // the request as it waits for reg_ack
    if (reg_req === 1'b1 && !request_before) begin
      transfer_surely_cut = 1'b0;
      transfer_maybe_cut = 1'b0;
    end
    if (reg_req === 1'b1 && reg_ack !== 1'b1) begin
      if (port_surely_in_reset(reg_low_edges, reg_high_edges, reg_low_run)
          || port_surely_in_reset(core_low_reg_edges, core_high_reg_edges, core_low_reg_run)) begin
        transfer_surely_cut = 1'b1;
      end
      if (port_maybe_in_reset(reg_low_edges, reg_high_edges, reg_low_run)
          || port_maybe_in_reset(core_low_reg_edges, core_high_reg_edges, core_low_reg_run)) begin
        transfer_maybe_cut = 1'b1;
      end
    end

    ack_before = reg_ack === 1'b1;
    request_before = reg_req;
    read_data_before = reg_read_data;
  end

  // Read data allowed for the last transfer: 0 when it was surely open in the register
  // port's reset, the register's value when it surely was not, else either.
  function automatic bit read_allowed(input logic [31:0] data, input logic [31:0] value);
    if (transfer_surely_cut) begin
      return data === 32'h0;
    end
    if (!transfer_maybe_cut) begin
      return data === value;
    end
    return data === 32'h0 || data === value;
  endfunction

  // the last release of either reset pin
  realtime port_release_time = 0;

  always @(posedge rst_n or posedge reg_rst_n) begin
    port_release_time = $realtime;
  end

  // A request raised at this reg_clk edge is first sampled at the next one. That edge is then at
  // least three edges after the first that saw both pins high, so it comes after the register
  // port's reset.
  function automatic bit port_settled();
    return rst_n === 1'b1 && reg_rst_n === 1'b1 && $realtime >= port_release_time + 3.0 * REG_PERIOD_NS;
  endfunction

  // Bench state that the sequences share
  longint transfer_request_cycle = 0;
  longint transfer_ack_cycle = 0;
  longint key_install_request_cycle = 0;
  realtime transfer_ack_time = 0;
  bit bucket_taken [2048];

  // The sequences are methods of a class, so that a simulator keeps each as one routine instead of
  // inlining every call.
  class bench_sequences;

    // Register port master. It holds a request through any reset until it sees reg_ack, and
    // unless told otherwise starts one only once the register port is surely out of reset.
    task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit done, input bit wait_settled = 1'b1);
      int waited;
      done = 1'b0;
      read_data = '0;
      @(posedge reg_clk);
      while (wait_settled && !port_settled()) begin
        @(posedge reg_clk);
      end
      reg_req_next <= 1'b1;
      reg_write_next <= write;
      reg_addr_next <= address;
      reg_write_data_next <= data;
      transfer_request_cycle = cycle;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (reg_ack === 1'b1) begin
          read_data = reg_read_data;
          done = 1'b1;
          transfer_ack_cycle = cycle;
          transfer_ack_time = $realtime;
          break;
        end
        waited++;
        if (waited > 400) begin
          bench_error($sformatf("no reg_ack for the access to %02h", address));
          break;
        end
      end
      reg_req_next <= 1'b0;
      if (done) begin
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (reg_ack !== 1'b1) begin
            break;
          end
          waited++;
          if (waited > 400) begin
            bench_error($sformatf("reg_ack stays high after the access to %02h", address));
            break;
          end
        end
      end
    endtask

    task automatic reg_write_plain(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      bit done;
      reg_transfer(1'b1, address, data, ignored, done);
      if (!done) begin
        bench_error($sformatf("write to %02h was not acknowledged", address));
      end
    endtask

    // A write that the model takes as performed once it is acknowledged
    task automatic reg_set(input logic [7:0] address, input logic [31:0] data);
      reg_write_plain(address, data);
      model.write_register(address, data);
    endtask

    task automatic reg_get(input logic [7:0] address, output logic [31:0] value);
      bit done;
      reg_transfer(1'b0, address, 32'h0, value, done);
      if (!done) begin
        bench_error($sformatf("read of %02h was not acknowledged", address));
      end
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask = 32'hffff_ffff);
      logic [31:0] value;
      logic [31:0] expected;
      reg_get(address, value);
      expected = model.read_register(address);
      if ((value & mask) !== (expected & mask)) begin
        bench_error($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
      end
    endtask

    // Every register against the model, while no packet is in flight
    task automatic check_registers(input string where);
      logic [7:0] addresses [$];
      addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d,
                    8'h0e, 8'h0f, 8'h10, 8'h11, 8'h12, 8'h13, 8'h1f, 8'h80, 8'hff};
      foreach (addresses[index]) begin
        reg_expect(addresses[index]);
      end
      $display("[%0t] registers match the model: %s", $time, where);
    endtask

    task automatic wait_status_clear(input int status_bit, input string what);
      logic [31:0] status;
      for (int poll = 0; poll < 200; poll++) begin
        reg_get(REG_STATUS, status);
        if (!status[status_bit]) begin
          return;
        end
      end
      bench_error($sformatf("STATUS bit %0d (%s) stays set", status_bit, what));
    endtask

    task automatic install_key(input logic [3:0] slot, input logic [127:0] key);
      for (int word = 0; word < 4; word++) begin
        reg_set(8'(REG_KEY_DATA0 + word), key[127 - 32 * word -: 32]);
      end
      reg_set(REG_KEY_INSTALL, {28'h0, slot});
      key_install_request_cycle = transfer_request_cycle;
      slot_key[slot] = key;
      wait_status_clear(3, "key install");
    endtask

    task automatic configure(input logic [15:0] slots, input logic [31:0] time_now, input logic [31:0] lifetime,
                             input int retry_credit, input int repeat_credit);
      reg_set(REG_TIME, time_now);
      reg_set(REG_LIFETIME, lifetime);
      reg_set(REG_RETRY_CREDIT, 32'(retry_credit));
      reg_set(REG_REPEAT_CREDIT, 32'(repeat_credit));
      for (int slot = 0; slot < 16; slot++) begin
        if (slots[slot]) begin
          install_key(4'(slot), random.next128());
        end
      end
      reg_set(REG_STATUS, 32'h1);
    endtask

    // The clear after a core reset
    task automatic wait_ready(input string where);
      longint start;
      start = cycle;
      while (header_ready !== 1'b1 || rst_n !== 1'b1) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          bench_error($sformatf("header_ready does not rise (%s)", where));
          return;
        end
      end
    endtask

    // Traffic
    function automatic packet_record make_record(input byte unsigned bytes [128], input logic [127:0] address,
                                                 input logic [15:0] port, input bit checked, input string label,
                                                 input logic [3:0] intent = NO_INTENT, input intent_group group = null);
      packet_record record;
      record = new();
      record.bytes = bytes;
      record.sideband = {16'(new_handle()), port, address};
      record.checked = checked;
      record.intent = intent;
      record.group = group;
      record.label = label;
      return record;
    endfunction

    function automatic void push_beat(input packet_record record, input int index, input int gap = 0);
      beat_item beat;
      logic [511:0] data;
      for (int position = 0; position < 64; position++) begin
        data[8 * position +: 8] = record.bytes[64 * index + position];
      end
      beat = new(data, index == 1, record.sideband, record);
      beat.gap = gap;
      beat_queue.push_back(beat);
    endfunction

    function automatic packet_record queue_bytes(input byte unsigned bytes [128], input logic [127:0] address,
                                                 input logic [15:0] port, input bit checked, input string label,
                                                 input logic [3:0] intent = NO_INTENT, input intent_group group = null);
      packet_record record;
      record = make_record(bytes, address, port, checked, label, intent, group);
      push_beat(record, 0);
      push_beat(record, 1);
      return record;
    endfunction

    function automatic packet_record queue_packet(input initial_packet packet, input logic [127:0] address,
                                                  input logic [15:0] port, input string label, input logic [3:0] intent = NO_INTENT,
                                                  input intent_group group = null);
      packet.build(random);
      return queue_bytes(packet.bytes, address, port, packet.sample_inside, label, intent, group);
    endfunction

    function automatic packet_record queue_copy(input packet_record original, input string label,
                                                input logic [3:0] intent = NO_INTENT, input intent_group group = null);
      return queue_bytes(original.bytes, original.sideband[127:0], original.sideband[143:128], original.checked, label,
                         intent, group);
    endfunction

    // Beats of any framing, all with the sideband of the first
    function automatic logic [15:0] queue_beats(input bit lasts [], input string label);
      logic [159:0] sideband;
      logic [127:0] address;
      logic [511:0] data;
      beat_item beat;
      address = random.next128();
      sideband = {16'(new_handle()), 16'(random.below(65536)), address};
      foreach (lasts[index]) begin
        data = {random.next128(), random.next128(), random.next128(), random.next128()};
        beat = new(data, lasts[index], sideband, null);
        beat_queue.push_back(beat);
      end
      return sideband[159:144];
    endfunction

    function automatic bit idle();
      return beat_queue.size() == 0 && !presenting && outstanding.size() == 0 && framing_state == EXPECT_FIRST;
    endfunction

    task automatic wait_idle(input string where = "");
      last_progress_cycle = cycle;
      while (!idle()) begin
        @(posedge clk);
        if (cycle - last_progress_cycle > 8000 && rst_n === 1'b1) begin
          bench_error($sformatf("no progress %s: %0d beats queued, %0d packets without verdict", where,
                                beat_queue.size(), outstanding.size()));
          foreach (outstanding[handle]) begin
            $display("  waiting: handle %04h %s, accepted at cycle %0d", handle, outstanding[handle].label,
                     outstanding[handle].accept_cycle);
          end
          outstanding.delete();
          beat_queue.delete();
          return;
        end
      end
      repeat (4) @(posedge clk);
    endtask

    task automatic wait_beats_sent();
      while (beat_queue.size() != 0 || presenting) begin
        @(posedge clk);
      end
    endtask

    task automatic wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    function automatic void clear_counts();
      foreach (reason_count[index]) begin
        reason_count[index] = 0;
      end
      verdict_log.delete();
      verdict_cycle_log.delete();
    endfunction

    function automatic string count_text();
      string text;
      text = "";
      foreach (reason_count[index]) begin
        if (reason_count[index] != 0) begin
          text = {text, $sformatf(" %0d:%0d", index, reason_count[index])};
        end
      end
      return text;
    endfunction

    function automatic void expect_reason_of(input packet_record record, input logic [3:0] reason,
                                            input string what);
      int handle;
      handle = int'(record.handle());
      if (!verdict_log.exists(handle)) begin
        bench_error($sformatf("%s: no verdict for handle %04h", what, handle));
      end else if (reason_of(verdict_log[handle]) != reason) begin
        bench_error($sformatf("%s: expected reason %0d, seen %s", what, reason, verdict_text(verdict_log[handle])));
      end
    endfunction

    // Clients
    function automatic int dcid_length_mix();
      int pick;
      pick = random.below(100);
      return pick < 55 ? 8 : pick < 70 ? 16 : pick < 85 ? 20 : random.between(9, 19);
    endfunction

    function automatic quic_client new_client(input bit ipv6, input bit v2);
      quic_client client;
      logic [127:0] address;
      int dcid_length;
      address = random_address(random, ipv6);
      dcid_length = dcid_length_mix();
      client = new(random, address, v2, dcid_length);
      return client;
    endfunction

    // A client whose prefix no other client of the test shares
    function automatic quic_client fresh_client(input bit ipv6, input bit v2);
      quic_client client;
      logic [127:0] address;
      int dcid_length;
      logic [10:0] bucket;
      do begin
        bucket = 11'(random.below(2048));
      end while (bucket_taken[bucket]);
      bucket_taken[bucket] = 1'b1;
      address = address_in_bucket(random, ipv6, bucket);
      dcid_length = dcid_length_mix();
      client = new(random, address, v2, dcid_length);
      if (bucket_index(client.address) != bucket) begin
        bench_error($sformatf("model and bench disagree on the bucket of %h", client.address));
      end
      return client;
    endfunction

    // Tokenless Initial, then the token of our Retry as the egress makes it from the verdict
    task automatic retry_client(input quic_client client, input string label, input intent_group group = null);
      packet_record record;
      logic [63:0] verdict;
      record = queue_packet(client.initial_without_token(random), client.address, client.port, label,
                            group == null ? REASON_RETRY : NO_INTENT, group);
      wait_idle(label);
      if (!verdict_log.exists(int'(record.handle()))) begin
        bench_error($sformatf("%s: no Retry verdict", label));
        return;
      end
      verdict = verdict_log[int'(record.handle())];
      if (verdict[47:46] != ACTION_RETRY) begin
        bench_error($sformatf("%s: expected a Retry, seen %s", label, verdict_text(verdict)));
        return;
      end
      client.take_retry(slot_key[verdict[39:36]], verdict[39:36], verdict[31:0]);
    endtask

    // A token for a client without a Retry round trip
    function automatic void give_token(input quic_client client, input logic [3:0] slot, input logic [31:0] issue_time);
      client.take_retry(slot_key[slot], slot, issue_time);
    endfunction

    function automatic packet_record queue_token_packet(input quic_client client, input string label,
                                                        input logic [3:0] intent = NO_INTENT, input intent_group group = null);
      return queue_packet(client.initial_with_token(random), client.address, client.port, label, intent, group);
    endfunction

    function automatic packet_record queue_tokenless(input quic_client client, input string label,
                                                     input logic [3:0] intent = NO_INTENT, input intent_group group = null);
      return queue_packet(client.initial_without_token(random), client.address, client.port, label, intent, group);
    endfunction

    // A packet with a token of any content
    function automatic packet_record queue_with_token(input quic_client client, input byte unsigned token [],
                                                      input bit use_retry_dcid, input string label,
                                                      input logic [3:0] intent = NO_INTENT, input intent_group group = null);
      initial_packet packet;
      packet = client.initial_without_token(random);
      if (use_retry_dcid) begin
        packet.dcid = client.retry_dcid;
      end
      packet.token = token;
      return queue_packet(packet, client.address, client.port, label, intent, group);
    endfunction

    function automatic byte_array token_bytes(input byte unsigned token [24]);
      byte_array result;
      result = new[24];
      foreach (token[index]) begin
        result[index] = token[index];
      end
      return result;
    endfunction

    // Resets, started away from the clock edges
    task automatic core_reset_pulse(input real length_ns);
      rst_n_next = 1'b0;
      #(length_ns);
      rst_n_next = 1'b1;
      core_release_time = $realtime;
      core_release_cycle = cycle;
    endtask

    task automatic reg_reset_pulse(input real length_ns);
      reg_rst_n_next = 1'b0;
      #(length_ns);
      reg_rst_n_next = 1'b1;
    endtask

    task automatic both_reset_pulse(input real length_ns);
      rst_n_next = 1'b0;
      reg_rst_n_next = 1'b0;
      #(length_ns);
      rst_n_next = 1'b1;
      reg_rst_n_next = 1'b1;
      core_release_time = $realtime;
      core_release_cycle = cycle;
    endtask

    task automatic between_edges();
      @(posedge clk);
      #(clk_period * 0.37);
    endtask

    // After a core reset: STATUS during and after the clear, and every reset value
    task automatic after_core_reset(input string where);
      logic [31:0] status;
      reg_get(REG_STATUS, status);
      if (status[0] !== 1'b1) begin
        bench_error($sformatf("STATUS %08h after a core reset: bit 0 not set (%s)", status, where));
      end
      wait_ready(where);
      wait_status_clear(1, "memory clear");
      check_registers(where);
    endtask

    `include "tilcara_tb_tests.svh"

    task automatic run();
      int watchdog_us;

      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("error_limit=%d", error_limit));
      random = new(64'(seed) * 64'h1000_0000_01b3 + 64'(test_name.len()));
      port_random = new(64'(seed) + 64'h5eed);
      model = new();
      foreach (slot_key[slot]) begin
        slot_key[slot] = '0;
      end
      foreach (bucket_taken[bucket]) begin
        bucket_taken[bucket] = 1'b0;
      end
      foreach (meter_history[index]) begin
        meter_history[index] = '0;
      end
      clear_counts();
      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

      watchdog_us = 2000;
      void'($value$plusargs("watchdog_us=%d", watchdog_us));
      fork
        begin
          #(watchdog_us * 1000.0);
          bench_error($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
          finish_run();
        end
      join_none

      // both resets from the start, released apart, the register port's first unless asked otherwise
      #(100.0);
      if ($test$plusargs("core_first")) begin
        rst_n_next = 1'b1;
        core_release_time = $realtime;
        #(57.1);
        reg_rst_n_next = 1'b1;
      end else begin
        reg_rst_n_next = 1'b1;
        #(7.3);
        rst_n_next = 1'b1;
        core_release_time = $realtime;
      end
      wait_ready("first reset");
      reg_expect(REG_ID);
      begin
        logic [31:0] id;
        reg_get(REG_ID, id);
        engines = int'(id[3:0]);
      end
      wait_status_clear(1, "memory clear");
      check_registers("after the first reset");

      case (test_name)
        "workload": test_workload();
        "tokens": test_tokens();
        "foreign": test_foreign();
        "malformed": test_malformed();
        "memories": test_memories();
        "advance": begin
          test_advance();
          test_epoch_runs();
        end
        "core_reset": test_core_reset();
        "reg_reset": test_reg_reset();
        "random": test_random(1'b0);
        "stress": test_random(1'b1);
        "backpressure": test_backpressure();
        "keys": test_keys();
        "epoch_stall": test_epoch_stall();
        "epoch_lifetime": test_epoch_lifetime();
        "epoch_backlog": test_epoch_backlog();
        default: bench_error($sformatf("unknown test %s", test_name));
      endcase

      wait_idle("at the end");
      $display("test %s: %0d verdicts, %0d packets lost in %0d core resets, %0d cycles", test_name, verdicts_taken,
               lost_packets, core_resets, cycle);
      finish_run();
    endtask

  endclass

  // Run
  bench_sequences sequences;

  initial begin
    sequences = new();
    sequences.run();
  end

endmodule
