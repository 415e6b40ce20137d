// Stimulus for the Tilcara-QIV testbench: random numbers, clients and Initial packets
package tilcara_tb_pkg;

  import tilcara_pkg::*;
  import tilcara_model_pkg::*;

  // xorshift64*, so that a seed gives the same traffic in every simulator
  class bench_random;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 64'h0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(input int count);
      logic [63:0] value;
      if (count <= 1) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % 32'(count));
    endfunction

    function int between(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function byte unsigned next_byte();
      logic [63:0] value;
      value = next();
      return value[47:40];
    endfunction

    function logic [127:0] next128();
      return {next(), next()};
    endfunction
  endclass

  // Addresses and prefixes
  function automatic logic [127:0] ipv4_address(input logic [31:0] address);
    return {80'h0, 16'hffff, address};
  endfunction

  function automatic bit is_ipv4(input logic [127:0] address);
    return address[127:32] == {80'h0, 16'hffff};
  endfunction

  function automatic logic [63:0] prefix_key(input logic [127:0] address);
    if (is_ipv4(address)) begin
      return {40'h00_0000_0001, address[31:8]};
    end
    return {16'h0000, address[127:80]};
  endfunction

  function automatic logic [10:0] prefix_bucket(input logic [127:0] address);
    logic [63:0] key;
    key = prefix_key(address);
    return key[10:0] ^ key[21:11] ^ key[32:22] ^ key[43:33] ^ key[54:44] ^ {2'b00, key[63:55]};
  endfunction

  function automatic logic [127:0] random_address(input bench_random random, input bit ipv6);
    logic [127:0] address;
    address = random.next128();
    if (!ipv6) begin
      return ipv4_address(address[31:0]);
    end
    address[127:124] = 4'h2;
    return address;
  endfunction

  // Another host of the same prefix
  function automatic logic [127:0] neighbour_address(input bench_random random, input logic [127:0] address);
    logic [127:0] result;
    result = address;
    if (is_ipv4(address)) begin
      result[7:0] = address[7:0] ^ 8'(random.between(1, 255));
    end else begin
      result[79:0] = address[79:0] ^ 80'(random.next128()) ^ 80'h1;
    end
    return result;
  endfunction

  // The low eleven bits of the prefix key are free in both forms, so they can be set to reach any bucket.
  function automatic logic [127:0] address_in_bucket(input bench_random random, input bit ipv6, input logic [10:0] bucket);
    logic [127:0] address;
    logic [10:0] offset;
    address = random_address(random, ipv6);
    offset = prefix_bucket(address) ^ bucket;
    if (ipv6) begin
      address[90:80] = address[90:80] ^ offset;
    end else begin
      address[18:8] = address[18:8] ^ offset;
    end
    return address;
  endfunction

  function automatic void random_bytes(input bench_random random, input int count, output byte_array result);
    result = new[count];
    foreach (result[index]) begin
      result[index] = random.next_byte();
    end
  endfunction

  // One QUIC long-header packet, as its first 128 bytes. Fields that reach past byte 127 are cut.
  class initial_packet;
    logic [31:0] version;
    bit long_header;
    bit fixed_bit;
    int packet_type;
    logic [1:0] reserved_bits;
    int pn_length;
    logic [31:0] packet_number;
    byte_array dcid;
    int dcid_length_field;
    byte_array scid;
    int scid_length_field;
    byte_array token;
    longint token_length_field;
    int token_length_width;
    longint length_field;
    int length_width;
    bit protect;

    byte unsigned bytes [128];
    int cursor;
    int pn_offset;
    bit sample_inside;

    function new();
      version = VERSION_1;
      long_header = 1'b1;
      fixed_bit = 1'b1;
      packet_type = -1;
      reserved_bits = 2'b00;
      pn_length = 1;
      packet_number = 0;
      dcid = new[8];
      dcid_length_field = -1;
      scid = new[0];
      scid_length_field = -1;
      token = new[0];
      token_length_field = -1;
      token_length_width = 0;
      length_field = -1;
      length_width = 2;
      protect = 1'b1;
    endfunction

    function bit is_v2();
      return version == VERSION_2;
    endfunction

    function void put(input byte unsigned value);
      if (cursor < 128) begin
        bytes[cursor] = value;
      end
      cursor++;
    endfunction

    // RFC 9000, section 16
    function void put_varint(input longint unsigned value, input int width);
      int size;
      size = width;
      if (size == 0) begin
        size = value < 64 ? 1 : value < 16384 ? 2 : value < 64'h4000_0000 ? 4 : 8;
      end
      for (int index = size - 1; index >= 0; index--) begin
        logic [7:0] part;
        part = 8'(value >> (8 * index));
        if (index == size - 1) begin
          part[7:6] = size == 1 ? 2'd0 : size == 2 ? 2'd1 : size == 4 ? 2'd2 : 2'd3;
        end
        put(part);
      end
    endfunction

    function void build(input bench_random random);
      logic [7:0] first;
      int type_bits;
      int length_start;
      logic [127:0] hp_key;

      foreach (bytes[index]) begin
        bytes[index] = random.next_byte();
      end
      cursor = 0;

      type_bits = packet_type >= 0 ? packet_type : (is_v2() ? 1 : 0);
      first = {long_header, fixed_bit, 2'(type_bits), reserved_bits, 2'(pn_length - 1)};
      put(first);
      for (int index = 3; index >= 0; index--) begin
        put(version[8 * index +: 8]);
      end

      put(8'(dcid_length_field >= 0 ? dcid_length_field : dcid.size()));
      foreach (dcid[index]) begin
        put(dcid[index]);
      end
      put(8'(scid_length_field >= 0 ? scid_length_field : scid.size()));
      foreach (scid[index]) begin
        put(scid[index]);
      end

      put_varint(token_length_field >= 0 ? token_length_field : longint'(token.size()), token_length_width);
      foreach (token[index]) begin
        put(token[index]);
      end

      // Length covers the packet number and the payload of a 1,200-byte datagram
      length_start = cursor;
      if (length_field < 0) begin
        length_field = longint'(1200 - length_start - 2);
      end
      put_varint(length_field, length_width);

      pn_offset = cursor;
      for (int index = pn_length - 1; index >= 0; index--) begin
        put(packet_number[8 * index +: 8]);
      end

      sample_inside = pn_offset + 20 <= 128;
      if (protect && sample_inside) begin
        hp_key = initial_hp_key(is_v2(), dcid);
        protect_header(hp_key, bytes, pn_offset, pn_length);
      end
    endfunction

    function logic [511:0] beat(input int index);
      logic [511:0] data;
      for (int position = 0; position < 64; position++) begin
        data[8 * position +: 8] = bytes[64 * index + position];
      end
      return data;
    endfunction
  endclass

  // A client behind one source address, with its connection IDs and, after a Retry, its token
  class quic_client;
    logic [127:0] address;
    logic [15:0] port;
    bit v2;
    byte_array original_dcid;
    byte_array retry_dcid;
    byte_array scid;
    byte unsigned token [24];
    bit has_token;
    logic [31:0] next_packet_number;

    function new(input bench_random random, input logic [127:0] client_address, input bit use_v2,
                 input int dcid_length);
      address = client_address;
      port = 16'(random.between(1024, 65535));
      v2 = use_v2;
      random_bytes(random, dcid_length, original_dcid);
      random_bytes(random, random.chance(50) ? 8 : random.between(8, 20), retry_dcid);
      random_bytes(random, random.chance(30) ? 0 : random.between(1, 20), scid);
      has_token = 1'b0;
      next_packet_number = 0;
    endfunction

    // The egress makes the token of our Retry, over the ID that the client will use next.
    function void take_retry(input logic [127:0] key, input logic [3:0] slot, input logic [31:0] issue_time);
      make_token(key, slot, issue_time, address, port, retry_dcid, token);
      has_token = 1'b1;
    endfunction

    function initial_packet initial_without_token(input bench_random random);
      initial_packet packet;
      packet = new();
      packet.version = v2 ? VERSION_2 : VERSION_1;
      packet.dcid = original_dcid;
      packet.scid = scid;
      packet.pn_length = random.between(1, 4);
      packet.packet_number = next_packet_number;
      next_packet_number++;
      return packet;
    endfunction

    function initial_packet initial_with_token(input bench_random random);
      initial_packet packet;
      packet = initial_without_token(random);
      packet.dcid = retry_dcid;
      packet.token = new[24];
      foreach (token[index]) begin
        packet.token[index] = token[index];
      end
      return packet;
    endfunction
  endclass

  // Reason code 15 is never given, so it marks a packet without an expected reason
  localparam logic [3:0] NO_INTENT = 4'hf;

  // Expected outcome of a run of packets, in the order of their verdicts. A token group is one token
  // of one prefix: new once, then repeated while the repeated-token credit lasts, then a replay. A
  // Retry group is the tokenless packets of one prefix: a Retry while the Retry credit lasts, then RATE.
  class intent_group;
    string name;
    bit tokens;
    int credit;
    bit inserted;

    function new(input string group_name, input bit token_group, input int start_credit);
      name = group_name;
      tokens = token_group;
      credit = start_credit;
      inserted = 1'b0;
    endfunction

    function logic [3:0] next_reason(input bit checked);
      if (tokens) begin
        if (!inserted) begin
          inserted = 1'b1;
          return REASON_TOKEN_NEW;
        end
        if (credit > 0) begin
          credit--;
          return REASON_TOKEN_REPEAT;
        end
        return REASON_REPLAY;
      end
      if (credit > 0) begin
        credit--;
        return checked ? REASON_RETRY : REASON_RETRY_UNCHECKED;
      end
      return REASON_RATE;
    endfunction
  endclass

  // One packet as the scoreboard keeps it, from its acceptance to its verdict
  class packet_record;
    byte unsigned bytes [128];
    logic [159:0] sideband;
    bit framing;
    bit checked;
    logic [3:0] intent;
    intent_group group;
    bit retire_invariant;
    bit switch_invariant;
    longint accept_cycle;
    string label;

    // A token of a slot whose key is installed again while it is in flight, minted under one key
    bit key_choice;
    logic [3:0] choice_slot;
    logic [127:0] old_key;
    logic [127:0] new_key;
    bit minted_new;
    bit used_new;

    // A token checked long before its decision, with the key, time and lifetime of its check
    bit check_kept;
    logic [3:0] check_slot;
    logic [127:0] check_key;
    logic [15:0] check_key_epoch;
    logic [31:0] check_time;
    logic [31:0] check_lifetime;

    // A Retry decided while software moves the epoch and TIME on. Its verdict carries the epoch's
    // low bits and TIME of its decision, which tell the state to judge it in.
    bit stamp_choice;

    function new();
      framing = 1'b0;
      checked = 1'b0;
      intent = NO_INTENT;
      group = null;
      retire_invariant = 1'b0;
      switch_invariant = 1'b0;
      accept_cycle = 0;
      label = "";
      key_choice = 1'b0;
      minted_new = 1'b0;
      used_new = 1'b0;
      check_kept = 1'b0;
      stamp_choice = 1'b0;
    endfunction

    function logic [15:0] handle();
      return sideband[159:144];
    endfunction
  endclass

  class beat_item;
    logic [511:0] data;
    bit last;
    logic [159:0] sideband;
    int gap;
    packet_record record;

    function new(input logic [511:0] beat_data, input bit beat_last, input logic [159:0] beat_sideband,
                 input packet_record beat_record);
      data = beat_data;
      last = beat_last;
      sideband = beat_sideband;
      gap = 0;
      record = beat_record;
    endfunction
  endclass

endpackage
