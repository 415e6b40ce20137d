// Self-check of the reference model against published and computed vectors
module model_tb;

  import tilcara_pkg::*;
  import tilcara_model_pkg::*;

  typedef string word_list[$];

  localparam logic [127:0] KEY0 = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  localparam logic [127:0] KEY1 = 128'h0f1e2d3c4b5a69788796a5b4c3d2e1f0;
  localparam logic [127:0] KEY2 = 128'h00112233445566778899aabbccddeeff;
  localparam logic [15:0] PORT = 16'd4433;

  // One /48 each, in distinct buckets
  localparam logic [127:0] ADDRESS_A = 128'h2001_0db8_000a_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_A2 = 128'h2001_0db8_000a_ffff_0000_0000_0000_0007;
  localparam logic [127:0] ADDRESS_B = 128'h2001_0db8_000b_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_C = 128'h2001_0db8_000c_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_D = 128'h2001_0db8_000d_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_D2 = 128'h2001_0db8_002d_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_D3 = 128'h2001_0db8_001d_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_E = 128'h2001_0db8_000e_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_E2 = 128'h2001_0db8_001e_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_F = 128'h2001_0db8_000f_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_G = 128'h2001_0db8_0010_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_H = 128'h2001_0db8_0011_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_J = 128'h2001_0db8_0012_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_K = 128'h2001_0db8_0013_0000_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_L = 128'h2001_0db8_0014_0000_0000_0000_0000_0001;

  // ::ffff:192.0.2.10, ::ffff:192.0.2.200 and ::ffff:192.0.3.10
  localparam logic [127:0] ADDRESS_V4A = 128'h0000_0000_0000_0000_0000_ffff_c000_020a;
  localparam logic [127:0] ADDRESS_V4B = 128'h0000_0000_0000_0000_0000_ffff_c000_02c8;
  localparam logic [127:0] ADDRESS_V4C = 128'h0000_0000_0000_0000_0000_ffff_c000_030a;

  int checks = 0;
  int failures = 0;
  int expected_forward = 0;
  int expected_retry = 0;
  int expected_drop = 0;

  // Reporting
  function automatic string hex_string(input byte unsigned data[]);
    string text;
    text = "";
    foreach (data[index]) begin
      text = {text, $sformatf("%02x", data[index])};
    end
    return text;
  endfunction

  function automatic void check_bytes(input string name, input byte unsigned actual[], input byte unsigned expected[]);
    bit same;
    checks++;
    same = (expected.size() > 0) && (expected.size() <= actual.size());
    foreach (expected[index]) begin
      if (index < actual.size() && actual[index] != expected[index]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      failures++;
      $display("FAIL %s: got %s, expected %s", name, hex_string(actual), hex_string(expected));
    end
  endfunction

  function automatic void check_value(input string name, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, actual, expected);
    end
  endfunction

  function automatic void check_verdict(input string name, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: got handle %h action %0d reason %0d v2 %0d token %0d slot %0d pn %0d time %0d",
               name, actual[63:48], actual[47:46], actual[45:42], actual[41], actual[40], actual[39:36], actual[35:34],
               actual[31:0]);
      $display("     %s: expected handle %h action %0d reason %0d v2 %0d token %0d slot %0d pn %0d time %0d",
               name, expected[63:48], expected[47:46], expected[45:42], expected[41], expected[40], expected[39:36],
               expected[35:34], expected[31:0]);
    end
  endfunction

  // Text records
  function automatic word_list split_words(input string line);
    word_list words;
    string word;
    word = "";
    // Tab, line feed and carriage return are compared by code, because not every simulator reads "\r" right.
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == " " || line[index] == 8'd9 || line[index] == 8'd10 || line[index] == 8'd13) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, line.substr(index, index)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") begin
      return int'(character) - int'("0");
    end
    if (character >= "a" && character <= "f") begin
      return int'(character) - int'("a") + 10;
    end
    if (character >= "A" && character <= "F") begin
      return int'(character) - int'("A") + 10;
    end
    return -1;
  endfunction

  function automatic byte_array parse_hex(input string text);
    byte_array result;
    int high;
    int low;
    if (text == "-") begin
      result = new[0];
      return result;
    end
    if (text.len() % 2 != 0) begin
      failures++;
      $display("FAIL odd number of hex digits in %s", text);
    end
    result = new[text.len() / 2];
    foreach (result[index]) begin
      high = hex_digit(text[2 * index]);
      low = hex_digit(text[2 * index + 1]);
      if (high < 0 || low < 0) begin
        failures++;
        $display("FAIL not a hex string: %s", text);
      end
      result[index] = 8'(high * 16 + low);
    end
    return result;
  endfunction

  function automatic logic [255:0] value_of(input byte unsigned data[]);
    logic [255:0] value;
    value = '0;
    foreach (data[index]) begin
      if (index < 32) begin
        value[255 - 8 * index -: 8] = data[index];
      end
    end
    return value;
  endfunction

  function automatic logic [127:0] block_of(input string text);
    return 128'(value_of(parse_hex(text)) >> 128);
  endfunction

  function automatic string label_of(input byte unsigned data[]);
    string text;
    text = "";
    foreach (data[index]) begin
      text = $sformatf("%s%c", text, data[index]);
    end
    return text;
  endfunction

  // A published client Initial, judged by a model with one Retry credit, must get a Retry
  function automatic void check_published_initial(input string name, input byte unsigned prefix[]);
    tilcara_model model;
    byte unsigned packet [128];
    bit v2;
    logic [63:0] verdict;
    model = new();
    model.write_register(REG_RETRY_CREDIT, 32'd1);
    model.write_register(REG_TIME, 32'd7);
    foreach (packet[index]) begin
      packet[index] = (index < prefix.size()) ? prefix[index] : 8'h00;
    end
    v2 = ({packet[1], packet[2], packet[3], packet[4]} == VERSION_2);
    verdict = model.judge(packet, {16'habcd, PORT, ADDRESS_A});
    check_verdict(name, verdict, {16'habcd, ACTION_RETRY, REASON_RETRY, v2, 1'b0, 4'd0, 2'd3, 2'b00, 32'd7});
  endfunction

  function automatic void run_record(input string name, input word_list words);
    byte_array packet_prefix;
    byte_array expected;
    byte_array actual;
    byte unsigned packet [128];
    logic [127:0] key;
    logic [127:0] subkey;
    int length;

    case (words[0])
      "sha256": begin
        check_bytes(name, bytes_of(sha256(parse_hex(words[1])), 32), parse_hex(words[2]));
      end
      "hmac": begin
        check_bytes(name, bytes_of(hmac_sha256(parse_hex(words[1]), parse_hex(words[2])), 32), parse_hex(words[3]));
      end
      "expand_label": begin
        length = words[3].atoi();
        actual = bytes_of(hkdf_expand_label(value_of(parse_hex(words[1])), label_of(parse_hex(words[2])), length), length);
        check_bytes(name, actual, parse_hex(words[4]));
      end
      "hp_key": begin
        check_bytes(name, bytes_of({initial_hp_key(words[1] == "2", parse_hex(words[2])), 128'h0}, 16), parse_hex(words[3]));
      end
      "aes": begin
        check_bytes(name, bytes_of({aes128_encrypt(block_of(words[1]), block_of(words[2])), 128'h0}, 16), parse_hex(words[3]));
      end
      "cmac_subkeys": begin
        key = block_of(words[1]);
        subkey = aes128_encrypt(key, 128'h0);
        check_bytes({name, " L"}, bytes_of({subkey, 128'h0}, 16), parse_hex(words[2]));
        subkey = cmac_double(subkey);
        check_bytes({name, " K1"}, bytes_of({subkey, 128'h0}, 16), parse_hex(words[3]));
        subkey = cmac_double(subkey);
        check_bytes({name, " K2"}, bytes_of({subkey, 128'h0}, 16), parse_hex(words[4]));
      end
      "cmac": begin
        check_bytes(name, bytes_of({aes128_cmac(block_of(words[1]), parse_hex(words[2])), 128'h0}, 16), parse_hex(words[3]));
      end
      "protect": begin
        packet_prefix = parse_hex(words[4]);
        foreach (packet[index]) begin
          packet[index] = (index < packet_prefix.size()) ? packet_prefix[index] : 8'h00;
        end
        protect_header(block_of(words[1]), packet, words[2].atoi(), words[3].atoi());
        expected = parse_hex(words[5]);
        actual = new[expected.size()];
        foreach (actual[index]) begin
          actual[index] = packet[index];
        end
        check_bytes(name, actual, expected);
      end
      "initial": begin
        check_published_initial(name, parse_hex(words[1]));
      end
      "token_tag": begin
        key = token_tag(block_of(words[1]), block_of(words[2]), 16'(value_of(parse_hex(words[3])) >> 240),
                        64'(value_of(parse_hex(words[4])) >> 192), parse_hex(words[5]));
        check_bytes(name, bytes_of({key, 128'h0}, 16), parse_hex(words[6]));
      end
      default: begin
        failures++;
        $display("FAIL %s: unknown record %s", name, words[0]);
      end
    endcase
  endfunction

  function automatic int field_count(input string kind);
    case (kind)
      "initial": return 2;
      "sha256": return 3;
      "hmac", "aes", "cmac", "hp_key": return 4;
      "expand_label", "cmac_subkeys": return 5;
      "protect": return 6;
      "token_tag": return 7;
      default: return 0;
    endcase
  endfunction

  task automatic run_file(input string path);
    int file;
    int line_number;
    int records;
    string line;
    word_list words;

    file = $fopen(path, "r");
    if (file == 0) begin
      failures++;
      $display("FAIL cannot open %s", path);
      return;
    end
    line_number = 0;
    records = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      words = split_words(line);
      if (words.size() == 0 || words[0].getc(0) == "#") begin
        continue;
      end
      if (words.size() != field_count(words[0])) begin
        failures++;
        $display("FAIL %s:%0d: %0d fields for %s", path, line_number, words.size(), words[0]);
        continue;
      end
      run_record($sformatf("%s:%0d %s", path, line_number, words[0]), words);
      records++;
    end
    $fclose(file);
    if (records == 0) begin
      failures++;
      $display("FAIL no records in %s", path);
    end
    $display("%s: %0d records", path, records);
  endtask

  // Packet building
  class packet_builder;
    logic [31:0] version;
    byte_array dcid;
    byte_array scid;
    byte_array token;
    int length_field;
    int pn_length;
    logic [1:0] reserved_bits;
    byte unsigned first_byte_flip;
    bit protect;
    int pn_offset;

    function new(input bit v2);
      version = v2 ? VERSION_2 : VERSION_1;
      dcid = parse_hex("8394c8f03e515708");
      scid = parse_hex("f067a550");
      token = new[0];
      length_field = 1100;
      pn_length = 4;
      reserved_bits = 2'b00;
      first_byte_flip = 8'h00;
      protect = 1'b1;
      pn_offset = 0;
    endfunction

    function void put(inout byte unsigned packet[128], inout int position, input byte unsigned value);
      if (position < 128) begin
        packet[position] = value;
      end
      position++;
    endfunction

    function void put_varint(inout byte unsigned packet[128], inout int position, input int value);
      if (value < 64) begin
        put(packet, position, 8'(value));
      end else begin
        put(packet, position, 8'(32'h40 | (value >> 8)));
        put(packet, position, 8'(value));
      end
    endfunction

    function void build(output byte unsigned packet[128]);
      int position;
      foreach (packet[index]) begin
        packet[index] = 8'h00;
      end
      position = 0;

      // long header up to the packet number
      put(packet, position, {2'b11, (version == VERSION_2) ? 2'b01 : 2'b00, reserved_bits, 2'(pn_length - 1)});
      for (int index = 0; index < 4; index++) begin
        put(packet, position, version[31 - 8 * index -: 8]);
      end
      put(packet, position, 8'(dcid.size()));
      foreach (dcid[index]) begin
        put(packet, position, dcid[index]);
      end
      put(packet, position, 8'(scid.size()));
      foreach (scid[index]) begin
        put(packet, position, scid[index]);
      end
      put_varint(packet, position, token.size());
      foreach (token[index]) begin
        put(packet, position, token[index]);
      end
      put_varint(packet, position, length_field);

      // packet number and payload
      pn_offset = position;
      for (int index = 0; index < pn_length; index++) begin
        put(packet, position, 8'(index + 1));
      end
      while (position < 128) begin
        put(packet, position, 8'(position * 13 + 5));
      end

      if (protect && pn_offset + 20 <= 128) begin
        protect_header(initial_hp_key(version == VERSION_2, dcid), packet, pn_offset, pn_length);
      end
      packet[0] = packet[0] ^ first_byte_flip;
    endfunction

    function void set_token(input logic [127:0] key, input logic [3:0] slot, input logic [31:0] issue_time,
                            input logic [127:0] address);
      byte unsigned made [24];
      make_token(key, slot, issue_time, address, PORT, dcid, made);
      token = new[24];
      foreach (made[index]) begin
        token[index] = made[index];
      end
    endfunction

    function void set_foreign_token(input int length, input byte unsigned first);
      token = new[length];
      foreach (token[index]) begin
        token[index] = 8'(index * 7 + 1);
      end
      token[0] = first;
    endfunction
  endclass

  // Verdict checks
  function automatic logic [63:0] verdict_word(input logic [15:0] handle, input logic [1:0] action, input logic [3:0] reason,
                                               input bit v2, input bit token, input logic [3:0] slot,
                                               input logic [1:0] pn_code, input logic [31:0] issue_time);
    return {handle, action, reason, v2, token, slot, pn_code, 2'b00, issue_time};
  endfunction

  function automatic void tally(input logic [1:0] action);
    case (action)
      ACTION_FORWARD: expected_forward++;
      ACTION_RETRY: expected_retry++;
      default: expected_drop++;
    endcase
  endfunction

  task automatic expect_judge(input tilcara_model model, input string name, input packet_builder builder,
                              input logic [127:0] address, input logic [15:0] handle, input logic [1:0] action,
                              input logic [3:0] reason, input bit v2, input bit token, input logic [3:0] slot,
                              input logic [1:0] pn_code, input logic [31:0] issue_time);
    byte unsigned packet [128];
    logic [63:0] verdict;
    builder.build(packet);
    verdict = model.judge(packet, {handle, PORT, address});
    model.count_verdict(verdict);
    tally(action);
    check_verdict(name, verdict, verdict_word(handle, action, reason, v2, token, slot, pn_code, issue_time));
  endtask

  function automatic void install_key(input tilcara_model model, input logic [3:0] slot, input logic [127:0] key);
    model.write_register(REG_KEY_DATA0, key[127:96]);
    model.write_register(REG_KEY_DATA1, key[95:64]);
    model.write_register(REG_KEY_DATA2, key[63:32]);
    model.write_register(REG_KEY_DATA3, key[31:0]);
    model.write_register(REG_KEY_INSTALL, {28'h0, slot});
  endfunction

  task automatic judge_tests();
    tilcara_model model;
    packet_builder plain;
    packet_builder plain_v2;
    packet_builder builder;
    packet_builder token_e;
    packet_builder token_j;
    packet_builder token_slot2;
    logic [63:0] verdict;
    logic [15:0] handle;

    model = new();
    plain = new(1'b0);
    plain_v2 = new(1'b1);
    handle = 16'h0100;

    // registers after reset
    check_value("ID", 64'(model.read_register(REG_ID)), 64'h5149_0113);
    check_value("STATUS after reset", 64'(model.read_register(REG_STATUS)), 64'h1);
    model.write_register(REG_STATUS, 32'h1);
    check_value("STATUS cleared", 64'(model.read_register(REG_STATUS)), 64'h0);
    check_value("EPOCH after reset", 64'(model.read_register(REG_EPOCH)), 64'h0);

    model.write_register(REG_TIME, 32'd1000);
    model.write_register(REG_LIFETIME, 32'd100);
    model.write_register(REG_RETRY_CREDIT, 32'd2);
    model.write_register(REG_REPEAT_CREDIT, 32'd1);
    install_key(model, 4'd0, KEY0);
    check_value("KEY_VALID slot 0", 64'(model.read_register(REG_KEY_VALID)), 64'h1);
    check_value("KEY_DATA0 reads 0", 64'(model.read_register(REG_KEY_DATA0)), 64'h0);

    // framing
    verdict = model.framing_verdict(handle);
    model.count_verdict(verdict);
    tally(ACTION_DROP);
    check_verdict("FRAMING", verdict, verdict_word(handle, ACTION_DROP, REASON_FRAMING, 1'b0, 1'b0, 4'd0, 2'd0, 32'd0));

    // form, version and fields
    builder = new(1'b0);
    builder.first_byte_flip = 8'h40;
    expect_judge(model, "FORM fixed bit", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_FORM, 1'b0, 1'b0, 4'd0, 2'd0, 32'd0);
    builder = new(1'b1);
    builder.first_byte_flip = 8'h80;
    expect_judge(model, "FORM short header v2", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_FORM, 1'b1, 1'b0, 4'd0, 2'd0, 32'd0);
    builder = new(1'b0);
    builder.first_byte_flip = 8'h10;
    expect_judge(model, "FORM type v1", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_FORM, 1'b0, 1'b0, 4'd0, 2'd0, 32'd0);
    builder = new(1'b1);
    builder.first_byte_flip = 8'h10;
    expect_judge(model, "FORM type v2", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_FORM, 1'b1, 1'b0, 4'd0, 2'd0, 32'd0);

    builder = new(1'b0);
    builder.version = 32'hff00_001d;
    builder.protect = 1'b0;
    expect_judge(model, "VERSION", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_VERSION, 1'b0, 1'b0, 4'd0, 2'd0, 32'd0);
    builder.first_byte_flip = 8'h30;
    expect_judge(model, "VERSION before type", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_VERSION, 1'b0, 1'b0, 4'd0, 2'd0,
                 32'd0);

    builder = new(1'b0);
    builder.dcid = parse_hex("01020304050607");
    expect_judge(model, "FIELDS DCID 7", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_FIELDS, 1'b0, 1'b0, 4'd0, 2'd0, 32'd0);
    builder.dcid = parse_hex("0102030405060708090a0b0c0d0e0f101112131415");
    expect_judge(model, "FIELDS DCID 21", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_FIELDS, 1'b0, 1'b0, 4'd0, 2'd0, 32'd0);
    builder = new(1'b1);
    builder.scid = parse_hex("0102030405060708090a0b0c0d0e0f101112131415");
    expect_judge(model, "FIELDS SCID 21", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_FIELDS, 1'b1, 1'b0, 4'd0, 2'd0, 32'd0);
    builder = new(1'b0);
    builder.length_field = 19;
    expect_judge(model, "FIELDS Length 19", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_FIELDS, 1'b0, 1'b0, 4'd0, 2'd0, 32'd0);

    // header check
    builder = new(1'b0);
    builder.reserved_bits = 2'b10;
    expect_judge(model, "HEADER reserved", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_HEADER, 1'b0, 1'b0, 4'd0, 2'd3, 32'd0);
    builder = new(1'b0);
    builder.length_field = 20;
    expect_judge(model, "HEADER Length 20, pn 4", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_HEADER, 1'b0, 1'b0, 4'd0, 2'd3,
                 32'd0);
    builder.pn_length = 3;
    expect_judge(model, "Length 20, pn 3 passes", builder, ADDRESS_F, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd0, 2'd2,
                 32'd1000);
    builder = new(1'b0);
    builder.set_token(KEY0, 4'd0, 32'd950, ADDRESS_A);
    builder.reserved_bits = 2'b01;
    expect_judge(model, "HEADER with our token", builder, ADDRESS_A, ++handle, ACTION_DROP, REASON_HEADER, 1'b0, 1'b1, 4'd0, 2'd3,
                 32'd0);

    // Retry credit of one prefix
    expect_judge(model, "RETRY", plain, ADDRESS_A, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd0, 2'd3, 32'd1000);
    expect_judge(model, "RETRY same /48", plain, ADDRESS_A2, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd0, 2'd3, 32'd1000);
    expect_judge(model, "RATE", plain, ADDRESS_A, ++handle, ACTION_DROP, REASON_RATE, 1'b0, 1'b0, 4'd0, 2'd3, 32'd0);

    builder = new(1'b1);
    builder.dcid = parse_hex("0102030405060708090a0b0c0d0e0f1011121314");
    builder.scid = parse_hex("a1a2a3a4a5a6a7a8a9aaabacadaeafb0b1b2b3b4");
    builder.pn_length = 1;
    expect_judge(model, "RETRY v2, IDs of 20", builder, ADDRESS_B, ++handle, ACTION_RETRY, REASON_RETRY, 1'b1, 1'b0, 4'd0, 2'd0,
                 32'd1000);

    // foreign tokens are absent
    builder = new(1'b0);
    builder.set_foreign_token(40, TOKEN_FORMAT);
    expect_judge(model, "foreign token of 40", builder, ADDRESS_C, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd0, 2'd3,
                 32'd1000);
    builder.set_foreign_token(24, 8'ha6);
    expect_judge(model, "foreign token of 24", builder, ADDRESS_C, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd0, 2'd3,
                 32'd1000);

    // Sample past byte 127: a token of 90 puts the packet number at 113, one of 87 with a one-byte Length
    // at 109, and one of 85 with a two-byte Length at 108, which leaves the sample in bytes 112 to 127.
    builder = new(1'b0);
    builder.set_foreign_token(90, 8'h00);
    expect_judge(model, "RETRY_UNCHECKED", builder, ADDRESS_D, ++handle, ACTION_RETRY, REASON_RETRY_UNCHECKED, 1'b0, 1'b0, 4'd0,
                 2'd0, 32'd1000);
    expect_judge(model, "RETRY_UNCHECKED again", builder, ADDRESS_D, ++handle, ACTION_RETRY, REASON_RETRY_UNCHECKED, 1'b0, 1'b0, 4'd0,
                 2'd0, 32'd1000);
    expect_judge(model, "RATE unchecked", builder, ADDRESS_D, ++handle, ACTION_DROP, REASON_RATE, 1'b0, 1'b0, 4'd0, 2'd0, 32'd0);
    builder.set_foreign_token(87, 8'h00);
    builder.length_field = 5;
    expect_judge(model, "unchecked skips the Length check", builder, ADDRESS_D2, ++handle, ACTION_RETRY, REASON_RETRY_UNCHECKED,
                 1'b0, 1'b0, 4'd0, 2'd0, 32'd1000);
    builder.set_foreign_token(85, 8'h00);
    builder.length_field = 1100;
    expect_judge(model, "sample ending at byte 127", builder, ADDRESS_D3, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd0,
                 2'd3, 32'd1000);

    // token life
    token_e = new(1'b0);
    token_e.set_token(KEY0, 4'd0, 32'd950, ADDRESS_E);
    expect_judge(model, "TOKEN_NEW", token_e, ADDRESS_E, ++handle, ACTION_FORWARD, REASON_TOKEN_NEW, 1'b0, 1'b1, 4'd0, 2'd3, 32'd0);
    check_value("INSERTIONS after one", 64'(model.read_register(REG_INSERTIONS)), 64'h0000_0001);
    expect_judge(model, "TOKEN_REPEAT", token_e, ADDRESS_E, ++handle, ACTION_FORWARD, REASON_TOKEN_REPEAT, 1'b0, 1'b1, 4'd0, 2'd3,
                 32'd0);
    expect_judge(model, "REPLAY", token_e, ADDRESS_E, ++handle, ACTION_DROP, REASON_REPLAY, 1'b0, 1'b1, 4'd0, 2'd3, 32'd0);
    check_value("INSERTIONS unchanged by repeats", 64'(model.read_register(REG_INSERTIONS)), 64'h0000_0001);

    builder = new(1'b0);
    builder.set_token(KEY0, 4'd3, 32'd950, ADDRESS_E);
    expect_judge(model, "KEY invalid slot", builder, ADDRESS_E, ++handle, ACTION_DROP, REASON_KEY, 1'b0, 1'b1, 4'd3, 2'd3, 32'd0);
    builder.set_token(KEY0, 4'd0, 32'd950, ADDRESS_E);
    builder.token[1] = 8'h10;
    expect_judge(model, "KEY upper bits", builder, ADDRESS_E, ++handle, ACTION_DROP, REASON_KEY, 1'b0, 1'b1, 4'd0, 2'd3, 32'd0);
    builder.set_token(KEY0, 4'd0, 32'd950, ADDRESS_E);
    builder.token[23] = builder.token[23] ^ 8'h01;
    expect_judge(model, "TAG flipped bit", builder, ADDRESS_E, ++handle, ACTION_DROP, REASON_TAG, 1'b0, 1'b1, 4'd0, 2'd3, 32'd0);
    expect_judge(model, "TAG other prefix", token_e, ADDRESS_E2, ++handle, ACTION_DROP, REASON_TAG, 1'b0, 1'b1, 4'd0, 2'd3, 32'd0);

    builder.set_token(KEY0, 4'd0, 32'd899, ADDRESS_G);
    expect_judge(model, "EXPIRED age 101", builder, ADDRESS_G, ++handle, ACTION_DROP, REASON_EXPIRED, 1'b0, 1'b1, 4'd0, 2'd3, 32'd0);
    builder.set_token(KEY0, 4'd0, 32'd900, ADDRESS_G);
    expect_judge(model, "age 100 accepted", builder, ADDRESS_G, ++handle, ACTION_FORWARD, REASON_TOKEN_NEW, 1'b0, 1'b1, 4'd0, 2'd3,
                 32'd0);
    builder.set_token(KEY0, 4'd0, 32'd1001, ADDRESS_G);
    expect_judge(model, "EXPIRED issued later", builder, ADDRESS_G, ++handle, ACTION_DROP, REASON_EXPIRED, 1'b0, 1'b1, 4'd0, 2'd3,
                 32'd0);
    check_value("INSERTIONS after two", 64'(model.read_register(REG_INSERTIONS)), 64'h0000_0002);

    install_key(model, 4'd1, KEY1);
    token_j = new(1'b0);
    token_j.set_token(KEY1, 4'd1, 32'd990, ADDRESS_J);
    expect_judge(model, "EPOCH ahead", token_j, ADDRESS_J, ++handle, ACTION_DROP, REASON_EPOCH, 1'b0, 1'b1, 4'd1, 2'd3, 32'd0);

    // whole advance: E = 1, epoch 0 still live
    model.write_register(REG_COMMAND, 32'h1);
    check_value("EPOCH after advance", 64'(model.read_register(REG_EPOCH)), 64'h0001_0001);
    check_value("INSERTIONS after advance", 64'(model.read_register(REG_INSERTIONS)), 64'h0000_0002);
    expect_judge(model, "TOKEN_NEW slot 1", token_j, ADDRESS_J, ++handle, ACTION_FORWARD, REASON_TOKEN_NEW, 1'b0, 1'b1, 4'd1, 2'd3,
                 32'd0);
    check_value("INSERTIONS bank 1", 64'(model.read_register(REG_INSERTIONS)), 64'h0001_0002);
    expect_judge(model, "TOKEN_REPEAT after refill", token_e, ADDRESS_E, ++handle, ACTION_FORWARD, REASON_TOKEN_REPEAT, 1'b0, 1'b1,
                 4'd0, 2'd3, 32'd0);
    expect_judge(model, "REPLAY after refill", token_e, ADDRESS_E, ++handle, ACTION_DROP, REASON_REPLAY, 1'b0, 1'b1, 4'd0, 2'd3,
                 32'd0);
    expect_judge(model, "RETRY after refill", plain, ADDRESS_A, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd1, 2'd3,
                 32'd1000);

    // advance in steps
    model.advance_retire();
    check_value("EPOCH after retire", 64'(model.read_register(REG_EPOCH)), 64'h0000_0001);
    expect_judge(model, "EPOCH retired", token_e, ADDRESS_E, ++handle, ACTION_DROP, REASON_EPOCH, 1'b0, 1'b1, 4'd0, 2'd3, 32'd0);
    expect_judge(model, "RETRY during advance", plain, ADDRESS_A, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd1, 2'd3,
                 32'd1000);
    model.advance_finish();
    check_value("EPOCH after finish", 64'(model.read_register(REG_EPOCH)), 64'h0001_0002);
    check_value("INSERTIONS bank 0 cleared", 64'(model.read_register(REG_INSERTIONS)), 64'h0001_0000);
    expect_judge(model, "EPOCH two behind", token_e, ADDRESS_E, ++handle, ACTION_DROP, REASON_EPOCH, 1'b0, 1'b1, 4'd0, 2'd3, 32'd0);
    expect_judge(model, "TOKEN_REPEAT previous epoch", token_j, ADDRESS_J, ++handle, ACTION_FORWARD, REASON_TOKEN_REPEAT, 1'b0, 1'b1,
                 4'd1, 2'd3, 32'd0);

    install_key(model, 4'd2, KEY2);
    token_slot2 = new(1'b1);
    token_slot2.set_token(KEY2, 4'd2, 32'd1000, ADDRESS_H);
    expect_judge(model, "TOKEN_NEW v2 slot 2", token_slot2, ADDRESS_H, ++handle, ACTION_FORWARD, REASON_TOKEN_NEW, 1'b1, 1'b1, 4'd2,
                 2'd3, 32'd0);
    check_value("INSERTIONS bank 0 again", 64'(model.read_register(REG_INSERTIONS)), 64'h0001_0001);
    expect_judge(model, "RETRY v2 epoch 2", plain_v2, ADDRESS_H, ++handle, ACTION_RETRY, REASON_RETRY, 1'b1, 1'b0, 4'd2, 2'd3,
                 32'd1000);

    // prefixes: K = 0x0000_0000_01c0_0002 gives groups 0x002, 0x000, 0x007, so bucket 5
    check_value("bucket of 192.0.2.10", 64'(bucket_index(ADDRESS_V4A)), 64'd5);
    check_value("bucket of 192.0.2.200", 64'(bucket_index(ADDRESS_V4B)), 64'd5);
    // K = 0x0000_2001_0db8_000a gives groups 0x00a, 0x700, 0x436, 0x000, 0x002, so bucket 0x33e
    check_value("bucket of 2001:db8:a::1", 64'(bucket_index(ADDRESS_A)), 64'h33e);
    expect_judge(model, "RETRY IPv4", plain, ADDRESS_V4A, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd2, 2'd3, 32'd1000);
    expect_judge(model, "RETRY same /24", plain, ADDRESS_V4B, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd2, 2'd3, 32'd1000);
    expect_judge(model, "RATE IPv4", plain, ADDRESS_V4A, ++handle, ACTION_DROP, REASON_RATE, 1'b0, 1'b0, 4'd0, 2'd3, 32'd0);
    expect_judge(model, "RETRY other /24", plain, ADDRESS_V4C, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd2, 2'd3,
                 32'd1000);

    // registers and counters
    check_value("KEY_VALID three slots", 64'(model.read_register(REG_KEY_VALID)), 64'h7);
    check_value("TIME", 64'(model.read_register(REG_TIME)), 64'd1000);
    check_value("LIFETIME", 64'(model.read_register(REG_LIFETIME)), 64'd100);
    check_value("RETRY_CREDIT", 64'(model.read_register(REG_RETRY_CREDIT)), 64'd2);
    check_value("REPEAT_CREDIT", 64'(model.read_register(REG_REPEAT_CREDIT)), 64'd1);
    check_value("COMMAND reads 0", 64'(model.read_register(REG_COMMAND)), 64'd0);
    check_value("address 0x0F reads 0", 64'(model.read_register(8'h0f)), 64'd0);
    check_value("COUNT_FORWARD", 64'(model.read_register(REG_COUNT_FORWARD)), 64'(expected_forward));
    check_value("COUNT_RETRY", 64'(model.read_register(REG_COUNT_RETRY)), 64'(expected_retry));
    check_value("COUNT_DROP", 64'(model.read_register(REG_COUNT_DROP)), 64'(expected_drop));
    $display("verdicts: %0d forward, %0d Retry, %0d drop", expected_forward, expected_retry, expected_drop);

    // A decision refills a stale bucket even when it drops for EPOCH, and a HEADER drop never reads the bucket.
    // The credit register changes between the drop and the next packet, so the refill shows in the verdicts.
    model.write_register(REG_RETRY_CREDIT, 32'd5);
    builder = new(1'b0);
    builder.reserved_bits = 2'b11;
    expect_judge(model, "HEADER leaves bucket stale", builder, ADDRESS_L, ++handle, ACTION_DROP, REASON_HEADER, 1'b0, 1'b0, 4'd0,
                 2'd3, 32'd0);
    builder = new(1'b0);
    builder.set_token(KEY0, 4'd0, 32'd950, ADDRESS_K);
    expect_judge(model, "EPOCH refills bucket", builder, ADDRESS_K, ++handle, ACTION_DROP, REASON_EPOCH, 1'b0, 1'b1, 4'd0, 2'd3,
                 32'd0);
    model.write_register(REG_RETRY_CREDIT, 32'd1);
    expect_judge(model, "RETRY from the EPOCH refill", plain, ADDRESS_K, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd2, 2'd3,
                 32'd1000);
    expect_judge(model, "RETRY again from the EPOCH refill", plain, ADDRESS_K, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd2,
                 2'd3, 32'd1000);
    expect_judge(model, "RETRY after the HEADER drop", plain, ADDRESS_L, ++handle, ACTION_RETRY, REASON_RETRY, 1'b0, 1'b0, 4'd2, 2'd3,
                 32'd1000);
    expect_judge(model, "RATE after the HEADER drop", plain, ADDRESS_L, ++handle, ACTION_DROP, REASON_RATE, 1'b0, 1'b0, 4'd0, 2'd3,
                 32'd0);

    // core reset
    model.core_reset();
    check_value("STATUS after core reset", 64'(model.read_register(REG_STATUS)), 64'h1);
    check_value("KEY_VALID after core reset", 64'(model.read_register(REG_KEY_VALID)), 64'h0);
    check_value("EPOCH after core reset", 64'(model.read_register(REG_EPOCH)), 64'h0);
    check_value("INSERTIONS after core reset", 64'(model.read_register(REG_INSERTIONS)), 64'h0);
    check_value("COUNT_DROP after core reset", 64'(model.read_register(REG_COUNT_DROP)), 64'h0);
    check_value("TIME after core reset", 64'(model.read_register(REG_TIME)), 64'h0);
    model.write_register(REG_TIME, 32'd1000);
    model.write_register(REG_LIFETIME, 32'd100);
    expect_judge(model, "KEY after core reset", token_e, ADDRESS_E, ++handle, ACTION_DROP, REASON_KEY, 1'b0, 1'b1, 4'd0, 2'd3, 32'd0);
    expect_judge(model, "RATE with credit reset", plain, ADDRESS_A, ++handle, ACTION_DROP, REASON_RATE, 1'b0, 1'b0, 4'd0, 2'd3, 32'd0);
    install_key(model, 4'd0, KEY0);
    expect_judge(model, "TOKEN_NEW after core reset", token_e, ADDRESS_E, ++handle, ACTION_FORWARD, REASON_TOKEN_NEW, 1'b0, 1'b1,
                 4'd0, 2'd3, 32'd0);
  endtask

  initial begin
    string vectors_path;
    string cross_path;

    if (!$value$plusargs("vectors=%s", vectors_path)) begin
      vectors_path = "tests/cases/model_vectors.txt";
    end
    if (!$value$plusargs("cross=%s", cross_path)) begin
      cross_path = "build/model/cross_check.txt";
    end

    run_file(vectors_path);
    run_file(cross_path);
    judge_tests();

    if (failures != 0) begin
      $fatal(1, "model_tb: %0d of %0d checks failed", failures, checks);
    end
    $display("PASS model_tb: %0d checks", checks);
    $finish;
  end

endmodule
