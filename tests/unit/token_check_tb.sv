// Unit testbench of token_check
module token_check_tb;
  import tilcara_pkg::*;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic ours;
    logic unchecked;
    logic [127:0] address;
    logic [15:0] port;
    logic [191:0] token;
    logic [159:0] dcid;
    logic [4:0] dcid_length;
  } job_t;

  logic clk;
  logic reset;
  logic test_mode;
  logic token_job_valid;
  logic token_job_ready;
  job_t job;
  logic token_valid;
  logic [SLOT_BITS-1:0] token_slot;
  logic [2:0] token_code;
  logic [31:0] time_now;
  logic [31:0] lifetime;
  logic install_start;
  logic [3:0] install_slot;
  logic [127:0] install_key;
  logic install_busy;
  logic [15:0] key_valid;
  logic [15:0] epoch = 16'h0027;
  logic epoch_write;
  logic epoch_write_ready = 1'b0;
  logic [11:0] epoch_write_high;

  int cycle;
  int passed;
  int failed;
  int transfers;
  logic [7:0] sbox_table [256];
  logic [127:0] slot_keys [16];
  string vector_path;
  logic [1:0] previous_block;
  logic [127:0] first_block_output;

  token_check dut (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .token_job_valid(token_job_valid),
    .token_job_ready(token_job_ready),
    .token_job_slot(job.slot),
    .token_job_ours(job.ours),
    .token_job_unchecked(job.unchecked),
    .token_job_address(job.address),
    .token_job_port(job.port),
    .token_job_token(job.token),
    .token_job_dcid(job.dcid),
    .token_job_dcid_length(job.dcid_length),
    .token_valid(token_valid),
    .token_slot(token_slot),
    .token_code(token_code),
    .epoch_write(epoch_write),
    .epoch_write_ready(epoch_write_ready),
    .epoch_write_high(epoch_write_high),
    .time_now(time_now),
    .lifetime(lifetime),
    .epoch(epoch),
    .install_start(install_start),
    .install_slot(install_slot),
    .install_key(install_key),
    .install_busy(install_busy),
    .key_valid(key_valid)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The context store takes the epoch write in the cycle after it is raised.
  always @(posedge clk) begin
    epoch_write_ready <= epoch_write === 1'b1 && epoch_write_ready !== 1'b1;
  end

  // At epoch 0x0027 a key installed into slots 0 to 6 belongs to epochs 0x0030
  // to 0x0036, and one in slots 7 to 15 to epochs 0x0027 to 0x002F. Slot 7,
  // the current one, is used by several jobs. An invalid slot reports 0.
  always @(negedge clk) begin
    if (epoch_write === 1'b1 && epoch_write_ready === 1'b1) begin
      logic [3:0] key_slot;
      logic [11:0] expected;
      key_slot = job.token[179:176];
      expected = key_valid[key_slot] !== 1'b1 ? 12'h000 : key_slot < 4'd7 ? 12'h003 : 12'h002;
      check(epoch_write_high === expected, $sformatf("epoch written for key slot %0d: %03h, expected %03h",
                                                     key_slot, epoch_write_high, expected));
    end
  end

  // transfers, and the CBC value after the first block
  always @(negedge clk) begin
    if (token_job_valid === 1'b1 && token_job_ready === 1'b1) begin
      transfers = transfers + 1;
    end
    if (dut.block == 2'd1 && previous_block == 2'd0 && dut.installing == 1'b0) begin
      first_block_output = dut.state;
    end
    previous_block = dut.block;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $error("FAIL %s", what);
    end
  endtask

  // reference AES from the field definition
  function automatic logic [7:0] field_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = a;
    for (int index = 0; index < 8; index++) begin
      if (b[index]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] field_inverse(input logic [7:0] a);
    logic [7:0] power;
    power = 8'h01;
    for (int index = 0; index < 254; index++) begin
      power = field_multiply(power, a);
    end
    return power;
  endfunction

  function automatic logic [7:0] affine(input logic [7:0] b);
    logic [7:0] result;
    for (int index = 0; index < 8; index++) begin
      result[index] = b[index] ^ b[(index + 4) % 8] ^ b[(index + 5) % 8] ^ b[(index + 6) % 8] ^ b[(index + 7) % 8];
    end
    return result ^ 8'h63;
  endfunction

  function automatic logic [127:0] sub_bytes(input logic [127:0] state);
    logic [127:0] result;
    for (int index = 0; index < 16; index++) begin
      result[8 * index +: 8] = sbox_table[state[8 * index +: 8]];
    end
    return result;
  endfunction

  function automatic logic [127:0] shift_rows(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        result[127 - 8 * (row + 4 * column) -: 8] = state[127 - 8 * (row + 4 * ((column + row) % 4)) -: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state);
    logic [127:0] result;
    logic [7:0] column_bytes [4];
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        column_bytes[row] = state[127 - 8 * (row + 4 * column) -: 8];
      end
      for (int row = 0; row < 4; row++) begin
        result[127 - 8 * (row + 4 * column) -: 8] = field_multiply(column_bytes[row], 8'h02)
                                                   ^ field_multiply(column_bytes[(row + 1) % 4], 8'h03)
                                                   ^ column_bytes[(row + 2) % 4]
                                                   ^ column_bytes[(row + 3) % 4];
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] next_key(input logic [127:0] key, input logic [7:0] round_constant);
    logic [31:0] word;
    logic [127:0] result;
    word = key[31:0];
    word = {word[23:0], word[31:24]};
    for (int index = 0; index < 4; index++) begin
      word[8 * index +: 8] = sbox_table[word[8 * index +: 8]];
    end
    word = word ^ {round_constant, 24'h0};
    result[127:96] = key[127:96] ^ word;
    result[95:64] = key[95:64] ^ result[127:96];
    result[63:32] = key[63:32] ^ result[95:64];
    result[31:0] = key[31:0] ^ result[63:32];
    return result;
  endfunction

  function automatic logic [127:0] round_key(input logic [127:0] key, input int round);
    logic [127:0] result;
    logic [7:0] round_constant;
    result = key;
    round_constant = 8'h01;
    for (int index = 1; index <= round; index++) begin
      result = next_key(result, round_constant);
      round_constant = field_multiply(round_constant, 8'h02);
    end
    return result;
  endfunction

  function automatic logic [127:0] encrypt(input logic [127:0] key, input logic [127:0] plaintext);
    logic [127:0] state;
    state = plaintext ^ key;
    for (int round = 1; round <= 10; round++) begin
      state = shift_rows(sub_bytes(state));
      if (round != 10) begin
        state = mix_columns(state);
      end
      state = state ^ round_key(key, round);
    end
    return state;
  endfunction

  function automatic logic [127:0] double_block(input logic [127:0] value);
    return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  // CMAC of a message of whole blocks, byte 0 in the top bits of its length
  function automatic logic [127:0] cmac(input logic [127:0] key, input logic [511:0] message, input int blocks);
    logic [127:0] chain;
    logic [127:0] block;
    chain = '0;
    for (int index = 0; index < blocks; index++) begin
      block = message[128 * (blocks - 1 - index) +: 128];
      if (index == blocks - 1) begin
        block = block ^ double_block(encrypt(key, 128'h0));
      end
      chain = encrypt(key, chain ^ block);
    end
    return chain;
  endfunction

  function automatic logic [383:0] token_message(input job_t value);
    return {value.address, value.port, value.token[191:128], 3'b000, value.dcid_length, value.dcid, 8'h00};
  endfunction

  function automatic logic [127:0] token_tag(input logic [127:0] key, input job_t value);
    return cmac(key, {128'h0, token_message(value)}, 3);
  endfunction

  // a job of ours under a slot, with a correct tag for the given key
  function automatic job_t random_job(input logic [3:0] key_slot, input logic [31:0] issue_time, input logic [127:0] key);
    job_t value;
    int length;
    value.slot = 6'($urandom);
    value.ours = 1'b1;
    value.unchecked = 1'b0;
    value.address = {$urandom, $urandom, $urandom, $urandom};
    value.port = 16'($urandom);
    length = $urandom_range(0, 20);
    value.dcid = {$urandom, $urandom, $urandom, $urandom, $urandom};
    for (int index = 0; index < 20; index++) begin
      if (index >= length) begin
        value.dcid[159 - 8 * index -: 8] = 8'h00;
      end
    end
    value.dcid_length = 5'(length);
    value.token = '0;
    value.token[191:184] = TOKEN_FORMAT;
    value.token[183:176] = {4'h0, key_slot};
    value.token[175:144] = issue_time;
    value.token[127:0] = token_tag(key, value);
    return value;
  endfunction

  // vectors file
  task automatic read_vector(input string name, output logic [511:0] value);
    int file;
    int fields;
    string line;
    string key;
    string text;
    bit found;
    found = 1'b0;
    value = '0;
    file = $fopen(vector_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_path);
    end
    while (!found && $fgets(line, file) != 0) begin
      fields = $sscanf(line, "%s %s", key, text);
      if (fields == 2 && key == name) begin
        fields = $sscanf(text, "%h", value);
        found = 1'b1;
      end
    end
    $fclose(file);
    if (!found) begin
      $fatal(1, "vector %s missing from %s", name, vector_path);
    end
  endtask

  // key install through the register-port signals
  task automatic install(input logic [3:0] slot, input logic [127:0] key, output int cycles);
    int start;
    install_slot = slot;
    install_key = key;
    install_start = 1'b1;
    start = cycle;
    @(negedge clk);
    install_start = 1'b0;
    check(install_busy === 1'b1, "install_busy after install_start");
    while (install_busy === 1'b1) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        $fatal(1, "install does not end");
      end
    end
    cycles = cycle - start;
    check(key_valid[slot] === 1'b1, $sformatf("key_valid[%0d] after the install", slot));
    slot_keys[slot] = key;
    install_slot = 'x;
    install_key = 'x;
  endtask

  // one job through the unit; the job is held until the transfer
  task automatic run_token(input job_t value, output logic [2:0] code, output logic [127:0] tag, output int cycles);
    int start;
    int count;
    job = value;
    token_job_valid = 1'b1;
    start = cycle;
    count = transfers;
    while (token_job_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        $fatal(1, "token job not taken");
      end
    end
    @(negedge clk);
    token_job_valid = 1'b0;
    job = 'x;
    check(transfers == count + 1, "one transfer for the job");
    check(token_valid === 1'b1, "token_valid in the cycle after the transfer");
    check(token_slot == value.slot, "token_slot");
    cycles = cycle - start;
    code = token_code;
    tag = dut.state;
    @(negedge clk);
    check(token_valid === 1'b0, "token_valid is a single pulse");
  endtask

  task automatic expect_code(input job_t value, input logic [2:0] expected, input string what);
    logic [2:0] code;
    logic [127:0] tag;
    int cycles;
    run_token(value, code, tag, cycles);
    check(code === expected, $sformatf("%s: code %0d, expected %0d", what, code, expected));
  endtask

  logic [511:0] vector;
  logic [511:0] message;
  logic [127:0] key;
  logic [127:0] expected;
  logic [127:0] tag;
  logic [2:0] code;
  job_t base;
  job_t variant;
  int cycles;
  int install_cycles;
  int file;
  int fields;
  int vector_slot;
  int vector_count;
  string line;
  string kind;
  string cmac_path;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/aes_vectors.txt";
    end
    cycle = 0;
    passed = 0;
    failed = 0;
    transfers = 0;
    previous_block = '0;
    reset = 1'b1;
    test_mode = 1'b0;
    token_job_valid = 1'b0;
    job = '0;
    time_now = '0;
    lifetime = '0;
    install_start = 1'b0;
    install_slot = '0;
    install_key = '0;
    for (int value = 0; value < 256; value++) begin
      sbox_table[value] = affine(field_inverse(8'(value)));
    end

    // reference model against the published vectors
    read_vector("fips197_c1_key", vector);
    key = vector[127:0];
    read_vector("fips197_c1_plaintext", vector);
    expected = encrypt(key, vector[127:0]);
    read_vector("fips197_c1_ciphertext", vector);
    check(expected == vector[127:0], "reference AES on FIPS-197 C.1");
    read_vector("rfc4493_key", vector);
    key = vector[127:0];
    read_vector("rfc4493_l", vector);
    check(encrypt(key, 128'h0) == vector[127:0], "reference L of RFC 4493");
    read_vector("rfc4493_k1", vector);
    check(double_block(encrypt(key, 128'h0)) == vector[127:0], "reference K1 of RFC 4493");
    read_vector("rfc4493_example2_message", message);
    read_vector("rfc4493_example2_tag", vector);
    check(cmac(key, message, 1) == vector[127:0], "reference CMAC, RFC 4493 example 2");
    read_vector("rfc4493_example4_message", message);
    read_vector("rfc4493_example4_tag", vector);
    check(cmac(key, message, 4) == vector[127:0], "reference CMAC, RFC 4493 example 4");

    // reset
    repeat (3) @(negedge clk);
    check(token_job_ready === 1'b0 && token_valid === 1'b0, "job port idle in reset");
    reset = 1'b0;
    @(negedge clk);
    check(token_valid === 1'b0 && token_job_ready === 1'b0 && install_busy === 1'b0, "outputs known after reset");
    check(key_valid === 16'h0000, "no valid key after reset");

    // RFC 4493 key: round keys and K1 in the store
    install(4'd3, key, install_cycles);
    $display("key install cycles from install_start to install_busy low: %0d", install_cycles);
    check(dut.u_key_store.u_macro.mem[16 * 3] == key, "round key 0 in row 48");
    read_vector("fips197_a1_round_key_1", vector);
    check(dut.u_key_store.u_macro.mem[16 * 3 + 1] == vector[127:0], "FIPS-197 A.1 round key 1 in row 49");
    read_vector("fips197_a1_round_key_10", vector);
    check(dut.u_key_store.u_macro.mem[16 * 3 + 10] == vector[127:0], "FIPS-197 A.1 round key 10 in row 58");
    for (int round = 0; round <= 10; round++) begin
      check(dut.u_key_store.u_macro.mem[16 * 3 + round] == round_key(key, round), $sformatf("round key %0d", round));
    end
    read_vector("rfc4493_k1", vector);
    check(dut.u_key_store.u_macro.mem[16 * 3 + 11] == vector[127:0], "RFC 4493 K1 in row 59");
    check(key_valid == 16'h0008, "only slot 3 valid");

    // a token under the RFC key, its tag checked
    lifetime = 32'd1000;
    time_now = 32'd5000;
    base = random_job(4'd3, 32'd4500, key);
    run_token(base, code, tag, cycles);
    check(code == TOKEN_VALID, "token under the RFC 4493 key");
    check(tag == base.token[127:0], "CMAC in the state");
    $display("token check cycles from token_job_valid to token_valid: %0d", cycles);

    // FIPS-197 C.1 through the unit: the first CBC block encrypts the address
    read_vector("fips197_c1_key", vector);
    key = vector[127:0];
    install(4'd0, key, install_cycles);
    read_vector("fips197_c1_round_key_10", vector);
    check(dut.u_key_store.u_macro.mem[10] == vector[127:0], "FIPS-197 C.1 round key 10 in row 10");
    base = random_job(4'd0, 32'd4999, key);
    read_vector("fips197_c1_plaintext", vector);
    base.address = vector[127:0];
    base.token[127:0] = token_tag(key, base);
    run_token(base, code, tag, cycles);
    read_vector("fips197_c1_ciphertext", vector);
    check(first_block_output == vector[127:0], $sformatf("FIPS-197 C.1 ciphertext after block 0: %032h", first_block_output));
    check(code == TOKEN_VALID, "token under the FIPS-197 C.1 key");

    // random keys and messages against the reference
    for (int slot = 4; slot < 16; slot += 3) begin
      install(4'(slot), {$urandom, $urandom, $urandom, $urandom}, install_cycles);
    end
    lifetime = 32'hffff_ffff;
    for (int trial = 0; trial < 30; trial++) begin
      int slot;
      slot = 4 + 3 * $urandom_range(0, 3);
      base = random_job(4'(slot), $urandom, slot_keys[slot]);
      time_now = $urandom;
      run_token(base, code, tag, cycles);
      check(code == TOKEN_VALID && tag == base.token[127:0], $sformatf("random token, trial %0d", trial));
    end

    // tag, key and format failures, reported in order
    lifetime = 32'd100;
    time_now = 32'd1100;
    base = random_job(4'd7, 32'd1000, slot_keys[7]);
    expect_code(base, TOKEN_VALID, "base token");
    variant = base;
    variant.token[0] = ~variant.token[0];
    expect_code(variant, TOKEN_BAD_TAG, "tag bit 0 flipped");
    variant = base;
    variant.token[127] = ~variant.token[127];
    expect_code(variant, TOKEN_BAD_TAG, "tag bit 127 flipped");
    variant = base;
    variant.address[64] = ~variant.address[64];
    expect_code(variant, TOKEN_BAD_TAG, "address changed");
    variant = base;
    variant.dcid[0] = 1'b1;
    expect_code(variant, TOKEN_BAD_TAG, "last connection ID byte changed");
    variant = base;
    variant.token[183:176] = 8'h17;
    expect_code(variant, TOKEN_BAD_KEY, "byte 1 upper bits set");
    variant = base;
    variant.token[183:176] = 8'h01;
    variant.token[127:0] = token_tag(slot_keys[7], variant);
    expect_code(variant, TOKEN_BAD_KEY, "slot 1 holds no key");
    variant = base;
    variant.token[175:144] = 32'd900;
    expect_code(variant, TOKEN_BAD_TAG, "expired and bad tag give the tag");
    variant = base;
    variant.token[183:176] = 8'h02;
    variant.token[0] = ~variant.token[0];
    expect_code(variant, TOKEN_BAD_KEY, "bad key and bad tag give the key");

    // expiry boundary: an age equal to the lifetime passes
    time_now = 32'd1100;
    lifetime = 32'd100;
    expect_code(base, TOKEN_VALID, "age equal to the lifetime");
    lifetime = 32'd99;
    expect_code(base, TOKEN_EXPIRED, "age one over the lifetime");
    time_now = 32'd1101;
    lifetime = 32'd100;
    expect_code(base, TOKEN_EXPIRED, "time one past the lifetime");
    time_now = 32'd999;
    expect_code(base, TOKEN_EXPIRED, "issue time in the future wraps to a large age");
    base = random_job(4'd7, 32'hffff_fff0, slot_keys[7]);
    time_now = 32'h0000_0010;
    lifetime = 32'h0000_0020;
    expect_code(base, TOKEN_VALID, "age across the wrap equal to the lifetime");
    lifetime = 32'h0000_001f;
    expect_code(base, TOKEN_EXPIRED, "age across the wrap one over the lifetime");

    // jobs that are not checked
    variant = base;
    variant.unchecked = 1'b1;
    run_token(variant, code, tag, cycles);
    check(code == TOKEN_UNCHECKED, "unchecked job of ours");
    $display("unchecked job cycles from token_job_valid to token_valid: %0d", cycles);
    check(cycles <= 3, "unchecked result within a few cycles");
    variant.ours = 1'b0;
    expect_code(variant, TOKEN_UNCHECKED, "unchecked job with a foreign token");
    variant.unchecked = 1'b0;
    run_token(variant, code, tag, cycles);
    check(code == TOKEN_ABSENT && cycles <= 3, "foreign token is absent");

    // an install waits for the check in progress, which keeps the old key
    lifetime = 32'hffff_ffff;
    base = random_job(4'd10, 32'd7, slot_keys[10]);
    key = {$urandom, $urandom, $urandom, $urandom};
    fork
      begin
        run_token(base, code, tag, cycles);
      end
      begin
        repeat (20) @(negedge clk);
        install_slot = 4'd10;
        install_key = key;
        install_start = 1'b1;
        @(negedge clk);
        install_start = 1'b0;
      end
    join
    check(code == TOKEN_VALID, "check in progress finishes under the old key");
    check(install_busy === 1'b1 && key_valid[10] === 1'b0, "install runs after the check");
    job = base;
    token_job_valid = 1'b1;
    while (install_busy === 1'b1) begin
      check(token_job_ready === 1'b0, "no job taken during the install");
      @(negedge clk);
    end
    slot_keys[10] = key;
    install_slot = 'x;
    install_key = 'x;
    check(key_valid[10] === 1'b1, "new key valid");
    run_token(base, code, tag, cycles);
    check(code == TOKEN_BAD_TAG, "old token under the new key");
    base.token[127:0] = token_tag(key, base);
    expect_code(base, TOKEN_VALID, "new token under the new key");

    // reinstalling a slot while it is in use
    install(4'd10, slot_keys[10] ^ 128'h1, install_cycles);
    expect_code(base, TOKEN_BAD_TAG, "token after its slot was reinstalled");

    // vectors from the cryptography package, when given
    if ($value$plusargs("cmac_vectors=%s", cmac_path)) begin
      vector_count = 0;
      file = $fopen(cmac_path, "r");
      if (file == 0) begin
        $fatal(1, "cannot open %s", cmac_path);
      end
      lifetime = 32'hffff_ffff;
      while ($fgets(line, file) != 0) begin
        logic [127:0] address;
        logic [15:0] port;
        logic [63:0] head;
        logic [7:0] length;
        logic [159:0] dcid;
        fields = $sscanf(line, "%s %d", kind, vector_slot);
        if (kind == "key") begin
          fields = $sscanf(line, "%s %d %h", kind, vector_slot, key);
          install(4'(vector_slot), key, install_cycles);
        end else if (kind == "token") begin
          fields = $sscanf(line, "%s %d %h %h %h %h %h %h", kind, vector_slot, address, port, head, length, dcid, expected);
          base.slot = 6'(vector_count);
          base.ours = 1'b1;
          base.unchecked = 1'b0;
          base.address = address;
          base.port = port;
          base.token = {head, expected};
          base.dcid = dcid;
          base.dcid_length = length[4:0];
          run_token(base, code, tag, cycles);
          check(code == TOKEN_VALID && tag == expected, $sformatf("cryptography vector %0d", vector_count));
          check(token_tag(slot_keys[vector_slot], base) == expected, $sformatf("reference on cryptography vector %0d", vector_count));
          vector_count = vector_count + 1;
        end
      end
      $fclose(file);
      $display("tokens checked from %s: %0d", cmac_path, vector_count);
    end

    // reset in mid-install, then reset clears every key
    install_slot = 4'd5;
    install_key = 128'h1234;
    install_start = 1'b1;
    @(negedge clk);
    install_start = 1'b0;
    repeat (10) @(negedge clk);
    reset = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check(install_busy === 1'b0 && key_valid === 16'h0000, "reset clears the install and the keys");
    base = random_job(4'd7, 32'd10, slot_keys[7]);
    lifetime = 32'hffff_ffff;
    expect_code(base, TOKEN_BAD_KEY, "token after reset");
    install(4'd7, slot_keys[7], install_cycles);
    expect_code(base, TOKEN_VALID, "token after the key is installed again");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "token_check_tb failed");
    end
    $finish;
  end

endmodule
