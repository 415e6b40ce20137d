// Unit testbench of the register port, with the top's four reset synchronizers
`timescale 1ns / 1ps

module register_port_tb;

  import tilcara_pkg::*;

  localparam real CORE_PERIOD = 1.25;
  localparam real REG_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;

  localparam int KIND_CORE = 0;
  localparam int KIND_REG = 1;
  localparam int KIND_BOTH = 2;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic core_reset;
  logic core_reset_reg;
  logic reg_reset;
  logic reg_reset_core;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_write_data = 32'd0;
  logic reg_ack;
  logic [31:0] reg_read_data;

  logic [31:0] time_now;
  logic [31:0] lifetime;
  logic [15:0] retry_credit;
  logic [15:0] repeat_credit;
  logic advance_start;
  logic install_start;
  logic [3:0] install_slot;
  logic [127:0] install_key;
  logic [15:0] epoch = 16'h0000;
  logic previous_live = 1'b0;
  logic advance_busy = 1'b0;
  logic init_busy = 1'b1;
  logic install_busy = 1'b0;
  logic [15:0] key_valid = 16'h0000;
  logic [31:0] insertions = 32'd0;
  logic verdict_fire = 1'b0;
  logic [1:0] verdict_action = 2'd0;

  // clocks, with a phase between them that a plusarg can move
  real phase = 0.37;

  initial begin
    if ($value$plusargs("phase=%f", phase)) begin
      $display("reg_clk phase %0.3f ns", phase);
    end
    // verilator lint_off ZERODLY
    #(phase);
    // verilator lint_on ZERODLY
    forever begin
      #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end
  end

  always #(CORE_PERIOD / 2) clk = ~clk;

  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_synchronizer u_core_reset_reg (
    .clk(reg_clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset(core_reset_reg)
  );

  reset_synchronizer u_reg_reset (
    .clk(reg_clk),
    .reset_n_in(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset)
  );

  reset_synchronizer u_reg_reset_core (
    .clk(clk),
    .reset_n_in(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset_core)
  );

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
    .key_valid(key_valid),
    .insertions(insertions),
    .verdict_fire(verdict_fire),
    .verdict_action(verdict_action)
  );

  int errors = 0;
  int checks = 0;

  // core-side neighbours

  int advance_pulses = 0;
  int install_pulses = 0;
  int installs_since_reset = 0;
  logic [3:0] last_install_slot;
  logic [127:0] last_install_key;
  int install_left = 0;
  int init_left = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      init_busy <= 1'b1;
      init_left = 260;
      install_busy <= 1'b0;
      install_left = 0;
      installs_since_reset = 0;
    end else begin
      if (advance_start) begin
        advance_pulses++;
      end
      if (install_start) begin
        install_pulses++;
        installs_since_reset++;
        last_install_slot = install_slot;
        last_install_key = install_key;
        if (install_busy) begin
          $error("install_start while install_busy");
          errors++;
        end
        install_left = 600;
        install_busy <= 1'b1;
      end else if (install_left > 0) begin
        install_left--;
        if (install_left == 0) begin
          install_busy <= 1'b0;
        end
      end
      if (init_left > 0) begin
        init_left--;
        if (init_left == 0) begin
          init_busy <= 1'b0;
        end
      end
    end
  end

  // verdict stream and its counts
  logic verdict_stream = 1'b0;
  logic [31:0] model_forward = 32'd0;
  logic [31:0] model_retry = 32'd0;
  logic [31:0] model_drop = 32'd0;

  always @(posedge clk) begin
    if (core_reset) begin
      model_forward = 32'd0;
      model_retry = 32'd0;
      model_drop = 32'd0;
    end else if (verdict_fire) begin
      case (verdict_action)
        ACTION_FORWARD: model_forward++;
        ACTION_RETRY: model_retry++;
        ACTION_DROP: model_drop++;
        default: begin
        end
      endcase
    end
  end

  always @(negedge clk) begin
    verdict_fire <= verdict_stream && ($urandom_range(3) != 0);
    verdict_action <= 2'($urandom);
  end

  // resets as the front end sees them

  function automatic logic front_in_reset();
    return reg_reset || core_reset_reg;
  endfunction

  function automatic logic core_side_in_reset();
    return core_reset || reg_reset_core;
  endfunction

  // A request is cancelled when reg_req is high at a reg_clk edge where the front end is in
  // reset. The core must then not perform it after that edge.
  logic request_seen_in_reset = 1'b0;
  int performs = 0;
  int performs_after_cut = 0;

  always @(posedge reg_clk) begin
    if (reg_req && front_in_reset()) begin
      request_seen_in_reset = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (u_regs.perform) begin
      performs++;
      if (request_seen_in_reset) begin
        performs_after_cut++;
      end
    end
  end

  // register master

  // Drives and samples at the falling edge of reg_clk, and sets done low when reg_ack
  // never came. The request is held through any reset until reg_ack is seen.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic done);
    int waited;
    @(negedge reg_clk);
    request_seen_in_reset = 1'b0;
    performs = 0;
    performs_after_cut = 0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_write_data = data;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    done = reg_ack;
    read_data = reg_read_data;
    reg_req = 1'b0;
    while (reg_ack && waited < 400) begin
      if (reg_read_data !== read_data) begin
        $error("read data of %h changed while reg_ack was high", address);
        errors++;
      end
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack) begin
      done = 1'b0;
    end
    if (!done) begin
      $error("access to %h did not complete", address);
      errors++;
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic done;
    access(1'b1, address, data, ignored, done);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    logic done;
    access(1'b0, address, 32'd0, value, done);
    checks++;
    if (value !== expected) begin
      $error("register %h reads %h, expected %h", address, value, expected);
      errors++;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // resets in every cycle of a transfer

  function automatic string kind_name(int kind);
    case (kind)
      KIND_CORE: return "rst_n";
      KIND_REG: return "reg_rst_n";
      default: return "both";
    endcase
  endfunction

  task automatic pin_reset(int kind, logic value);
    if (kind != KIND_REG) begin
      rst_n = value;
    end
    if (kind != KIND_CORE) begin
      reg_rst_n = value;
    end
  endtask

  int level_checks = 0;

  // Both sides' request and acknowledge levels must be low once both sides' resets
  // have been seen by a clock edge.
  task automatic check_levels_cleared(string label);
    wait (front_in_reset() && core_side_in_reset());
    @(posedge reg_clk);
    @(posedge clk);
    #0.01;
    if (front_in_reset() && core_side_in_reset()) begin
      checks++;
      level_checks++;
      if (u_regs.request_level !== 1'b0 || reg_ack !== 1'b0 || u_regs.acknowledge_synced !== 1'b0
          || u_regs.request_synced !== 1'b0 || u_regs.acknowledge_level !== 1'b0
          || u_regs.access_pending !== 1'b0) begin
        $error("%s: levels not cleared in reset", label);
        errors++;
      end
    end
  endtask

  task automatic reset_pulse(int kind, int offset);
    @(negedge reg_clk);
    // verilator lint_off ZERODLY
    #(offset * CORE_PERIOD);
    // verilator lint_on ZERODLY
    pin_reset(kind, 1'b0);
    #(RESET_LENGTH);
    pin_reset(kind, 1'b1);
  endtask

  // Checks that a transfer was performed at most once, never after the front end saw it in
  // reset, and exactly once when it was not cancelled.
  task automatic check_performs(string label);
    checks++;
    if (performs > 1 || performs_after_cut != 0 || (!request_seen_in_reset && performs != 1)) begin
      $error("%s: performed %0d times, %0d after the front end saw the request in reset%s", label, performs,
             performs_after_cut, request_seen_in_reset ? "" : ", not cancelled");
      errors++;
    end
  endtask

  int cases = 0;
  int cancelled_cases = 0;
  int performed_before_reset = 0;

  task automatic reset_in_transfer(int kind, logic write, int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] delivered;
    logic done;
    logic core_cleared;
    string label;

    label = $sformatf("%s at +%0d %s", kind_name(kind), offset, write ? "write" : "read");
    old_value = $urandom;
    new_value = $urandom;
    write_register(REG_TIME, old_value);

    core_cleared = (kind != KIND_REG);
    fork
      access(write, REG_TIME, new_value, delivered, done);
      reset_pulse(kind, offset);
      check_levels_cleared(label);
    join
    wait (!front_in_reset() && !core_side_in_reset());
    check_performs(label);
    if (request_seen_in_reset) begin
      cancelled_cases++;
      if (performs == 1) begin
        performed_before_reset++;
      end
    end

    // A cancelled read delivers zero. A write left behind by a core reset is cleared by it,
    // and after a register port reset alone it stands if the core performed it.
    checks++;
    if (!write) begin
      expected = request_seen_in_reset ? 32'd0 : old_value;
      if (delivered !== expected) begin
        $error("%s: read delivered %h, expected %h", label, delivered, expected);
        errors++;
      end
      expected = core_cleared ? 32'd0 : old_value;
    end else begin
      expected = core_cleared ? 32'd0 : performs == 1 ? new_value : old_value;
    end
    wait_core(300);
    expect_register(REG_TIME, expected);
    cases++;
  endtask

  // A STATUS clear cut by a core reset must not be repeated after it, or software would
  // miss the reset.
  int status_cases = 0;
  int status_cancelled = 0;

  task automatic status_clear_in_reset(int kind, int offset);
    logic [31:0] ignored;
    logic [31:0] status;
    logic done;
    string label;

    label = $sformatf("STATUS clear, %s at +%0d", kind_name(kind), offset);
    wait (!init_busy);
    write_register(REG_STATUS, 32'h0000_0001);
    fork
      access(1'b1, REG_STATUS, 32'h0000_0001, ignored, done);
      reset_pulse(kind, offset);
    join
    wait (!front_in_reset() && !core_side_in_reset());
    check_performs(label);
    if (request_seen_in_reset) begin
      status_cancelled++;
    end
    access(1'b0, REG_STATUS, 32'd0, status, done);
    checks++;
    if (status[0] !== 1'b1) begin
      $error("%s: STATUS %h, the reset is no longer shown", label, status);
      errors++;
    end
    status_cases++;
  endtask

  // A key install cut by a core reset must not be repeated after it with the cleared key.
  int install_cases = 0;
  int install_cancelled = 0;

  task automatic install_in_reset(int kind, int offset);
    logic [31:0] ignored;
    logic done;
    logic [127:0] key;
    string label;

    label = $sformatf("KEY_INSTALL, %s at +%0d", kind_name(kind), offset);
    key = {$urandom, $urandom, $urandom, $urandom | 32'd1};
    write_register(REG_KEY_DATA0, key[127:96]);
    write_register(REG_KEY_DATA1, key[95:64]);
    write_register(REG_KEY_DATA2, key[63:32]);
    write_register(REG_KEY_DATA3, key[31:0]);
    wait (!install_busy);
    fork
      access(1'b1, REG_KEY_INSTALL, 32'h0000_0000, ignored, done);
      reset_pulse(kind, offset);
    join
    wait (!front_in_reset() && !core_side_in_reset());
    check_performs(label);
    if (request_seen_in_reset) begin
      install_cancelled++;
    end
    wait_core(40);
    checks++;
    if (installs_since_reset != 0) begin
      $error("%s: %0d installs after the reset, key %h", label, installs_since_reset, last_install_key);
      errors++;
    end
    if (install_key !== 128'd0) begin
      $error("%s: key data %h after the reset", label, install_key);
      errors++;
    end
    install_cases++;
  endtask

  // The master holds reg_req after reg_ack until a reset has passed. reg_ack falls with the
  // reset and rises again once it ends, with zero read data, and the core performs nothing more.
  task automatic reset_after_acknowledge(int kind, logic write, logic [7:0] address, logic [31:0] data,
                                         output logic [31:0] first_data);
    int waited;
    string label;

    label = $sformatf("%s after reg_ack of a %s to %h", kind_name(kind), write ? "write" : "read", address);
    @(negedge reg_clk);
    request_seen_in_reset = 1'b0;
    performs = 0;
    performs_after_cut = 0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_write_data = data;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    first_data = reg_read_data;
    if (!reg_ack) begin
      $error("%s: no first reg_ack", label);
      errors++;
    end
    repeat (3) @(negedge reg_clk);
    pin_reset(kind, 1'b0);
    #(RESET_LENGTH);
    pin_reset(kind, 1'b1);
    checks++;
    if (reg_ack || !request_seen_in_reset) begin
      $error("%s: reg_ack %b in reset, request seen in reset %b", label, reg_ack, request_seen_in_reset);
      errors++;
    end
    waited = 0;
    while (!reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    checks++;
    if (!reg_ack || reg_read_data !== 32'd0) begin
      $error("%s: second reg_ack %b with data %h", label, reg_ack, reg_read_data);
      errors++;
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack) begin
      $error("%s: reg_ack stays high", label);
      errors++;
    end
    check_performs(label);
  endtask

  // A request raised in the first reg_clk cycle after the reset pin rises still meets the
  // front end's reset and is cancelled. One raised in the first cycle after the front end
  // leaves reset is performed.
  task automatic access_after_reset(int kind, logic at_front);
    logic [31:0] value;
    logic [31:0] previous;
    value = $urandom;
    previous = kind == KIND_REG ? lifetime : 32'd0;
    @(negedge reg_clk);
    pin_reset(kind, 1'b0);
    #(RESET_LENGTH);
    pin_reset(kind, 1'b1);
    if (at_front) begin
      wait (!front_in_reset());
    end
    write_register(REG_LIFETIME, value);
    checks++;
    if (request_seen_in_reset === at_front || performs != (at_front ? 1 : 0)) begin
      $error("%s: write raised %s was %s and performed %0d times", kind_name(kind),
             at_front ? "after the front end's reset" : "at the pin's release",
             request_seen_in_reset ? "cancelled" : "not cancelled", performs);
      errors++;
    end
    expect_register(REG_LIFETIME, at_front ? value : previous);
  endtask

  // sequence

  initial begin
    logic [31:0] value;
    logic [127:0] key;
    int pulses;
    int core_kinds [2];

    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (!front_in_reset() && !core_side_in_reset());

    // reset values, with init_busy still high from the neighbour
    expect_register(REG_ID, 32'h5149_0113);
    expect_register(REG_STATUS, 32'h0000_0003);
    expect_register(REG_EPOCH, 32'd0);
    expect_register(REG_COMMAND, 32'd0);
    expect_register(REG_TIME, 32'd0);
    expect_register(REG_LIFETIME, 32'd0);
    expect_register(REG_RETRY_CREDIT, 32'd0);
    expect_register(REG_REPEAT_CREDIT, 32'd0);
    for (int a = int'(REG_KEY_DATA0); a <= int'(REG_KEY_INSTALL); a++) begin
      expect_register(8'(a), 32'd0);
    end
    expect_register(REG_KEY_VALID, 32'd0);
    expect_register(REG_INSERTIONS, 32'd0);
    expect_register(REG_COUNT_FORWARD, 32'd0);
    expect_register(REG_COUNT_RETRY, 32'd0);
    expect_register(REG_COUNT_DROP, 32'd0);
    wait (!init_busy);
    expect_register(REG_STATUS, 32'h0000_0001);

    // read and write registers
    write_register(REG_TIME, 32'hdead_beef);
    write_register(REG_LIFETIME, 32'h0001_2345);
    write_register(REG_RETRY_CREDIT, 32'habcd_0003);
    write_register(REG_REPEAT_CREDIT, 32'h1234_0007);
    expect_register(REG_TIME, 32'hdead_beef);
    expect_register(REG_LIFETIME, 32'h0001_2345);
    expect_register(REG_RETRY_CREDIT, 32'h0000_0003);
    expect_register(REG_REPEAT_CREDIT, 32'h0000_0007);
    if (time_now !== 32'hdead_beef || lifetime !== 32'h0001_2345 || retry_credit !== 16'd3
        || repeat_credit !== 16'd7) begin
      $error("register outputs do not follow the writes");
      errors++;
    end

    // read-only and unmapped addresses ignore writes
    write_register(REG_ID, 32'hffff_ffff);
    write_register(REG_EPOCH, 32'hffff_ffff);
    write_register(REG_KEY_VALID, 32'hffff_ffff);
    write_register(REG_INSERTIONS, 32'hffff_ffff);
    write_register(REG_COUNT_DROP, 32'hffff_ffff);
    write_register(8'h0F, 32'hffff_ffff);
    write_register(8'h13, 32'hffff_ffff);
    write_register(8'hFF, 32'hffff_ffff);
    expect_register(REG_ID, 32'h5149_0113);
    expect_register(REG_COUNT_DROP, 32'd0);
    expect_register(REG_TIME, 32'hdead_beef);
    for (int a = 'h13; a < 256; a += 17) begin
      expect_register(8'(a), 32'd0);
    end
    expect_register(8'h0F, 32'd0);
    expect_register(8'hFF, 32'd0);

    // inputs shown in STATUS, EPOCH, KEY_VALID and INSERTIONS
    epoch = 16'h8421;
    previous_live = 1'b1;
    key_valid = 16'h5a3c;
    insertions = 32'h0102_fffe;
    advance_busy = 1'b1;
    expect_register(REG_EPOCH, 32'h0001_8421);
    expect_register(REG_KEY_VALID, 32'h0000_5a3c);
    expect_register(REG_INSERTIONS, 32'h0102_fffe);
    expect_register(REG_STATUS, 32'h0000_0005);
    advance_busy = 1'b0;

    // STATUS bit 0 clears on a 1 only
    write_register(REG_STATUS, 32'hffff_fffe);
    expect_register(REG_STATUS, 32'h0000_0001);
    write_register(REG_STATUS, 32'h0000_0001);
    expect_register(REG_STATUS, 32'h0000_0000);

    // COMMAND gives one pulse for bit 0
    pulses = advance_pulses;
    write_register(REG_COMMAND, 32'h0000_0001);
    write_register(REG_COMMAND, 32'hffff_fffe);
    write_register(REG_COMMAND, 32'h0000_0003);
    wait_core(4);
    if (advance_pulses != pulses + 2) begin
      $error("%0d advance pulses for two commands", advance_pulses - pulses);
      errors++;
    end

    // key data and install
    key = 128'h0011_2233_4455_6677_8899_aabb_ccdd_eeff;
    write_register(REG_KEY_DATA0, key[127:96]);
    write_register(REG_KEY_DATA1, key[95:64]);
    write_register(REG_KEY_DATA2, key[63:32]);
    write_register(REG_KEY_DATA3, key[31:0]);
    if (install_key !== key) begin
      $error("install_key %h, expected %h", install_key, key);
      errors++;
    end
    pulses = install_pulses;
    write_register(REG_KEY_INSTALL, 32'hffff_fff9);
    expect_register(REG_STATUS, 32'h0000_0008);
    // ignored while busy
    write_register(REG_KEY_INSTALL, 32'h0000_0004);
    if (!install_busy) begin
      $error("install finished before the second write, which then tested nothing");
      errors++;
    end
    wait (!install_busy);
    if (install_pulses != pulses + 1 || last_install_slot !== 4'd9) begin
      $error("install pulses %0d, slot %h", install_pulses - pulses, last_install_slot);
      errors++;
    end
    write_register(REG_KEY_INSTALL, 32'h0000_0004);
    wait_core(4);
    if (install_pulses != pulses + 2 || last_install_slot !== 4'd4) begin
      $error("install after busy: pulses %0d, slot %h", install_pulses - pulses, last_install_slot);
      errors++;
    end
    wait (!install_busy);

    // verdict counters, read with the stream stopped
    verdict_stream = 1'b1;
    fork
      repeat (20) begin
        write_register(REG_LIFETIME, $urandom);
      end
    join
    verdict_stream = 1'b0;
    wait_core(4);
    expect_register(REG_COUNT_FORWARD, model_forward);
    expect_register(REG_COUNT_RETRY, model_retry);
    expect_register(REG_COUNT_DROP, model_drop);
    $display("verdicts counted: %0d forward, %0d Retry, %0d drop", model_forward, model_retry, model_drop);

    // counters wrap
    @(posedge clk);
    u_regs.count_retry = 32'hffff_fffe;
    model_retry = 32'hffff_fffe;
    verdict_stream = 1'b1;
    wait_core(40);
    verdict_stream = 1'b0;
    wait_core(4);
    expect_register(REG_COUNT_RETRY, model_retry);
    if (model_retry > 32'h0000_0100) begin
      $error("Retry count did not wrap in the test: %h", model_retry);
      errors++;
    end

    // every reset alone, and both, in every clk cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= 112; offset++) begin
          reset_in_transfer(kind, 1'(write), offset);
        end
      end
    end
    $display("reset cases %0d: %0d cancelled, %0d of them performed before the reset", cases, cancelled_cases,
             performed_before_reset);
    if (level_checks != cases) begin
      $error("levels checked in reset in %0d of %0d cases", level_checks, cases);
      errors++;
    end

    // STATUS clear and key install cut by a core reset, alone and with the register port's
    core_kinds = '{KIND_CORE, KIND_BOTH};
    foreach (core_kinds[index]) begin
      for (int offset = 0; offset <= 112; offset += 2) begin
        status_clear_in_reset(core_kinds[index], offset);
        install_in_reset(core_kinds[index], offset);
      end
    end
    $display("STATUS clears cut by a reset %0d (%0d cancelled), key installs %0d (%0d cancelled)", status_cases,
             status_cancelled, install_cases, install_cancelled);

    // a reset while the master still holds an acknowledged request
    write_register(REG_TIME, 32'h1357_9bdf);
    reset_after_acknowledge(KIND_REG, 1'b0, REG_TIME, 32'd0, value);
    checks++;
    if (value !== 32'h1357_9bdf) begin
      $error("first reg_ack of the read held through a reset delivered %h", value);
      errors++;
    end
    expect_register(REG_TIME, 32'h1357_9bdf);
    reset_after_acknowledge(KIND_REG, 1'b1, REG_LIFETIME, 32'h2468_ace0, value);
    expect_register(REG_LIFETIME, 32'h2468_ace0);
    wait (!init_busy);
    write_register(REG_STATUS, 32'h0000_0001);
    expect_register(REG_STATUS, 32'h0000_0000);
    reset_after_acknowledge(KIND_CORE, 1'b1, REG_STATUS, 32'h0000_0001, value);
    wait (!init_busy);
    expect_register(REG_STATUS, 32'h0000_0001);
    write_register(REG_KEY_DATA0, 32'h0f1e_2d3c);
    wait (!install_busy);
    pulses = install_pulses;
    reset_after_acknowledge(KIND_CORE, 1'b1, REG_KEY_INSTALL, 32'h0000_0002, value);
    wait_core(40);
    checks++;
    if (install_pulses != pulses + 1 || installs_since_reset != 0) begin
      $error("install held through a core reset: %0d pulses, %0d after the reset", install_pulses - pulses,
             installs_since_reset);
      errors++;
    end

    // access in the first cycle after each reset
    for (int kind = 0; kind < 3; kind++) begin
      access_after_reset(kind, 1'b0);
      access_after_reset(kind, 1'b1);
    end

    // after a core reset, STATUS shows it again
    wait (!init_busy);
    expect_register(REG_STATUS, 32'h0000_0001);

    $display("checks %0d", checks);
    if (errors == 0) begin
      $display("PASS register_port_tb");
    end else begin
      $display("FAIL register_port_tb: %0d errors", errors);
      $error("register_port_tb failed");
    end
    $finish;
  end

endmodule
