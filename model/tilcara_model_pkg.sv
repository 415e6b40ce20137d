// Reference model of Tilcara-QIV, written from doc/interface.rst
package tilcara_model_pkg;

  import tilcara_pkg::*;

  typedef byte unsigned byte_array[];

  // Initial salts (RFC 9001, section 5.2, and RFC 9369, section 3.3.1)
  localparam logic [159:0] INITIAL_SALT_V1 = 160'h38762cf7f55934b34d179ae6a4c80cadccbb7f0a;
  localparam logic [159:0] INITIAL_SALT_V2 = 160'h0dede3def700a6db819381be6e269dcbf9bd2ed9;

  localparam int BUCKETS = 2048;
  localparam int FILTER_TABLES = 4;
  localparam int FILTER_ROWS = 256;

  // Byte strings
  function automatic byte_array bytes_of(input logic [255:0] value, input int count);
    byte_array result;
    result = new[count];
    for (int index = 0; index < count; index++) begin
      result[index] = value[255 - 8 * index -: 8];
    end
    return result;
  endfunction

  function automatic byte_array concatenate(input byte unsigned head[], input byte unsigned tail[]);
    byte_array result;
    result = new[head.size() + tail.size()];
    foreach (head[index]) begin
      result[index] = head[index];
    end
    foreach (tail[index]) begin
      result[head.size() + index] = tail[index];
    end
    return result;
  endfunction

  // Primitives
  // They are static methods of one class, because a simulator may inline a package function at every call,
  // which for these would multiply the compiled model many times. The package functions below are the interface.
  class crypto;

    // Constant tables
    // The SHA-256 constants and the AES S-box are computed from their definitions on first use, so
    // that no table has to be typed in. The published vectors check the result.
    static logic [31:0] sha256_round_constant [64];
    static logic [31:0] sha256_initial_state [8];
    static byte unsigned aes_sbox [256];
    static bit tables_ready = 1'b0;

    static function byte unsigned xtime(input byte unsigned value);
      return 8'((value << 1) ^ (value[7] ? 8'h1b : 8'h00));
    endfunction

    static function byte unsigned rotate_byte(input byte unsigned value, input int amount);
      return 8'((value << amount) | (value >> (8 - amount)));
    endfunction

    // floor of the degree-th root, for roots below 2^41
    static function logic [63:0] integer_root(input logic [127:0] value, input int degree);
      logic [63:0] root;
      logic [63:0] candidate;
      logic [127:0] power;
      root = '0;
      for (int bit_index = 40; bit_index >= 0; bit_index--) begin
        candidate = root | (64'd1 << bit_index);
        power = 128'(candidate);
        for (int step = 1; step < degree; step++) begin
          power = power * 128'(candidate);
        end
        if (power <= value) begin
          root = candidate;
        end
      end
      return root;
    endfunction

    static function void build_tables();
      int prime_count;
      bit is_prime;
      byte unsigned power_of_three [256];
      byte unsigned log_of [256];
      byte unsigned value;
      byte unsigned inverse;

      if (tables_ready) begin
        return;
      end

      // fractional bits of square and cube roots of the first primes (FIPS 180-4, 4.2.2 and 5.3.3)
      prime_count = 0;
      for (int candidate = 2; prime_count < 64; candidate++) begin
        is_prime = 1'b1;
        for (int divisor = 2; divisor * divisor <= candidate; divisor++) begin
          if (candidate % divisor == 0) begin
            is_prime = 1'b0;
          end
        end
        if (is_prime) begin
          sha256_round_constant[prime_count] = 32'(integer_root(128'(candidate) << 96, 3));
          if (prime_count < 8) begin
            sha256_initial_state[prime_count] = 32'(integer_root(128'(candidate) << 64, 2));
          end
          prime_count++;
        end
      end

      // S-box: inverse in GF(2^8) through powers of 3, then the affine map (FIPS-197, 5.1.1)
      value = 8'h01;
      for (int exponent = 0; exponent < 255; exponent++) begin
        power_of_three[exponent] = value;
        log_of[value] = 8'(exponent);
        value = value ^ xtime(value);
      end
      for (int index = 0; index < 256; index++) begin
        if (index == 0) begin
          inverse = 8'h00;
        end else begin
          inverse = power_of_three[(255 - int'(log_of[index])) % 255];
        end
        aes_sbox[index] = inverse ^ rotate_byte(inverse, 1) ^ rotate_byte(inverse, 2)
                          ^ rotate_byte(inverse, 3) ^ rotate_byte(inverse, 4) ^ 8'h63;
      end

      tables_ready = 1'b1;
    endfunction

    // SHA-256 (FIPS 180-4)
    static function logic [31:0] rotate_right(input logic [31:0] value, input int amount);
      return (value >> amount) | (value << (32 - amount));
    endfunction

    static function logic [255:0] sha256_compress(input logic [255:0] state, input logic [511:0] block);
      logic [31:0] schedule [64];
      logic [31:0] a, b, c, d, e, f, g, h;
      logic [31:0] sum1;
      logic [31:0] sum2;
      logic [31:0] small_sigma0;
      logic [31:0] small_sigma1;

      build_tables();

      // message schedule
      for (int t = 0; t < 16; t++) begin
        schedule[t] = block[511 - 32 * t -: 32];
      end
      for (int t = 16; t < 64; t++) begin
        small_sigma0 = rotate_right(schedule[t - 15], 7) ^ rotate_right(schedule[t - 15], 18) ^ (schedule[t - 15] >> 3);
        small_sigma1 = rotate_right(schedule[t - 2], 17) ^ rotate_right(schedule[t - 2], 19) ^ (schedule[t - 2] >> 10);
        schedule[t] = small_sigma1 + schedule[t - 7] + small_sigma0 + schedule[t - 16];
      end

      // rounds
      {a, b, c, d, e, f, g, h} = state;
      for (int t = 0; t < 64; t++) begin
        sum1 = h + (rotate_right(e, 6) ^ rotate_right(e, 11) ^ rotate_right(e, 25)) + ((e & f) ^ (~e & g))
               + sha256_round_constant[t] + schedule[t];
        sum2 = (rotate_right(a, 2) ^ rotate_right(a, 13) ^ rotate_right(a, 22)) + ((a & b) ^ (a & c) ^ (b & c));
        h = g;
        g = f;
        f = e;
        e = d + sum1;
        d = c;
        c = b;
        b = a;
        a = sum1 + sum2;
      end

      return {state[255:224] + a, state[223:192] + b, state[191:160] + c, state[159:128] + d,
              state[127:96] + e, state[95:64] + f, state[63:32] + g, state[31:0] + h};
    endfunction

    static function logic [255:0] sha256(input byte unsigned message[]);
      int length;
      int block_count;
      logic [63:0] bit_length;
      byte_array padded;
      logic [255:0] state;
      logic [511:0] block;

      build_tables();
      length = message.size();
      block_count = (length + 9 + 63) / 64;
      bit_length = 64'(length) * 8;

      // padding
      padded = new[64 * block_count];
      foreach (padded[index]) begin
        padded[index] = 8'h00;
      end
      foreach (message[index]) begin
        padded[index] = message[index];
      end
      padded[length] = 8'h80;
      for (int index = 0; index < 8; index++) begin
        padded[64 * block_count - 8 + index] = bit_length[63 - 8 * index -: 8];
      end

      state = {sha256_initial_state[0], sha256_initial_state[1], sha256_initial_state[2], sha256_initial_state[3],
               sha256_initial_state[4], sha256_initial_state[5], sha256_initial_state[6], sha256_initial_state[7]};
      for (int block_index = 0; block_index < block_count; block_index++) begin
        for (int index = 0; index < 64; index++) begin
          block[511 - 8 * index -: 8] = padded[64 * block_index + index];
        end
        state = sha256_compress(state, block);
      end
      return state;
    endfunction

    // HMAC (RFC 2104) and HKDF (RFC 5869, RFC 8446 section 7.1)
    static function logic [255:0] hmac_sha256(input byte unsigned key[], input byte unsigned message[]);
      byte_array key_block;
      byte_array inner_pad;
      byte_array outer_pad;
      logic [255:0] key_digest;
      logic [255:0] inner_digest;

      key_block = new[64];
      foreach (key_block[index]) begin
        key_block[index] = 8'h00;
      end
      if (key.size() > 64) begin
        key_digest = sha256(key);
        for (int index = 0; index < 32; index++) begin
          key_block[index] = key_digest[255 - 8 * index -: 8];
        end
      end else begin
        foreach (key[index]) begin
          key_block[index] = key[index];
        end
      end

      inner_pad = new[64];
      outer_pad = new[64];
      foreach (key_block[index]) begin
        inner_pad[index] = key_block[index] ^ 8'h36;
        outer_pad[index] = key_block[index] ^ 8'h5c;
      end
      inner_digest = sha256(concatenate(inner_pad, message));
      return sha256(concatenate(outer_pad, bytes_of(inner_digest, 32)));
    endfunction

    // First output block of HKDF-Expand-Label with an empty context, so lengths up to 32 bytes
    static function logic [255:0] hkdf_expand_label(input logic [255:0] secret, input string label, input int length);
      string full_label;
      byte_array info;
      int label_length;

      full_label = {"tls13 ", label};
      label_length = full_label.len();
      info = new[label_length + 5];
      info[0] = 8'(length >> 8);
      info[1] = 8'(length);
      info[2] = 8'(label_length);
      for (int index = 0; index < label_length; index++) begin
        info[3 + index] = full_label[index];
      end
      info[3 + label_length] = 8'h00;
      info[4 + label_length] = 8'h01;
      return hmac_sha256(bytes_of(secret, 32), info);
    endfunction

    // Client Initial header-protection key (RFC 9001, section 5.2, and RFC 9369, section 3.3)
    static function logic [127:0] initial_hp_key(input bit v2, input byte unsigned dcid[]);
      logic [255:0] initial_secret;
      logic [255:0] client_secret;

      initial_secret = hmac_sha256(bytes_of({v2 ? INITIAL_SALT_V2 : INITIAL_SALT_V1, 96'h0}, 20), dcid);
      client_secret = hkdf_expand_label(initial_secret, "client in", 32);
      return 128'(hkdf_expand_label(client_secret, v2 ? "quicv2 hp" : "quic hp", 16) >> 128);
    endfunction

    // AES-128 (FIPS-197), byte 0 of a block in bits 127:120, bytes in column order
    static function logic [31:0] sub_word(input logic [31:0] word);
      return {aes_sbox[word[31:24]], aes_sbox[word[23:16]], aes_sbox[word[15:8]], aes_sbox[word[7:0]]};
    endfunction

    static function void aes128_expand_key(input logic [127:0] key, output logic [127:0] round_keys [11]);
      logic [31:0] words [44];
      logic [31:0] temporary;
      byte unsigned round_constant;

      build_tables();
      round_constant = 8'h01;
      for (int index = 0; index < 4; index++) begin
        words[index] = key[127 - 32 * index -: 32];
      end
      for (int index = 4; index < 44; index++) begin
        temporary = words[index - 1];
        if (index % 4 == 0) begin
          temporary = sub_word({temporary[23:0], temporary[31:24]}) ^ {round_constant, 24'h000000};
          round_constant = xtime(round_constant);
        end
        words[index] = words[index - 4] ^ temporary;
      end
      for (int round = 0; round < 11; round++) begin
        round_keys[round] = {words[4 * round], words[4 * round + 1], words[4 * round + 2], words[4 * round + 3]};
      end
    endfunction

    static function logic [127:0] sub_bytes(input logic [127:0] state);
      logic [127:0] result;
      for (int index = 0; index < 16; index++) begin
        result[127 - 8 * index -: 8] = aes_sbox[state[127 - 8 * index -: 8]];
      end
      return result;
    endfunction

    static function logic [127:0] shift_rows(input logic [127:0] state);
      logic [127:0] result;
      int source;
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          source = 4 * ((column + row) % 4) + row;
          result[127 - 8 * (4 * column + row) -: 8] = state[127 - 8 * source -: 8];
        end
      end
      return result;
    endfunction

    static function logic [127:0] mix_columns(input logic [127:0] state);
      logic [127:0] result;
      byte unsigned a0, a1, a2, a3;
      for (int column = 0; column < 4; column++) begin
        {a0, a1, a2, a3} = state[127 - 32 * column -: 32];
        result[127 - 32 * column -: 32] = {
          xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3,
          a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
          a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
          xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3)};
      end
      return result;
    endfunction

    static function logic [127:0] aes128_encrypt_expanded(input logic [127:0] round_keys [11], input logic [127:0] block);
      logic [127:0] state;
      state = block ^ round_keys[0];
      for (int round = 1; round <= 10; round++) begin
        state = shift_rows(sub_bytes(state));
        if (round < 10) begin
          state = mix_columns(state);
        end
        state = state ^ round_keys[round];
      end
      return state;
    endfunction

    static function logic [127:0] aes128_encrypt(input logic [127:0] key, input logic [127:0] block);
      logic [127:0] round_keys [11];
      aes128_expand_key(key, round_keys);
      return aes128_encrypt_expanded(round_keys, block);
    endfunction

    // AES-CMAC (RFC 4493)
    static function logic [127:0] cmac_double(input logic [127:0] value);
      return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
    endfunction

    static function logic [127:0] aes128_cmac(input logic [127:0] key, input byte unsigned message[]);
      logic [127:0] round_keys [11];
      logic [127:0] subkey1;
      logic [127:0] subkey2;
      logic [127:0] chain;
      logic [127:0] block;
      int length;
      int block_count;
      int position;
      bit last_complete;

      aes128_expand_key(key, round_keys);
      subkey1 = cmac_double(aes128_encrypt_expanded(round_keys, 128'h0));
      subkey2 = cmac_double(subkey1);

      length = message.size();
      block_count = (length + 15) / 16;
      if (block_count == 0) begin
        block_count = 1;
      end
      last_complete = (length != 0) && (length % 16 == 0);

      chain = '0;
      for (int block_index = 0; block_index < block_count; block_index++) begin
        block = '0;
        for (int index = 0; index < 16; index++) begin
          position = 16 * block_index + index;
          if (position < length) begin
            block[127 - 8 * index -: 8] = message[position];
          end else if (position == length) begin
            block[127 - 8 * index -: 8] = 8'h80;
          end
        end
        if (block_index == block_count - 1) begin
          block = block ^ (last_complete ? subkey1 : subkey2);
        end
        chain = aes128_encrypt_expanded(round_keys, chain ^ block);
      end
      return chain;
    endfunction

    // Token tag over the 48-byte CMAC message
    static function logic [127:0] token_tag(input logic [127:0] key, input logic [127:0] address, input logic [15:0] port,
                                            input logic [63:0] token_head, input byte unsigned dcid[]);
      byte_array message;
      message = new[48];
      foreach (message[index]) begin
        message[index] = 8'h00;
      end
      for (int index = 0; index < 16; index++) begin
        message[index] = address[127 - 8 * index -: 8];
      end
      message[16] = port[15:8];
      message[17] = port[7:0];
      for (int index = 0; index < 8; index++) begin
        message[18 + index] = token_head[63 - 8 * index -: 8];
      end
      message[26] = 8'(dcid.size());
      for (int index = 0; index < dcid.size() && index < 20; index++) begin
        message[27 + index] = dcid[index];
      end
      return aes128_cmac(key, message);
    endfunction

    static function void make_token(input logic [127:0] key, input logic [3:0] slot, input logic [31:0] issue_time,
                                    input logic [127:0] address, input logic [15:0] port, input byte unsigned dcid[],
                                    output byte unsigned token[24]);
      logic [63:0] token_head;
      logic [127:0] tag;
      token_head = {TOKEN_FORMAT, 4'h0, slot, issue_time, 16'h0000};
      tag = token_tag(key, address, port, token_head, dcid);
      for (int index = 0; index < 8; index++) begin
        token[index] = token_head[63 - 8 * index -: 8];
      end
      for (int index = 0; index < 16; index++) begin
        token[8 + index] = tag[127 - 8 * index -: 8];
      end
    endfunction

    // Long-header protection (RFC 9001, section 5.4.1)
    static function void protect_header(input logic [127:0] hp_key, inout byte unsigned packet[128],
                                        input int pn_offset, input int pn_length);
      logic [127:0] sample;
      logic [127:0] mask;
      for (int index = 0; index < 16; index++) begin
        sample[127 - 8 * index -: 8] = packet[pn_offset + 4 + index];
      end
      mask = aes128_encrypt(hp_key, sample);
      packet[0] = packet[0] ^ {4'h0, mask[123:120]};
      for (int index = 0; index < pn_length; index++) begin
        packet[pn_offset + index] = packet[pn_offset + index] ^ mask[119 - 8 * index -: 8];
      end
    endfunction

  endclass

  // Interface to the primitives
  function automatic logic [255:0] sha256(input byte unsigned message[]);
    return crypto::sha256(message);
  endfunction

  function automatic logic [255:0] hmac_sha256(input byte unsigned key[], input byte unsigned message[]);
    return crypto::hmac_sha256(key, message);
  endfunction

  function automatic logic [255:0] hkdf_expand_label(input logic [255:0] secret, input string label, input int length);
    return crypto::hkdf_expand_label(secret, label, length);
  endfunction

  function automatic logic [127:0] initial_hp_key(input bit v2, input byte unsigned dcid[]);
    return crypto::initial_hp_key(v2, dcid);
  endfunction

  function automatic logic [127:0] aes128_encrypt(input logic [127:0] key, input logic [127:0] block);
    return crypto::aes128_encrypt(key, block);
  endfunction

  function automatic logic [127:0] cmac_double(input logic [127:0] value);
    return crypto::cmac_double(value);
  endfunction

  function automatic logic [127:0] aes128_cmac(input logic [127:0] key, input byte unsigned message[]);
    return crypto::aes128_cmac(key, message);
  endfunction

  function automatic logic [127:0] token_tag(input logic [127:0] key, input logic [127:0] address, input logic [15:0] port,
                                             input logic [63:0] token_head, input byte unsigned dcid[]);
    return crypto::token_tag(key, address, port, token_head, dcid);
  endfunction

  function automatic void make_token(input logic [127:0] key, input logic [3:0] slot, input logic [31:0] issue_time,
                                     input logic [127:0] address, input logic [15:0] port, input byte unsigned dcid[],
                                     output byte unsigned token[24]);
    crypto::make_token(key, slot, issue_time, address, port, dcid, token);
  endfunction

  function automatic void protect_header(input logic [127:0] hp_key, inout byte unsigned packet[128],
                                         input int pn_offset, input int pn_length);
    crypto::protect_header(hp_key, packet, pn_offset, pn_length);
  endfunction

  // Prefix bucket
  function automatic logic [10:0] bucket_index(input logic [127:0] address);
    logic [63:0] prefix_key;
    if (address[127:32] == 96'h0000_0000_0000_0000_0000_ffff) begin
      prefix_key = {40'h00_0000_0001, 24'(address >> 8)};
    end else begin
      prefix_key = {16'h0000, address[127:80]};
    end
    return prefix_key[10:0] ^ prefix_key[21:11] ^ prefix_key[32:22] ^ prefix_key[43:33] ^ prefix_key[54:44]
           ^ {2'b00, prefix_key[63:55]};
  endfunction

  // Variable-length integer (RFC 9000, section 16), whose width its first byte gives
  function automatic int varint_width(input byte unsigned first_byte);
    return 1 << (first_byte >> 6);
  endfunction

  function automatic longint unsigned varint_value(input byte unsigned packet[128], input int position);
    longint unsigned value;
    value = 64'(packet[position][5:0]);
    for (int index = 1; index < varint_width(packet[position]); index++) begin
      value = (value << 8) | 64'(packet[position + index]);
    end
    return value;
  endfunction

  function automatic logic [1:0] action_of(input logic [3:0] reason);
    case (reason)
      REASON_TOKEN_NEW, REASON_TOKEN_REPEAT: return ACTION_FORWARD;
      REASON_RETRY, REASON_RETRY_UNCHECKED: return ACTION_RETRY;
      default: return ACTION_DROP;
    endcase
  endfunction

  function automatic logic [63:0] make_verdict(input logic [15:0] handle, input logic [3:0] reason, input bit v2,
                                               input bit token, input logic [3:0] key_slot, input logic [1:0] pn_code,
                                               input logic [31:0] issue_time);
    return {handle, action_of(reason), reason, v2, token, key_slot, pn_code, 2'b00, issue_time};
  endfunction

  class tilcara_model;

    // registers
    logic [31:0] time_now;
    logic [31:0] lifetime;
    logic [15:0] retry_credit;
    logic [15:0] repeat_credit;
    logic [127:0] key_data;
    bit core_reset_seen;

    // epochs and key slots
    logic [15:0] epoch;
    bit previous_live;
    logic [127:0] slot_key [16];
    logic [15:0] key_epoch [16];
    logic [15:0] key_valid;

    // rate buckets
    bit bucket_fresh [BUCKETS];
    logic [15:0] bucket_retry_credit [BUCKETS];
    logic [15:0] bucket_repeat_credit [BUCKETS];
    logic [15:0] bucket_refill_epoch [BUCKETS];

    // replay filter, indexed by bank, table and row
    logic [63:0] filter_row [2][FILTER_TABLES][FILTER_ROWS];
    logic [15:0] insertions [2];

    // verdict counters
    logic [31:0] count_forward;
    logic [31:0] count_retry;
    logic [31:0] count_drop;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      time_now = '0;
      lifetime = '0;
      retry_credit = '0;
      repeat_credit = '0;
      key_data = '0;
      core_reset_seen = 1'b1;

      epoch = '0;
      previous_live = 1'b0;
      key_valid = '0;
      foreach (slot_key[slot]) begin
        slot_key[slot] = '0;
        key_epoch[slot] = '0;
      end

      foreach (bucket_fresh[bucket]) begin
        bucket_fresh[bucket] = 1'b0;
        bucket_retry_credit[bucket] = '0;
        bucket_repeat_credit[bucket] = '0;
        bucket_refill_epoch[bucket] = '0;
      end

      clear_bank(1'b0);
      clear_bank(1'b1);

      count_forward = '0;
      count_retry = '0;
      count_drop = '0;
    endfunction

    function void clear_bank(input bit bank);
      for (int table_index = 0; table_index < FILTER_TABLES; table_index++) begin
        for (int row = 0; row < FILTER_ROWS; row++) begin
          filter_row[bank][table_index][row] = '0;
        end
      end
      insertions[bank] = '0;
    endfunction

    // Register port
    function void write_register(input logic [7:0] address, input logic [31:0] data);
      case (address)
        REG_STATUS: begin
          if (data[0]) begin
            core_reset_seen = 1'b0;
          end
        end
        REG_COMMAND: begin
          if (data[0]) begin
            advance_retire();
            advance_finish();
          end
        end
        REG_TIME: time_now = data;
        REG_LIFETIME: lifetime = data;
        REG_RETRY_CREDIT: retry_credit = data[15:0];
        REG_REPEAT_CREDIT: repeat_credit = data[15:0];
        REG_KEY_DATA0: key_data[127:96] = data;
        REG_KEY_DATA1: key_data[95:64] = data;
        REG_KEY_DATA2: key_data[63:32] = data;
        REG_KEY_DATA3: key_data[31:0] = data;
        REG_KEY_INSTALL: begin
          slot_key[data[3:0]] = key_data;
          key_valid[data[3:0]] = 1'b1;
          key_epoch[data[3:0]] = epoch_of_slot(data[3:0]);
        end
        default: begin
        end
      endcase
    endfunction

    function logic [31:0] read_register(input logic [7:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_STATUS: return {31'h0, core_reset_seen};
        REG_EPOCH: return {15'h0, previous_live, epoch};
        REG_TIME: return time_now;
        REG_LIFETIME: return lifetime;
        REG_RETRY_CREDIT: return {16'h0, retry_credit};
        REG_REPEAT_CREDIT: return {16'h0, repeat_credit};
        REG_KEY_VALID: return {16'h0, key_valid};
        REG_INSERTIONS: return {insertions[1], insertions[0]};
        REG_COUNT_FORWARD: return count_forward;
        REG_COUNT_RETRY: return count_retry;
        REG_COUNT_DROP: return count_drop;
        default: return '0;
      endcase
    endfunction

    // A key installed into a slot belongs to the first epoch from now on whose low four bits are
    // the slot, so a key installed ahead for E + 1 belongs to E + 1.
    function logic [15:0] epoch_of_slot(input logic [3:0] slot);
      logic [15:0] result;
      result = {epoch[15:4], slot};
      if (slot < epoch[3:0]) begin
        result = result + 16'd16;
      end
      return result;
    endfunction

    // Epoch advance
    function void advance_retire();
      previous_live = 1'b0;
    endfunction

    // The retired epoch E - 1 has the other parity, so its bank is the one E + 1 will use.
    function void advance_finish();
      clear_bank(!epoch[0]);
      epoch = epoch + 16'd1;
      previous_live = 1'b1;
    endfunction

    // Verdicts
    function logic [63:0] framing_verdict(input logic [15:0] handle);
      return make_verdict(handle, REASON_FRAMING, 1'b0, 1'b0, 4'h0, 2'b00, 32'h0);
    endfunction

    function void count_verdict(input logic [63:0] verdict);
      case (2'(verdict >> VERDICT_ACTION_LSB))
        ACTION_FORWARD: count_forward = count_forward + 32'd1;
        ACTION_RETRY: count_retry = count_retry + 32'd1;
        ACTION_DROP: count_drop = count_drop + 32'd1;
        default: begin
        end
      endcase
    endfunction

    function logic [63:0] judge(input byte unsigned packet[128], input logic [159:0] sideband);
      logic [15:0] handle;
      logic [15:0] port;
      logic [127:0] address;
      byte unsigned first_byte;
      logic [31:0] version;
      bit v2;
      int dcid_length;
      int scid_length;
      byte_array dcid;
      int token_length_start;
      longint unsigned token_length;
      int token_start;
      longint unsigned token_end;
      int length_start;
      longint unsigned length_value;
      int pn_offset;
      bit unchecked;
      bit ours;
      logic [127:0] sample;
      logic [127:0] mask;
      logic [3:0] unmasked_low_bits;
      int pn_length;
      logic [1:0] pn_code;
      logic [63:0] token_head;
      logic [3:0] key_slot;
      logic [31:0] issue_time;
      logic [127:0] tag;

      handle = sideband[159:144];
      port = sideband[143:128];
      address = sideband[127:0];
      first_byte = packet[0];
      version = {packet[1], packet[2], packet[3], packet[4]};
      v2 = (version == VERSION_2);

      // form and version
      if (!first_byte[7] || !first_byte[6]) begin
        return make_verdict(handle, REASON_FORM, v2, 1'b0, 4'h0, 2'b00, 32'h0);
      end
      if (version != VERSION_1 && version != VERSION_2) begin
        return make_verdict(handle, REASON_VERSION, v2, 1'b0, 4'h0, 2'b00, 32'h0);
      end
      if (first_byte[5:4] != (v2 ? 2'd1 : 2'd0)) begin
        return make_verdict(handle, REASON_FORM, v2, 1'b0, 4'h0, 2'b00, 32'h0);
      end

      // connection IDs
      dcid_length = int'(packet[5]);
      if (dcid_length < 8 || dcid_length > 20) begin
        return make_verdict(handle, REASON_FIELDS, v2, 1'b0, 4'h0, 2'b00, 32'h0);
      end
      scid_length = int'(packet[6 + dcid_length]);
      if (scid_length > 20) begin
        return make_verdict(handle, REASON_FIELDS, v2, 1'b0, 4'h0, 2'b00, 32'h0);
      end
      dcid = new[dcid_length];
      foreach (dcid[index]) begin
        dcid[index] = packet[6 + index];
      end

      // token and Length
      // Both connection IDs end by byte 47, so the token length field always lies inside the packet.
      token_length_start = 7 + dcid_length + scid_length;
      token_length = varint_value(packet, token_length_start);
      token_start = token_length_start + varint_width(packet[token_length_start]);
      token_end = 64'(token_start) + token_length;
      length_value = 0;
      pn_offset = 0;
      unchecked = 1'b1;
      if (token_end < 128) begin
        length_start = int'(token_end);
        if (length_start + varint_width(packet[length_start]) <= 128) begin
          length_value = varint_value(packet, length_start);
          pn_offset = length_start + varint_width(packet[length_start]);
          unchecked = (pn_offset + 20 > 128);
        end
      end
      if (unchecked) begin
        return decide(handle, address, v2, 1'b0, 1'b1, 2'b00, 4'h0, 16'h0, 128'h0);
      end
      if (length_value < 20) begin
        return make_verdict(handle, REASON_FIELDS, v2, 1'b0, 4'h0, 2'b00, 32'h0);
      end
      ours = (token_length == 64'(TOKEN_BYTES)) && (packet[token_start] == TOKEN_FORMAT);

      // header check
      for (int index = 0; index < 16; index++) begin
        sample[127 - 8 * index -: 8] = packet[pn_offset + 4 + index];
      end
      mask = aes128_encrypt(initial_hp_key(v2, dcid), sample);
      unmasked_low_bits = first_byte[3:0] ^ 4'(mask >> 120);
      pn_code = unmasked_low_bits[1:0];
      pn_length = int'(pn_code) + 1;
      if (unmasked_low_bits[3:2] != 2'b00 || length_value < 64'(pn_length + 17)) begin
        return make_verdict(handle, REASON_HEADER, v2, ours, 4'h0, pn_code, 32'h0);
      end
      if (!ours) begin
        return decide(handle, address, v2, 1'b0, 1'b0, pn_code, 4'h0, 16'h0, 128'h0);
      end

      // token check
      for (int index = 0; index < 8; index++) begin
        token_head[63 - 8 * index -: 8] = packet[token_start + index];
      end
      for (int index = 0; index < 16; index++) begin
        tag[127 - 8 * index -: 8] = packet[token_start + 8 + index];
      end
      key_slot = token_head[51:48];
      issue_time = token_head[47:16];
      if (token_head[55:52] != 4'h0 || !key_valid[key_slot]) begin
        return make_verdict(handle, REASON_KEY, v2, 1'b1, key_slot, pn_code, 32'h0);
      end
      if (tag != token_tag(slot_key[key_slot], address, port, token_head, dcid)) begin
        return make_verdict(handle, REASON_TAG, v2, 1'b1, key_slot, pn_code, 32'h0);
      end
      if (time_now - issue_time > lifetime) begin
        return make_verdict(handle, REASON_EXPIRED, v2, 1'b1, key_slot, pn_code, 32'h0);
      end
      return decide(handle, address, v2, 1'b1, 1'b0, pn_code, key_slot, key_epoch[key_slot], tag);
    endfunction

    // Decision stage: bucket refill, epoch window, replay filter and credits. The window is judged
    // on the whole epoch of the key under which the token's tag passed.
    function logic [63:0] decide(input logic [15:0] handle, input logic [127:0] address, input bit v2, input bit has_token,
                                 input bit unchecked, input logic [1:0] pn_code, input logic [3:0] key_slot,
                                 input logic [15:0] token_epoch, input logic [127:0] tag);
      logic [10:0] bucket;
      bit in_window;
      bit bank;

      bucket = bucket_index(address);
      if (!bucket_fresh[bucket] || bucket_refill_epoch[bucket] != epoch) begin
        bucket_fresh[bucket] = 1'b1;
        bucket_retry_credit[bucket] = retry_credit;
        bucket_repeat_credit[bucket] = repeat_credit;
        bucket_refill_epoch[bucket] = epoch;
      end

      if (!has_token) begin
        if (bucket_retry_credit[bucket] == 16'd0) begin
          return make_verdict(handle, REASON_RATE, v2, 1'b0, 4'h0, pn_code, 32'h0);
        end
        bucket_retry_credit[bucket] = bucket_retry_credit[bucket] - 16'd1;
        return make_verdict(handle, unchecked ? REASON_RETRY_UNCHECKED : REASON_RETRY, v2, 1'b0, epoch[3:0], pn_code,
                            time_now);
      end

      in_window = token_epoch == epoch || (previous_live && token_epoch == epoch - 16'd1);
      if (!in_window) begin
        return make_verdict(handle, REASON_EPOCH, v2, 1'b1, key_slot, pn_code, 32'h0);
      end

      bank = key_slot[0];
      if (filter_holds(bank, tag)) begin
        if (bucket_repeat_credit[bucket] == 16'd0) begin
          return make_verdict(handle, REASON_REPLAY, v2, 1'b1, key_slot, pn_code, 32'h0);
        end
        bucket_repeat_credit[bucket] = bucket_repeat_credit[bucket] - 16'd1;
        return make_verdict(handle, REASON_TOKEN_REPEAT, v2, 1'b1, key_slot, pn_code, 32'h0);
      end
      filter_insert(bank, tag);
      return make_verdict(handle, REASON_TOKEN_NEW, v2, 1'b1, key_slot, pn_code, 32'h0);
    endfunction

    // Replay filter: table i takes row T[14i+13:14i+6] and bit T[14i+5:14i] of the tag
    function bit filter_holds(input bit bank, input logic [127:0] tag);
      logic [13:0] probe;
      bit all_set;
      all_set = 1'b1;
      for (int table_index = 0; table_index < FILTER_TABLES; table_index++) begin
        probe = 14'(tag >> (14 * table_index));
        if (!filter_row[bank][table_index][probe[13:6]][probe[5:0]]) begin
          all_set = 1'b0;
        end
      end
      return all_set;
    endfunction

    function void filter_insert(input bit bank, input logic [127:0] tag);
      logic [13:0] probe;
      for (int table_index = 0; table_index < FILTER_TABLES; table_index++) begin
        probe = 14'(tag >> (14 * table_index));
        filter_row[bank][table_index][probe[13:6]][probe[5:0]] = 1'b1;
      end
      if (insertions[bank] != 16'hffff) begin
        insertions[bank] = insertions[bank] + 16'd1;
      end
    endfunction

  endclass

endpackage
