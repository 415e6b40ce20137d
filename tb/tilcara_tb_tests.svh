// Tests of the Tilcara-QIV testbench, included in the bench module

    function automatic void advance_settle();
      if (advance_active) begin
        if (!advance_retired) begin
          model.advance_retire();
          advance_retired = 1'b1;
        end
        if (!advance_finished) begin
          model.advance_finish();
          advance_finished = 1'b1;
        end
        advance_active = 1'b0;
      end
    endfunction

    // An epoch advance while no packet is in flight
    task automatic quiet_advance();
      reg_set(REG_COMMAND, 32'h1);
      wait_status_clear(2, "epoch advance");
      reg_expect(REG_EPOCH);
    endtask

    task automatic reinstall_keys(input logic [15:0] slots);
      for (int slot = 0; slot < 16; slot++) begin
        if (slots[slot]) begin
          install_key(4'(slot), slot_key[slot]);
        end
      end
    endtask

    function automatic byte_array token_with(input quic_client client, input logic [127:0] key, input logic [3:0] slot,
                                             input logic [31:0] issue_time);
      byte unsigned token [24];
      make_token(key, slot, issue_time, client.address, client.port, client.retry_dcid, token);
      return token_bytes(token);
    endfunction

    function automatic byte_array foreign_token(input int length, input bit format_code);
      byte_array token;
      random_bytes(random, length, token);
      if (length > 0) begin
        token[0] = format_code ? TOKEN_FORMAT : 8'(token[0] == TOKEN_FORMAT ? 8'h5c : token[0]);
      end
      return token;
    endfunction

    // Design review 13, throughput of a sustained mix of our tokens and tokenless Initials
    task automatic test_workload();
      quic_client clients [$];
      quic_client client;
      int packets;
      int count;
      int skip;
      int tail;
      real cycles_per_initial;

      packets = 320;
      void'($value$plusargs("packets=%d", packets));
      $display("design review 13: workload of %0d Initials, our tokens and tokenless, v1 and v2, at full input rate",
               packets);
      configure(16'h0001, 32'd100000, 32'd3600, 6, 4);
      for (int index = 0; index < 96; index++) begin
        client = new_client(random.chance(30), random.chance(50));
        give_token(client, 4'h0, 32'd100000 - 32'(random.below(3000)));
        clients.push_back(client);
      end

      clear_counts();
      measure_throughput = 1'b1;
      for (int index = 0; index < packets; index++) begin
        client = clients[random.below(clients.size())];
        if (random.chance(50)) begin
          void'(queue_tokenless(client, "workload tokenless"));
        end else begin
          void'(queue_token_packet(client, "workload token"));
        end
      end
      wait_idle("workload");
      measure_throughput = 1'b0;

      // The first verdicts come while the engines start and the last while they drain.
      count = checked_verdict_cycles.size();
      skip = 2 * engines + 8;
      tail = engines;
      if (count < skip + tail + 16) begin
        bench_error($sformatf("workload: only %0d verdicts of checked packets", count));
        return;
      end
      cycles_per_initial = real'(checked_verdict_cycles[count - 1 - tail] - checked_verdict_cycles[skip])
                           / real'(count - 1 - tail - skip);
      $display("workload verdicts by reason:%s", count_text());
      $display("FIGURE cycles_per_initial %0.2f", cycles_per_initial);
      $display("FIGURE engines %0d", engines);
      $display("workload: %0.2f cycles per Initial with %0d engines, %0.1f engine cycles per Initial",
               cycles_per_initial, engines, cycles_per_initial * engines);
      check_registers("after the workload");
    endtask

    function automatic logic [55:0] tag_of(input byte unsigned token [24]);
      logic [55:0] tag;
      for (int index = 0; index < 7; index++) begin
        tag[55 - 8 * index -: 8] = token[17 + index];
      end
      return tag;
    endfunction

    // Places of a tag: its position (tag bits 14i+13:14i) in each table i, then its row alone in table 1
    function automatic int place_key(input logic [55:0] tag, input int place);
      if (place < 4) begin
        return (place << 14) | int'(tag[14 * place +: 14]);
      end
      return (4 << 14) | int'(tag[27:20]);
    endfunction

    function automatic int other_owner(input int key, input int exclude, const ref int owner [int],
                                       const ref int second_owner [int]);
      if (owner.exists(key) && owner[key] != exclude) begin
        return owner[key];
      end
      if (second_owner.exists(key)) begin
        return second_owner[key];
      end
      return -1;
    endfunction

    // Connection IDs of one client for tokens under one key that take the places of a last one:
    // its positions in tables 0, 2 and 3 and its row, not its bit, in table 1. Tags are drawn
    // over random IDs until such a set turns up, after about 2,000 on average.
    function automatic void shared_place_tokens(input quic_client client, input logic [3:0] slot,
                                                input logic [31:0] issue_time, output byte_array dcids [$]);
      byte_array pool_dcid [$];
      logic [55:0] pool_tag [$];
      int owner [int];
      int second_owner [int];
      byte unsigned token [24];
      byte_array dcid;
      int places [4];
      int helpers [$];
      int helper;
      int key;
      bit usable;

      places = '{0, 2, 3, 4};
      dcids.delete();
      while (pool_tag.size() < 8000) begin
        random_bytes(random, 20, dcid);
        make_token(slot_key[slot], slot, issue_time, client.address, client.port, dcid, token);
        pool_dcid.push_back(dcid);
        pool_tag.push_back(tag_of(token));
        for (int place = 0; place <= 4; place++) begin
          key = place_key(pool_tag[$], place);
          if (!owner.exists(key)) begin
            owner[key] = pool_tag.size() - 1;
          end else if (!second_owner.exists(key)) begin
            second_owner[key] = pool_tag.size() - 1;
          end
        end
        if (pool_tag.size() % 256 != 0) begin
          continue;
        end

        foreach (pool_tag[last]) begin
          helpers.delete();
          usable = 1'b1;
          foreach (places[index]) begin
            helper = other_owner(place_key(pool_tag[last], places[index]), last, owner, second_owner);
            if (helper < 0 || pool_tag[helper][27:14] == pool_tag[last][27:14]) begin
              usable = 1'b0;
              break;
            end
            if (!(helper inside {helpers})) begin
              helpers.push_back(helper);
            end
          end
          if (usable) begin
            foreach (helpers[index]) begin
              dcids.push_back(pool_dcid[helpers[index]]);
            end
            dcids.push_back(pool_dcid[last]);
            $display("places shared among %0d tags", pool_tag.size());
            return;
          end
        end
      end
      bench_error("bench: no tags sharing filter places among 8000");
    endfunction

    // Design review 1, 2 and 17, our tokens and every token failure
    task automatic test_tokens();
      quic_client alice;
      quic_client bob;
      quic_client carol;
      quic_client clients [$];
      quic_client client;
      intent_group alice_token;
      intent_group alice_retry;
      intent_group bob_token;
      packet_record first;
      initial_packet packet;
      byte_array token;
      logic [31:0] insertions;
      int new_tokens;
      quic_client sharer;
      byte_array sharer_dcids [$];

      configure(16'h0003, 32'd5000, 32'd1000, 3, 4);

      $display({"design review 1: an attempt of two Initials with one token, a retransmission, ",
                "then a flood of the same token"});
      alice = fresh_client(1'b0, 1'b0);
      alice_retry = new("alice Retries", 1'b0, 3);
      retry_client(alice, "alice first Initial", alice_retry);
      alice_token = new("alice token", 1'b1, 4);
      clear_counts();
      first = queue_token_packet(alice, "alice attempt, Initial 1 of 2", NO_INTENT, alice_token);
      void'(queue_token_packet(alice, "alice attempt, Initial 2 of 2", NO_INTENT, alice_token));
      wait_idle("attempt");
      void'(queue_token_packet(alice, "alice retransmission 1 of 2", NO_INTENT, alice_token));
      void'(queue_token_packet(alice, "alice retransmission 2 of 2", NO_INTENT, alice_token));
      wait_idle("retransmission");
      for (int index = 0; index < 12; index++) begin
        void'(queue_copy(first, "alice flood copy", NO_INTENT, alice_token));
        if (index % 4 == 0) begin
          void'(queue_bytes(first.bytes, neighbour_address(random, alice.address), alice.port, 1'b1,
                            "flood copy from a neighbour host", REASON_TAG));
          void'(queue_tokenless(alice, "alice tokenless flood", NO_INTENT, alice_retry));
        end
      end
      wait_idle("flood");
      $display("design review 1 verdicts by reason:%s", count_text());
      if (reason_count[REASON_TOKEN_NEW] != 1 || reason_count[REASON_TOKEN_REPEAT] != 4
          || reason_count[REASON_REPLAY] != 11) begin
        bench_error("design review 1: expected one new token, four repeats and eleven replays");
      end
      check_registers("design review 1");

      $display({"design review 17: client Initials after the server's first reply repeat the token ",
                "and the Retry's ID"});
      bob = fresh_client(1'b1, 1'b1);
      retry_client(bob, "bob first Initial");
      bob_token = new("bob token", 1'b1, 4);
      clear_counts();
      void'(queue_token_packet(bob, "bob Initial with the token", NO_INTENT, bob_token));
      wait_idle("bob");
      for (int index = 0; index < 5; index++) begin
        void'(queue_token_packet(bob, "bob Initial after the server's reply", NO_INTENT, bob_token));
        wait_cycles(40);
      end
      wait_idle("bob after the reply");
      $display("client after the reply, verdicts by reason:%s", count_text());
      if (reason_count[REASON_TOKEN_REPEAT] != 4 || reason_count[REASON_REPLAY] != 1) begin
        bench_error("client after the reply: expected four repeats, then one replay");
      end

      $display("token failures: KEY, TAG, EXPIRED, EPOCH and HEADER with our token");
      carol = fresh_client(1'b0, 1'b0);
      give_token(carol, 4'h0, 32'd4990);
      clear_counts();
      token = token_bytes(carol.token);
      token[23] = token[23] ^ 8'h01;
      void'(queue_with_token(carol, token, 1'b1, "tag with one bit flipped", REASON_TAG));
      void'(queue_with_token(carol, token_with(carol, random.next128(), 4'h5, 32'd4990), 1'b1,
                             "token under an empty key slot", REASON_KEY));
      token = token_bytes(carol.token);
      token[1] = token[1] | 8'h10;
      void'(queue_with_token(carol, token, 1'b1, "byte 1 upper bits set", REASON_KEY));
      void'(queue_with_token(carol, token_with(carol, slot_key[0], 4'h0, 32'd3999), 1'b1,
                             "issue time one past the lifetime", REASON_EXPIRED));
      void'(queue_with_token(carol, token_with(carol, slot_key[0], 4'h0, 32'd5001), 1'b1,
                             "issue time in the future", REASON_EXPIRED));
      void'(queue_with_token(carol, token_with(carol, slot_key[1], 4'h1, 32'd4990), 1'b1,
                             "token of an epoch that is not live", REASON_EPOCH));
      void'(queue_with_token(carol, token_bytes(carol.token), 1'b0, "token with the original connection ID",
                             REASON_TAG));
      void'(queue_with_token(carol, token_bytes(alice.token), 1'b1, "token of another client", REASON_TAG));
      packet = carol.initial_with_token(random);
      packet.reserved_bits = 2'b10;
      void'(queue_packet(packet, carol.address, carol.port, "reserved bits set, with our token", REASON_HEADER));
      void'(queue_with_token(carol, token_with(carol, slot_key[0], 4'h0, 32'd4000), 1'b1,
                             "issue time at the lifetime", REASON_TOKEN_NEW));
      void'(queue_token_packet(carol, "carol token", REASON_TOKEN_NEW));
      wait_idle("token failures");
      $display("token failures, verdicts by reason:%s", count_text());

      $display("token age across the wrap of TIME");
      reg_set(REG_TIME, 32'd5);
      void'(queue_with_token(carol, token_with(carol, slot_key[0], 4'h0, 32'hffff_fff0), 1'b1,
                             "issue time 21 units before TIME, across the wrap", REASON_TOKEN_NEW));
      void'(queue_with_token(carol, token_with(carol, slot_key[0], 4'h0, 32'hffff_fc00), 1'b1,
                             "issue time 1029 units before TIME, across the wrap", REASON_EXPIRED));
      wait_idle("TIME wrap");
      reg_set(REG_TIME, 32'd5000);

      $display("design review 2: insertion counters against the model");
      new_tokens = 5;
      reg_get(REG_INSERTIONS, insertions);
      if (insertions !== 32'(new_tokens)) begin
        bench_error($sformatf("INSERTIONS reads %08h after %0d new tokens in bank 0", insertions, new_tokens));
      end
      check_registers("token failures");

      // Each insert writes back the rows of its own bank alone. The last token finds its bits in
      // tables 0, 2 and 3 set by others and its row in table 1 written by a fourth, and is still new.
      $display("design review 2: a token whose places in three tables and row in the fourth are taken");
      sharer = fresh_client(1'b0, 1'b1);
      shared_place_tokens(sharer, 4'h0, 32'd4995, sharer_dcids);
      foreach (sharer_dcids[index]) begin
        sharer.retry_dcid = sharer_dcids[index];
        give_token(sharer, 4'h0, 32'd4995);
        if (index == sharer_dcids.size() - 1) begin
          wait_idle("tokens sharing filter places");
          void'(queue_token_packet(sharer, "token whose filter places others share", REASON_TOKEN_NEW));
        end else begin
          void'(queue_token_packet(sharer, "token sharing filter places", REASON_TOKEN_NEW));
        end
      end
      wait_idle("shared filter places");
      reg_expect(REG_INSERTIONS);

      $display("backpressure on both streams with mixed token traffic");
      verdict_ready_percent = 40;
      header_gap_percent = 20;
      for (int index = 0; index < 8; index++) begin
        client = fresh_client(random.chance(50), random.chance(50));
        give_token(client, 4'h0, 32'd4900);
        clients.push_back(client);
      end
      for (int index = 0; index < 48; index++) begin
        client = clients[random.below(clients.size())];
        case (random.below(4))
          0: void'(queue_tokenless(client, "mixed tokenless"));
          default: void'(queue_token_packet(client, "mixed token"));
        endcase
      end
      wait_idle("mixed tokens");
      verdict_ready_percent = 100;
      header_gap_percent = 0;
      check_registers("after the mixed tokens");

      // Installs into an unused slot, and of the same key into slot 0, do not change any outcome,
      // and neither does a longer LIFETIME, since every token here is younger than the old one.
      $display("key installs and a LIFETIME write during token traffic");
      for (int index = 0; index < 40; index++) begin
        client = clients[random.below(clients.size())];
        void'(queue_token_packet(client, "token during a key install"));
      end
      wait_cycles(300);
      install_key(4'h2, random.next128());
      install_key(4'h0, slot_key[0]);
      reg_set(REG_LIFETIME, 32'd2000);
      install_key(4'h0, slot_key[0]);
      wait_idle("key installs in traffic");
      check_registers("after the key installs");
    endtask

    // Design review 3, tokens that are not ours and samples past byte 127
    task automatic test_foreign();
      quic_client client;
      intent_group group;
      initial_packet packet;
      packet_record record;
      byte_array token;
      int lengths [2];

      configure(16'h0001, 32'd100, 32'd1000, 4, 2);
      verdict_ready_percent = 60;
      header_gap_percent = 20;
      lengths = '{40, 90};

      $display("design review 3: foreign tokens of 40 and 90 bytes, v1 and v2");
      clear_counts();
      for (int version = 0; version < 2; version++) begin
        foreach (lengths[index]) begin
          client = fresh_client(version == 1, version == 1);
          token = foreign_token(lengths[index], lengths[index] == 40);
          group = new("foreign token", 1'b0, 4);
          for (int copy = 0; copy < 6; copy++) begin
            packet = client.initial_without_token(random);
            packet.token = token;
            record = queue_packet(packet, client.address, client.port,
                                  $sformatf("v%0d Initial with a %0d-byte foreign token", version + 1, lengths[index]),
                                  NO_INTENT, group);
            if (packet.sample_inside != (lengths[index] == 40)) begin
              bench_error("bench: foreign token packet does not have the intended layout");
            end
          end
          wait_idle("foreign tokens");
          give_token(client, 4'h0, 32'd90);
          void'(queue_token_packet(client, "our token after a foreign one", REASON_TOKEN_NEW));
        end
      end
      wait_idle("foreign tokens");
      $display("design review 3 verdicts by reason:%s", count_text());
      if (reason_count[REASON_RETRY] != 8 || reason_count[REASON_RETRY_UNCHECKED] != 8
          || reason_count[REASON_RATE] != 8 || reason_count[REASON_TOKEN_NEW] != 4) begin
        bench_error("design review 3: expected 8 Retries, 8 unchecked Retries, 8 RATE drops and 4 new tokens");
      end

      $display("the last checked layout and the first unchecked one");
      for (int length = 88; length <= 91; length++) begin
        client = fresh_client(1'b0, length % 2 == 1);
        packet = client.initial_without_token(random);
        packet.dcid = new[8];
        foreach (packet.dcid[position]) begin
          packet.dcid[position] = client.original_dcid[position];
        end
        packet.scid = new[0];
        packet.token = foreign_token(length, 1'b1);
        record = queue_packet(packet, client.address, client.port,
                              $sformatf("%0d-byte foreign token, packet number at %0d", length, 19 + length),
                              length <= 89 ? REASON_RETRY : REASON_RETRY_UNCHECKED);
      end

      $display("tokens of other lengths and format codes");
      for (int kind = 0; kind < 4; kind++) begin
        client = fresh_client(random.chance(50), random.chance(50));
        case (kind)
          0: token = foreign_token(24, 1'b0);
          1: token = foreign_token(25, 1'b1);
          2: token = foreign_token(23, 1'b1);
          default: token = new[0];
        endcase
        void'(queue_with_token(client, token, 1'b0, $sformatf("foreign token kind %0d", kind), REASON_RETRY));
      end

      $display("fields that end past byte 127");
      client = fresh_client(1'b1, 1'b0);
      packet = client.initial_without_token(random);
      packet.token = foreign_token(30, 1'b0);
      packet.token_length_field = 200;
      void'(queue_packet(packet, client.address, client.port, "token length past the packet", REASON_RETRY_UNCHECKED));
      client = fresh_client(1'b0, 1'b0);
      packet = client.initial_without_token(random);
      packet.token = foreign_token(30, 1'b0);
      packet.token_length_field = 100000;
      void'(queue_packet(packet, client.address, client.port, "token length of 100000 in four bytes",
                         REASON_RETRY_UNCHECKED));
      client = fresh_client(1'b1, 1'b1);
      packet = client.initial_without_token(random);
      packet.token = foreign_token(30, 1'b0);
      packet.token_length_field = 64'h0000_0100_0000_0000;
      void'(queue_packet(packet, client.address, client.port, "token length of 2^40 in eight bytes",
                         REASON_RETRY_UNCHECKED));
      client = fresh_client(1'b0, 1'b0);
      packet = client.initial_without_token(random);
      packet.length_field = 70000;
      packet.length_width = 4;
      void'(queue_packet(packet, client.address, client.port, "Length of 70000 in four bytes", REASON_RETRY));
      client = fresh_client(1'b1, 1'b0);
      packet = client.initial_without_token(random);
      packet.length_field = 64'h0000_0100_0000_0000;
      packet.length_width = 8;
      void'(queue_packet(packet, client.address, client.port, "Length of 2^40 in eight bytes", REASON_RETRY));
      client = fresh_client(1'b0, 1'b1);
      packet = client.initial_without_token(random);
      packet.token = foreign_token(24, 1'b1);
      packet.token[1] = 8'h00;
      packet.token_length_width = 2;
      void'(queue_packet(packet, client.address, client.port, "token length of 24 in two bytes, random tag",
                         REASON_TAG));
      client = fresh_client(1'b0, 1'b1);
      packet = client.initial_without_token(random);
      packet.dcid = new[20];
      packet.scid = new[20];
      packet.token = foreign_token(76, 1'b0);
      packet.length_width = 4;
      void'(queue_packet(packet, client.address, client.port, "Length field across byte 127", REASON_RETRY_UNCHECKED));
      for (int start = 126; start <= 127; start++) begin
        client = fresh_client(1'b1, start == 127);
        packet = client.initial_without_token(random);
        random_bytes(random, 8, packet.dcid);
        packet.scid = new[0];
        packet.token = foreign_token(start - 17, 1'b0);
        packet.length_width = 4;
        void'(queue_packet(packet, client.address, client.port, $sformatf("four-byte Length field from byte %0d", start),
                           REASON_RETRY_UNCHECKED));
      end
      client = fresh_client(1'b0, 1'b0);
      packet = client.initial_without_token(random);
      packet.token = foreign_token(100, 1'b0);
      packet.length_field = 5;
      void'(queue_packet(packet, client.address, client.port, "unchecked with a Length of 5", REASON_RETRY_UNCHECKED));
      client = fresh_client(1'b0, 1'b0);
      packet = client.initial_without_token(random);
      packet.dcid = new[6];
      packet.token = foreign_token(100, 1'b0);
      void'(queue_packet(packet, client.address, client.port, "unchecked with a 6-byte connection ID", REASON_FIELDS));
      wait_idle("foreign layouts");

      $display("unchecked packets overtaking checked ones of the same prefix");
      client = fresh_client(1'b0, 1'b0);
      group = new("mixed checked and unchecked", 1'b0, 4);
      for (int index = 0; index < 8; index++) begin
        packet = client.initial_without_token(random);
        if (index % 2 == 1) begin
          packet.token = foreign_token(95, 1'b0);
        end
        void'(queue_packet(packet, client.address, client.port, "checked or unchecked, one prefix", NO_INTENT, group));
      end
      wait_idle("mixed prefix");
      verdict_ready_percent = 100;
      header_gap_percent = 0;
      check_registers("foreign tokens");
    endtask

    // Every malformed header and every framing error (design review 15)
    task automatic test_malformed();
      quic_client client;
      initial_packet packet;
      int framing_sent;

      configure(16'h0001, 32'd100, 32'd1000, 1000, 2);
      verdict_ready_percent = 50;
      header_gap_percent = 30;
      clear_counts();
      framing_sent = 0;

      for (int version = 0; version < 2; version++) begin
        client = fresh_client(version == 1, version == 1);
        give_token(client, 4'h0, 32'd90);
        $display("malformed headers, v%0d", version + 1);

        // FORM
        packet = client.initial_without_token(random);
        packet.long_header = 1'b0;
        void'(queue_packet(packet, client.address, client.port, "short header", REASON_FORM));
        packet = client.initial_without_token(random);
        packet.fixed_bit = 1'b0;
        void'(queue_packet(packet, client.address, client.port, "fixed bit clear", REASON_FORM));
        for (int packet_type = 0; packet_type < 4; packet_type++) begin
          if (packet_type != version) begin
            packet = client.initial_without_token(random);
            packet.packet_type = packet_type;
            void'(queue_packet(packet, client.address, client.port, $sformatf("type %0d", packet_type), REASON_FORM));
          end
        end
        packet = client.initial_without_token(random);
        packet.long_header = 1'b0;
        packet.version = 32'hff00_001d;
        void'(queue_packet(packet, client.address, client.port, "short header and unknown version", REASON_FORM));

        // VERSION, checked before the type bits
        begin
          logic [31:0] versions [5];
          versions = '{32'h0000_0000, 32'hff00_001d, 32'h6b33_43ce, 32'h0000_0002, 32'h7b33_43cf};
          foreach (versions[index]) begin
            packet = client.initial_without_token(random);
            packet.version = versions[index];
            void'(queue_packet(packet, client.address, client.port, $sformatf("version %08h", versions[index]),
                               REASON_VERSION));
          end
          packet = client.initial_without_token(random);
          packet.version = 32'h0000_0002;
          packet.packet_type = 3;
          void'(queue_packet(packet, client.address, client.port, "unknown version and a wrong type", REASON_VERSION));
        end

        // FIELDS
        begin
          int dcid_lengths [4];
          dcid_lengths = '{0, 7, 21, 40};
          foreach (dcid_lengths[index]) begin
            packet = client.initial_without_token(random);
            random_bytes(random, dcid_lengths[index], packet.dcid);
            void'(queue_packet(packet, client.address, client.port,
                               $sformatf("%0d-byte destination ID", dcid_lengths[index]), REASON_FIELDS));
          end
        end
        packet = client.initial_without_token(random);
        packet.dcid_length_field = 255;
        void'(queue_packet(packet, client.address, client.port, "destination ID length 255", REASON_FIELDS));
        packet = client.initial_without_token(random);
        random_bytes(random, 21, packet.scid);
        void'(queue_packet(packet, client.address, client.port, "21-byte source ID", REASON_FIELDS));
        packet = client.initial_without_token(random);
        packet.scid_length_field = 200;
        void'(queue_packet(packet, client.address, client.port, "source ID length 200", REASON_FIELDS));
        packet = client.initial_without_token(random);
        packet.length_field = 19;
        void'(queue_packet(packet, client.address, client.port, "Length 19", REASON_FIELDS));
        packet = client.initial_without_token(random);
        packet.length_field = 0;
        packet.length_width = 1;
        void'(queue_packet(packet, client.address, client.port, "Length 0", REASON_FIELDS));
        packet = client.initial_with_token(random);
        packet.length_field = 19;
        void'(queue_packet(packet, client.address, client.port, "Length 19 with our token", REASON_FIELDS));

        // limits that pass
        packet = client.initial_without_token(random);
        random_bytes(random, 8, packet.dcid);
        packet.length_field = 20;
        packet.pn_length = 3;
        void'(queue_packet(packet, client.address, client.port, "8-byte ID, Length 20, 3-byte number", REASON_RETRY));
        packet = client.initial_without_token(random);
        random_bytes(random, 20, packet.dcid);
        random_bytes(random, 20, packet.scid);
        packet.length_field = 21;
        packet.pn_length = 4;
        void'(queue_packet(packet, client.address, client.port, "20-byte IDs, Length 21, 4-byte number", REASON_RETRY));

        // HEADER
        for (int reserved = 1; reserved < 4; reserved++) begin
          packet = client.initial_without_token(random);
          packet.reserved_bits = 2'(reserved);
          void'(queue_packet(packet, client.address, client.port, $sformatf("reserved bits %0d", reserved),
                             REASON_HEADER));
        end
        packet = client.initial_without_token(random);
        packet.length_field = 20;
        packet.pn_length = 4;
        void'(queue_packet(packet, client.address, client.port, "Length 20 with a 4-byte number", REASON_HEADER));
        packet = client.initial_with_token(random);
        packet.reserved_bits = 2'b01;
        void'(queue_packet(packet, client.address, client.port, "reserved bits with our token", REASON_HEADER));

        // FRAMING, between good packets
        $display("design review 15: framing errors, v%0d", version + 1);
        void'(queue_beats('{1'b1}, "lone last beat"));
        void'(queue_tokenless(client, "good packet after a lone last beat", REASON_RETRY));
        void'(queue_beats('{1'b0, 1'b0, 1'b1}, "three beats"));
        void'(queue_tokenless(client, "good packet after three beats", REASON_RETRY));
        void'(queue_beats('{1'b0, 1'b0, 1'b0, 1'b0, 1'b1}, "five beats"));
        void'(queue_beats('{1'b1}, "lone last beat after five beats"));
        void'(queue_beats('{1'b1}, "second lone last beat"));
        void'(queue_token_packet(client, "our token after the framing errors"));
        framing_sent += 5;
        wait_idle("malformed");
      end
      $display("malformed verdicts by reason:%s", count_text());
      if (reason_count[REASON_FRAMING] != framing_sent) begin
        bench_error($sformatf("expected %0d FRAMING verdicts", framing_sent));
      end
      if (reason_count[REASON_FORM] == 0 || reason_count[REASON_VERSION] == 0 || reason_count[REASON_FIELDS] == 0
          || reason_count[REASON_HEADER] == 0) begin
        bench_error("some malformed reason was never given");
      end
      verdict_ready_percent = 100;
      header_gap_percent = 0;
      check_registers("malformed");
    endtask

    function automatic packet_record queue_unchecked(input logic [127:0] address, input string label,
                                                     input logic [3:0] intent = NO_INTENT);
      initial_packet packet;
      packet = new();
      random_bytes(random, 8, packet.dcid);
      packet.token = foreign_token(90, 1'b0);
      packet.pn_length = random.between(1, 4);
      return queue_packet(packet, address, 16'(random.between(1024, 65535)), label, intent);
    endfunction

    task automatic restore_settings(input logic [15:0] slots, input logic [31:0] time_now, input logic [31:0] lifetime,
                                    input int retry_credit, input int repeat_credit);
      reg_set(REG_TIME, time_now);
      reg_set(REG_LIFETIME, lifetime);
      reg_set(REG_RETRY_CREDIT, 32'(retry_credit));
      reg_set(REG_REPEAT_CREDIT, 32'(repeat_credit));
      reinstall_keys(slots);
      reg_set(REG_STATUS, 32'h1);
    endtask

    // Design review 4, every memory group cleared, written and read back through the verdicts
    task automatic test_memories();
      int buckets;
      logic [127:0] bucket_address [2048];
      quic_client slot_clients [16];
      quic_client client;
      quic_client epoch_client;
      quic_client odd_client;
      packet_record old_tokens [16];
      packet_record wrong_tokens [16];
      packet_record epoch_token;
      packet_record odd_token;
      longint full_cycles;
      longint low_run;

      buckets = 2048;
      void'($value$plusargs("buckets=%d", buckets));
      configure(16'h0001, 32'd1000, 32'd100000, 1, 1);
      $display("design review 4: every memory group cleared, written and read back");

      $display("rate buckets: an unchecked Retry in each of %0d buckets, then a RATE drop in each", buckets);
      for (int bucket = 0; bucket < buckets; bucket++) begin
        bucket_address[bucket] = address_in_bucket(random, bucket % 2 == 1, 11'(bucket));
        if (bucket_index(bucket_address[bucket]) != 11'(bucket)) begin
          bench_error($sformatf("model and bench disagree on the bucket of %h", bucket_address[bucket]));
        end
      end
      clear_counts();
      for (int pass = 0; pass < 2; pass++) begin
        for (int bucket = 0; bucket < buckets; bucket++) begin
          void'(queue_unchecked(bucket_address[bucket], $sformatf("bucket %0d pass %0d", bucket, pass),
                                pass == 0 ? REASON_RETRY_UNCHECKED : REASON_RATE));
        end
        wait_idle("bucket pass");
      end
      $display("bucket passes, verdicts by reason:%s", count_text());

      $display("context store: the verdict port is held until every slot is taken");
      verdict_hold = 1'b1;
      for (int index = 0; index < 120; index++) begin
        if (index % 8 == 0) begin
          client = new_client(1'b0, index % 16 == 0);
          void'(queue_tokenless(client, "checked packet while the port is held"));
        end else begin
          void'(queue_unchecked(bucket_address[random.below(buckets)], "unchecked packet while the port is held"));
        end
      end
      full_cycles = 0;
      low_run = 0;
      for (int wait_cycle = 0; wait_cycle < 4000 && full_cycles == 0; wait_cycle++) begin
        @(posedge clk);
        low_run = header_ready === 1'b1 ? 0 : low_run + 1;
        if (low_run > 400) begin
          full_cycles = cycle;
        end
      end
      $display("context store: %0d packets in the block when header_ready stayed low, %0d beats still queued",
               outstanding.size(), beat_queue.size());
      if (full_cycles == 0) begin
        bench_error("context store: the block kept taking packets with the verdict port held");
      end
      verdict_hold = 1'b0;
      wait_idle("context store");

      $display("key store: a key in every slot, a token under each, then every key replaced");
      for (int slot = 0; slot < 16; slot++) begin
        install_key(4'(slot), random.next128());
      end
      reg_expect(REG_KEY_VALID);
      clear_counts();
      for (int slot = 0; slot < 16; slot++) begin
        slot_clients[slot] = fresh_client(slot % 2 == 1, slot % 3 == 0);
        give_token(slot_clients[slot], 4'(slot), 32'd990);
        old_tokens[slot] = queue_token_packet(slot_clients[slot], $sformatf("token under slot %0d", slot),
                                              slot == 0 ? REASON_TOKEN_NEW : REASON_EPOCH);
        wrong_tokens[slot] = queue_with_token(slot_clients[slot],
                                              token_with(slot_clients[slot], random.next128(), 4'(slot), 32'd990), 1'b1,
                                              $sformatf("token under a wrong key for slot %0d", slot), REASON_TAG);
      end
      wait_idle("key store");
      for (int slot = 0; slot < 16; slot++) begin
        install_key(4'(slot), random.next128());
      end
      for (int slot = 0; slot < 16; slot++) begin
        void'(queue_copy(old_tokens[slot], $sformatf("token under the replaced key of slot %0d", slot), REASON_TAG));
        give_token(slot_clients[slot], 4'(slot), 32'd991);
        void'(queue_token_packet(slot_clients[slot], $sformatf("token under the new key of slot %0d", slot),
                                 slot == 0 ? REASON_TOKEN_NEW : REASON_EPOCH));
      end
      wait_idle("key store");
      $display("key store, verdicts by reason:%s", count_text());
      check_registers("key store");

      $display("filter banks: a token of epoch 0 is refused once epoch 0 retires, and new again in epoch 16 under its key installed again");
      epoch_client = fresh_client(1'b0, 1'b0);
      give_token(epoch_client, 4'h0, 32'd995);
      epoch_token = queue_token_packet(epoch_client, "epoch 0 token in epoch 0", REASON_TOKEN_NEW);
      wait_idle("filter");
      void'(queue_copy(epoch_token, "epoch 0 token again in epoch 0", REASON_TOKEN_REPEAT));
      wait_idle("filter");
      quiet_advance();
      odd_client = fresh_client(1'b1, 1'b1);
      give_token(odd_client, 4'h1, 32'd995);
      void'(queue_copy(epoch_token, "epoch 0 token in epoch 1", REASON_TOKEN_REPEAT));
      odd_token = queue_token_packet(odd_client, "epoch 1 token in epoch 1", REASON_TOKEN_NEW);
      wait_idle("filter");
      void'(queue_copy(odd_token, "epoch 1 token again in epoch 1", REASON_TOKEN_REPEAT));
      wait_idle("filter");
      quiet_advance();
      void'(queue_copy(epoch_token, "epoch 0 token in epoch 2", REASON_EPOCH));
      void'(queue_copy(odd_token, "epoch 1 token in epoch 2", REASON_TOKEN_REPEAT));
      wait_idle("filter");
      check_registers("epoch 2");
      for (int epoch = 3; epoch <= 16; epoch++) begin
        quiet_advance();
      end
      void'(queue_copy(epoch_token, "epoch 0 token in epoch 16, its key still of epoch 0", REASON_EPOCH));
      wait_idle("filter");

      // The integration notes forbid a key of sixteen epochs before, but installing the same keys
      // again for epochs 16 and 17 brings the old tags back into the window, and so shows whether
      // the banks were cleared.
      reinstall_keys(16'h0003);
      void'(queue_copy(epoch_token, "epoch 0 token in epoch 16, its key installed again", REASON_TOKEN_NEW));
      wait_idle("filter");
      quiet_advance();
      void'(queue_copy(epoch_token, "epoch 0 token in epoch 17", REASON_TOKEN_REPEAT));
      void'(queue_copy(odd_token, "epoch 1 token in epoch 17, which has its key slot and bank", REASON_TOKEN_NEW));
      wait_idle("filter");
      check_registers("epoch 17");

      $display("core reset: buckets and banks cleared, key slots invalid");
      between_edges();
      core_reset_pulse(RESET_MINIMUM_NS);
      after_core_reset("memories");
      void'(queue_copy(epoch_token, "token after the reset, before any key", REASON_KEY));
      wait_idle("after the reset");
      restore_settings(16'h0001, 32'd1000, 32'd100000, 1, 1);
      void'(queue_copy(epoch_token, "token after the reset, key installed again", REASON_TOKEN_NEW));
      clear_counts();
      for (int bucket = 0; bucket < buckets; bucket++) begin
        void'(queue_unchecked(bucket_address[bucket], $sformatf("bucket %0d after the reset", bucket),
                              REASON_RETRY_UNCHECKED));
      end
      wait_idle("bucket pass after the reset");
      $display("bucket pass after the reset, verdicts by reason:%s", count_text());
      check_registers("memories");
    endtask

    // Design review 5 and 18, epoch advances
    task automatic test_advance();
      quic_client alice;
      quic_client bob;
      quic_client carol;
      quic_client dave;
      quic_client erin;
      quic_client background [$];
      quic_client client;
      intent_group alice_token;
      intent_group alice_retry;
      packet_record bob_first;
      packet_record probe;
      packet_record copy;
      packet_record record;
      logic [31:0] status;
      longint first_request;
      longint latency;
      longint predicted;
      longint request_cycle;
      bit busy_seen;

      configure(16'h000f, 32'd20000, 32'd100000, 4, 2);
      verdict_ready_percent = 100;

      $display("design review 18: replays of one token across an epoch change");
      alice = fresh_client(1'b0, 1'b0);
      alice_retry = new("alice Retries", 1'b0, 4);
      retry_client(alice, "alice first Initial", alice_retry);
      alice_token = new("alice token", 1'b1, 2);
      clear_counts();
      for (int index = 0; index < 5; index++) begin
        void'(queue_token_packet(alice, "alice token in epoch 0", NO_INTENT, alice_token));
      end
      bob = fresh_client(1'b1, 1'b1);
      retry_client(bob, "bob first Initial");
      bob_first = queue_token_packet(bob, "bob token in epoch 0", REASON_TOKEN_NEW);
      wait_idle("epoch 0");
      check_registers("epoch 0");

      $display("advance to epoch 1, and a second COMMAND while it is busy, which is ignored");
      reg_set(REG_COMMAND, 32'h1);
      first_request = transfer_request_cycle;
      reg_write_plain(REG_COMMAND, 32'h1);
      if (transfer_ack_cycle >= first_request + CLEAR_CYCLES) begin
        bench_error("bench: the second COMMAND came after the advance could have ended");
      end
      reg_get(REG_STATUS, status);
      if (transfer_ack_cycle < first_request + CLEAR_CYCLES && status[2] !== 1'b1) begin
        bench_error($sformatf("STATUS %08h while the advance clears: bit 2 not set", status));
      end
      wait_status_clear(2, "epoch advance");
      reg_expect(REG_EPOCH);

      reg_write_plain(REG_COMMAND, 32'hffff_fffe);
      reg_expect(REG_EPOCH);

      // the repeated-token credit is refilled once in the new epoch, not by each replay
      alice_token.credit = 2;
      alice_retry.credit = 4;
      for (int index = 0; index < 4; index++) begin
        void'(queue_token_packet(alice, "alice token in epoch 1", NO_INTENT, alice_token));
      end
      wait_idle("epoch 1 replays");
      record = queue_tokenless(alice, "alice tokenless in epoch 1", NO_INTENT, alice_retry);
      wait_idle("epoch 1 Retry");
      if (verdict_log.exists(int'(record.handle())) && verdict_log[int'(record.handle())][39:36] != 4'h1) begin
        bench_error("a Retry in epoch 1 does not carry key slot 1");
      end
      for (int index = 0; index < 2; index++) begin
        void'(queue_token_packet(alice, "alice token after her Retry in epoch 1", NO_INTENT, alice_token));
      end
      carol = fresh_client(1'b0, 1'b1);
      retry_client(carol, "carol first Initial");
      void'(queue_token_packet(carol, "carol token of epoch 1", REASON_TOKEN_NEW));
      wait_idle("epoch 1");
      $display("replays across the epoch change, verdicts by reason:%s", count_text());
      if (reason_count[REASON_TOKEN_REPEAT] != 4 || reason_count[REASON_REPLAY] != 6) begin
        bench_error("replays across an epoch change: expected two repeats in each epoch and six replays");
      end
      check_registers("epoch 1");

      // latency of one token packet through the idle block
      probe = queue_token_packet(carol, "carol repeat, latency probe", REASON_TOKEN_REPEAT);
      wait_idle("probe");
      latency = verdict_cycle_log[int'(probe.handle())] - probe.accept_cycle;
      $display("latency of a token packet through the idle block: %0d cycles", latency);

      // The copy of bob's epoch-0 token is the oldest packet, so it meets free units all the way and
      // its verdict comes at the probe's latency. The COMMAND is timed so that its acknowledge, and
      // with it the retire step, falls at least DECISION_SLACK cycles before that verdict, and its
      // request less than 256 cycles before it, so the copy is decided during the bank clear. It gets
      // EPOCH there and also after the switch. The background packets are new tokens of epoch 1 from
      // prefixes of their own: forwarded as new on either side of both steps.
      $display("design review 5: an advance while a copy of an accepted token of the previous epoch is in flight");
      for (int index = 0; index < 12; index++) begin
        client = fresh_client(index % 3 == 0, index % 2 == 0);
        give_token(client, 4'h1, 32'd19990);
        background.push_back(client);
      end
      copy = queue_copy(bob_first, "bob copy decided during the bank clear", REASON_EPOCH);
      copy.switch_invariant = 1'b1;
      wait_beats_sent();
      predicted = copy.accept_cycle + latency;
      fork
        begin
          foreach (background[index]) begin
            record = queue_token_packet(background[index], "epoch 1 token around the advance", REASON_TOKEN_NEW);
            record.retire_invariant = 1'b1;
            record.switch_invariant = 1'b1;
            wait_cycles(150);
          end
        end
        begin
          while (cycle < predicted - 230) begin
            @(posedge clk);
          end
          advance_active = 1'b1;
          advance_retired = 1'b0;
          advance_finished = 1'b0;
          advance_ack_cycle = 0;
          advance_idle_cycle = 0;
          advance_request_cycle = cycle;
          reg_write_plain(REG_COMMAND, 32'h1);
          request_cycle = transfer_request_cycle;
          advance_ack_cycle = transfer_ack_cycle;
          if (advance_ack_cycle + DECISION_SLACK > predicted) begin
            bench_error($sformatf("bench: COMMAND acknowledged at cycle %0d, too late for the copy due at %0d",
                                  advance_ack_cycle, predicted));
          end
          busy_seen = 1'b0;
          for (int poll = 0; poll < 200; poll++) begin
            reg_get(REG_STATUS, status);
            if (status[2] === 1'b1) begin
              busy_seen = 1'b1;
            end else begin
              advance_idle_cycle = transfer_ack_cycle;
              break;
            end
          end
          if (!busy_seen) begin
            bench_error("STATUS bit 2 never read as busy during the advance");
          end
          if (advance_idle_cycle == 0) begin
            bench_error("the advance does not end");
          end
        end
      join
      wait_idle("advance with traffic");
      wait_cycles(int'(DECISION_SLACK));
      advance_settle();
      expect_reason_of(copy, REASON_EPOCH, "copy of a token of the retired epoch");
      if (verdict_cycle_log.exists(int'(copy.handle()))) begin
        $display("design review 5: the copy's verdict came %0d cycles after the COMMAND and %0d after its acknowledge%s",
                 verdict_cycle_log[int'(copy.handle())] - request_cycle,
                 verdict_cycle_log[int'(copy.handle())] - advance_ack_cycle,
                 verdict_cycle_log[int'(copy.handle())] < request_cycle + CLEAR_CYCLES ? ", inside the bank clear" : "");
      end
      check_registers("epoch 2");

      $display("epoch 2, with epoch 1 as the live previous one");
      clear_counts();
      void'(queue_copy(bob_first, "bob token of epoch 0 in epoch 2", REASON_EPOCH));
      void'(queue_token_packet(alice, "alice token of epoch 0 in epoch 2", REASON_EPOCH));
      void'(queue_token_packet(carol, "carol token of epoch 1 in epoch 2", REASON_TOKEN_REPEAT));
      record = queue_tokenless(carol, "carol tokenless in epoch 2", REASON_RETRY);
      dave = fresh_client(1'b1, 1'b0);
      give_token(dave, 4'h2, 32'd19999);
      void'(queue_token_packet(dave, "token of epoch 2", REASON_TOKEN_NEW));
      erin = fresh_client(1'b0, 1'b1);
      give_token(erin, 4'h3, 32'd19999);
      void'(queue_token_packet(erin, "token of epoch 3 in epoch 2", REASON_EPOCH));
      wait_idle("epoch 2");
      if (verdict_log.exists(int'(record.handle())) && verdict_log[int'(record.handle())][39:36] != 4'h2) begin
        bench_error("a Retry in epoch 2 does not carry key slot 2");
      end
      check_registers("epoch 2 traffic");
    endtask

    // A random packet of a client: tokens and their copies, tokenless, foreign, broken tokens and headers
    function automatic void queue_random_packet(input quic_client client, input packet_record history [$]);
      initial_packet packet;
      byte_array token;
      int pick;
      int position;
      pick = random.below(100);
      if (pick < 28) begin
        void'(queue_tokenless(client, "random tokenless"));
      end else if (pick < 56) begin
        if (client.has_token) begin
          void'(queue_token_packet(client, "random token"));
        end else begin
          void'(queue_tokenless(client, "random tokenless"));
        end
      end else if (pick < 66 && history.size() > 0) begin
        void'(queue_copy(history[random.below(history.size())], "random copy"));
      end else if (pick < 71 && client.has_token) begin
        token = token_bytes(client.token);
        position = 8 + random.below(16);
        token[position] = token[position] ^ 8'(1 << random.below(8));
        void'(queue_with_token(client, token, 1'b1, "random broken tag"));
      end else if (pick < 78) begin
        packet = client.initial_without_token(random);
        packet.token = foreign_token(random.chance(50) ? 40 : 90, random.chance(50));
        void'(queue_packet(packet, client.address, client.port, "random foreign token"));
      end else if (pick < 90) begin
        packet = client.initial_without_token(random);
        case (random.below(7))
          0: packet.fixed_bit = 1'b0;
          1: packet.version = 32'(random.next128());
          2: random_bytes(random, random.chance(50) ? 4 : 24, packet.dcid);
          3: packet.length_field = longint'(random.below(20));
          4: packet.reserved_bits = 2'(random.between(1, 3));
          5: packet.packet_type = 3;
          default: begin
            packet.length_field = 20;
            packet.pn_length = 4;
          end
        endcase
        void'(queue_packet(packet, client.address, client.port, "random malformed header"));
      end else begin
        case (random.below(3))
          0: void'(queue_beats('{1'b1}, "random lone last beat"));
          1: void'(queue_beats('{1'b0, 1'b0, 1'b1}, "random three beats"));
          default: void'(queue_beats('{1'b0, 1'b0, 1'b0, 1'b1}, "random four beats"));
        endcase
      end
    endfunction

    function automatic void queue_random_traffic(input quic_client clients [$], input int count);
      packet_record history [$];
      foreach (outstanding[handle]) begin
        if (!outstanding[handle].framing) begin
          history.push_back(outstanding[handle]);
        end
      end
      for (int index = 0; index < count; index++) begin
        queue_random_packet(clients[random.below(clients.size())], history);
        if (beat_queue.size() > 0 && beat_queue[$].record != null) begin
          history.push_back(beat_queue[$].record);
        end
      end
    endfunction

    function automatic void random_clients(input int count, inout quic_client clients [$]);
      quic_client client;
      logic [127:0] address;
      bit v2;
      int dcid_length;
      for (int index = 0; index < count; index++) begin
        if (index % 3 == 2) begin
          address = neighbour_address(random, clients[$].address);
          v2 = random.chance(50);
          dcid_length = dcid_length_mix();
          client = new(random, address, v2, dcid_length);
        end else begin
          client = fresh_client(random.chance(40), random.chance(50));
        end
        clients.push_back(client);
      end
    endfunction

    function automatic void give_tokens(input quic_client clients [$], input logic [3:0] slot,
                                        input logic [31:0] issue_time);
      foreach (clients[index]) begin
        if (random.chance(80)) begin
          give_token(clients[index], slot, issue_time - 32'(random.below(100)));
        end
      end
    endfunction

    // After a reset in traffic: the sticky bit, then the rest once the block is quiet again
    task automatic after_traffic_reset(input string where);
      logic [31:0] status;
      reg_get(REG_STATUS, status);
      if (status[0] !== 1'b1) begin
        bench_error($sformatf("STATUS %08h after a core reset in traffic (%s)", status, where));
      end
      wait_ready(where);
      wait_idle(where);
      wait_status_clear(1, "memory clear");
      check_registers(where);
    endtask

    // Design review 11, 15, 19 and 20, core resets
    task automatic test_core_reset();
      quic_client alice;
      quic_client clients [$];
      packet_record before_reset;
      packet_record record;
      logic [31:0] status;
      longint accepted;
      int framed;
      int lost;

      configure(16'h0001, 32'd7000, 32'd5000, 4, 4);
      alice = fresh_client(1'b0, 1'b0);
      retry_client(alice, "alice before the reset");
      before_reset = queue_token_packet(alice, "alice token before the reset", REASON_TOKEN_NEW);
      wait_idle("before the reset");
      random_clients(12, clients);
      give_tokens(clients, 4'h0, 32'd6990);

      $display("core reset alone in mid-traffic, at the minimum length of 40 ns");
      verdict_ready_percent = 70;
      queue_random_traffic(clients, 40);
      wait_beats_sent();
      wait_cycles(random.between(100, 900));
      between_edges();
      core_reset_pulse(RESET_MINIMUM_NS);
      $display("core reset: %0d packets lost, %0d verdicts before it", lost_packets, verdicts_taken);

      // STATUS during the clear, and a COMMAND there, which is ignored
      reg_get(REG_STATUS, status);
      if (transfer_ack_cycle < core_release_cycle + CLEAR_CYCLES && status[1:0] !== 2'b11) begin
        bench_error($sformatf("STATUS %08h during the clear after a core reset", status));
      end
      reg_write_plain(REG_COMMAND, 32'h1);
      if (transfer_ack_cycle >= core_release_cycle + CLEAR_CYCLES) begin
        bench_error("bench: the COMMAND came after the clear could have ended");
      end
      after_core_reset("core reset in mid-traffic");

      $display("design review 11: a token from before the reset is dropped, because every key slot is invalid");
      clear_counts();
      void'(queue_copy(before_reset, "token from before the reset", REASON_KEY));
      void'(queue_tokenless(alice, "tokenless before any credit is set", REASON_RATE));
      wait_idle("design review 11");
      reg_set(REG_TIME, 32'd7000);
      reg_set(REG_LIFETIME, 32'd5000);
      reg_set(REG_RETRY_CREDIT, 32'd4);
      reg_set(REG_REPEAT_CREDIT, 32'd4);
      void'(queue_copy(before_reset, "token from before the reset, settings restored but no key", REASON_KEY));
      wait_idle("design review 11");
      reinstall_keys(16'h0001);
      reg_set(REG_STATUS, 32'hffff_fffe);
      reg_expect(REG_STATUS);
      reg_set(REG_STATUS, 32'h1);
      reg_expect(REG_STATUS);
      void'(queue_copy(before_reset, "token from before the reset, key installed again", REASON_TOKEN_NEW));
      wait_idle("design review 11");
      // The tokenless packet above refilled the bucket while both credits were 0, and the refill
      // epoch is still 0, so this repeat finds no credit.
      void'(queue_copy(before_reset, "the same token once more", REASON_REPLAY));
      wait_idle("design review 11");
      $display("design review 11 verdicts by reason:%s", count_text());
      check_registers("design review 11");

      $display("design review 15 and 20: a core reset between the beats, the second beat held through it");
      begin
        initial_packet packet;
        packet = alice.initial_without_token(random);
        packet.build(random);
        record = make_record(packet.bytes, alice.address, alice.port, 1'b1, "packet split by a core reset");
      end
      push_beat(record, 0);
      wait_beats_sent();
      between_edges();
      fork
        core_reset_pulse(RESET_MINIMUM_NS);
        begin
          while (core_low_edges < 4) begin
            @(posedge clk);
          end
          push_beat(record, 1);
        end
      join
      wait_ready("split packet");
      wait_idle("split packet");
      expect_reason_of(record, REASON_FRAMING, "second beat held through a core reset");
      after_traffic_reset("split packet");

      $display("design review 15: core resets at each cycle around the beats of a packet");
      framed = 0;
      lost = 0;
      for (int step = 0; step < 8; step++) begin
        initial_packet packet;
        packet = alice.initial_without_token(random);
        packet.build(random);
        record = make_record(packet.bytes, alice.address, alice.port, 1'b1, $sformatf("packet, reset at step %0d", step));
        push_beat(record, 0);
        push_beat(record, 1, step < 4 ? 0 : 8);
        accepted = beats_accepted;
        while (beats_accepted == accepted) begin
          @(posedge clk);
        end
        repeat (step % 4) @(posedge clk);
        #(clk_period * (0.2 + 0.1 * step));
        core_reset_pulse(RESET_MINIMUM_NS);
        wait_ready("reset between beats");
        // a lone last beat and a third beat right after the clear
        void'(queue_beats('{1'b1}, "lone last beat after a reset"));
        void'(queue_beats('{1'b0, 1'b0, 1'b1}, "three beats after a reset"));
        wait_idle("reset between beats");
        if (verdict_log.exists(int'(record.handle()))) begin
          framed++;
        end else begin
          lost++;
        end
        after_traffic_reset("reset between beats");
      end
      $display("design review 15: %0d split packets gave a FRAMING verdict after the reset and %0d were lost in it",
               framed, lost);

      $display("an access in the first cycles after a core reset ends");
      fork
        first_access_after_reset(1, 0);
        begin
          @(posedge rst_n);
          record = queue_tokenless(alice, "beat offered in the first cycle after a core reset", REASON_RATE);
        end
      join
      wait_idle("first access");
      after_traffic_reset("first access");
      for (int delay = 1; delay < 3; delay++) begin
        first_access_after_reset(1, delay);
        after_traffic_reset("first access");
      end
      $display("reads of ID performed 1, 2 and 3 cycles after a core reset ends: %0d, %0d, %0d",
               first_access_performed[0], first_access_performed[1], first_access_performed[2]);

      $display("core resets of random length at random points of the traffic");
      for (int round = 0; round < 3; round++) begin
        restore_settings(16'h0001, 32'd7000, 32'd5000, 4, 4);
        give_tokens(clients, 4'h0, 32'd6990);
        verdict_ready_percent = random.between(40, 100);
        header_gap_percent = random.between(0, 30);
        queue_random_traffic(clients, 30);
        wait_cycles(random.between(200, 2500));
        between_edges();
        core_reset_pulse(RESET_MINIMUM_NS + 5.0 * random.below(12));
        after_traffic_reset($sformatf("random core reset %0d", round));
      end
      verdict_ready_percent = 100;
      header_gap_percent = 0;
    endtask

    // A read of ID first sampled delay + 1 reg_clk edges after a reset pin rises. The first
    // is surely cancelled, the third surely performed, and the second may be either.
    int first_access_performed [3];

    task automatic first_access_after_reset(input int kind, input int delay);
      logic [31:0] value;
      bit done;
      between_edges();
      fork
        case (kind)
          0: reg_reset_pulse(RESET_MINIMUM_NS);
          1: core_reset_pulse(RESET_MINIMUM_NS);
          default: both_reset_pulse(RESET_MINIMUM_NS);
        endcase
        begin
          if (kind == 1) begin
            @(posedge rst_n);
          end else begin
            @(posedge reg_rst_n);
          end
          repeat (delay) @(posedge reg_clk);
          reg_transfer(1'b0, REG_ID, 32'h0, value, done, 1'b0);
          if (!done || !read_allowed(value, ID_VALUE)) begin
            bench_error($sformatf("ID reads %08h (acknowledged %0d) in an access %0d cycles after reset kind %0d ends",
                                  value, done, delay + 1, kind));
          end
          if ((delay == 0) != transfer_surely_cut || (delay == 2) == transfer_maybe_cut) begin
            bench_error($sformatf("bench: access %0d cycles after reset kind %0d ends is marked %0d %0d", delay + 1,
                                  kind, transfer_surely_cut, transfer_maybe_cut));
          end
          if (value == ID_VALUE) begin
            first_access_performed[delay]++;
          end
        end
      join
    endtask

    // transfers by how they met the register port's reset
    int cut_surely = 0;
    int cut_maybe = 0;
    int cut_none = 0;

    function automatic void count_cut();
      if (transfer_surely_cut) begin
        cut_surely++;
      end else if (transfer_maybe_cut) begin
        cut_maybe++;
      end else begin
        cut_none++;
      end
    endfunction

    // One reset during one register transfer, started a given number of reg_clk cycles after the request
    task automatic reset_at_step(input int kind, input int step);
      real offset;
      offset = 1.1 + REG_PERIOD_NS * step + clk_period * (step % 8);
      @(posedge reg_req_next);
      #(offset);
      case (kind)
        0: reg_reset_pulse(RESET_MINIMUM_NS);
        1: core_reset_pulse(RESET_MINIMUM_NS);
        default: both_reset_pulse(RESET_MINIMUM_NS);
      endcase
    endtask

    task automatic reset_in_transfer(input int kind, input bit write, input int step);
      logic [7:0] address;
      logic [31:0] old_value;
      logic [31:0] written;
      logic [31:0] data;
      logic [31:0] value;
      bit done;
      bit surely_cut;
      bit maybe_cut;

      address = write ? REG_LIFETIME : REG_TIME;
      old_value = model.read_register(address);
      written = old_value ^ (32'h0101_0101 << (step % 8));
      fork
        reg_transfer(write, address, written, data, done);
        reset_at_step(kind, step);
      join
      surely_cut = transfer_surely_cut;
      maybe_cut = transfer_maybe_cut;
      count_cut();
      if (kind != 0) begin
        wait_ready("reset in a transfer");
      end

      if (!done) begin
        bench_error($sformatf("access cut by reset kind %0d at step %0d was not acknowledged", kind, step));
      end
      if (!write) begin
        if (!read_allowed(data, old_value)) begin
          bench_error($sformatf("read cut by reset kind %0d at step %0d returns %08h (value %08h, open in reset %0d %0d)",
                                kind, step, data, old_value, surely_cut, maybe_cut));
        end
      end else begin
        reg_get(address, value);
        // A core reset clears the register whether or not the write came first, and the write
        // must not be repeated after it.
        if (kind == 0 ? (value !== written && (maybe_cut ? value !== old_value : 1'b1))
            : value !== 32'h0) begin
          bench_error($sformatf("write cut by reset kind %0d at step %0d left %08h (written %08h, open in reset %0d %0d)",
                                kind, step, value, written, surely_cut, maybe_cut));
        end
        model.write_register(address, value);
      end
      if (kind != 0) begin
        wait_status_clear(1, "memory clear");
        reg_set(REG_TIME, 32'h5a5a_0001);
        reg_set(REG_STATUS, 32'h1);
      end
      reg_expect(REG_ID);
      reg_expect(address);
    endtask

    // A STATUS clear cut by a core reset. The reset sets bit 0, and a clear repeated after it
    // would hide the reset from software.
    task automatic status_clear_in_reset(input int kind, input int step);
      logic [31:0] data;
      logic [31:0] status;
      bit done;
      reg_set(REG_STATUS, 32'h1);
      fork
        reg_transfer(1'b1, REG_STATUS, 32'h1, data, done);
        reset_at_step(kind, step);
      join
      count_cut();
      wait_ready("STATUS clear in a reset");
      reg_get(REG_STATUS, status);
      if (!done || status[0] !== 1'b1) begin
        bench_error($sformatf("STATUS clear cut by reset kind %0d at step %0d: acknowledged %0d, STATUS %08h", kind, step,
                              done, status));
      end
      wait_status_clear(1, "memory clear");
    endtask

    // A key install cut by a core reset. The reset clears KEY_DATA, and an install repeated after
    // it would make the all-zero key valid in slot 0.
    task automatic install_in_reset(input int kind, input int step);
      logic [31:0] data;
      logic [31:0] valid;
      bit done;
      for (int word = 0; word < 4; word++) begin
        reg_set(8'(REG_KEY_DATA0 + word), 32'(random.next()) | 32'h1);
      end
      fork
        reg_transfer(1'b1, REG_KEY_INSTALL, 32'h0, data, done);
        reset_at_step(kind, step);
      join
      count_cut();
      wait_ready("key install in a reset");
      wait_status_clear(1, "memory clear");
      reg_get(REG_KEY_VALID, valid);
      if (!done || valid !== 32'h0) begin
        bench_error($sformatf("key install cut by reset kind %0d at step %0d: acknowledged %0d, KEY_VALID %08h", kind,
                              step, done, valid));
      end
    endtask

    // Design review 14 and 19, resets and the register port
    task automatic test_reg_reset();
      quic_client clients [$];
      logic [31:0] data;
      bit done;
      string kinds [3];
      logic [7:0] read_only [$];

      configure(16'h0001, 32'h5a5a_0001, 32'd3000, 4, 4);
      kinds = '{"register port reset", "core reset", "both resets"};
      read_only = '{REG_ID, REG_EPOCH, REG_KEY_VALID, REG_INSERTIONS, REG_COUNT_FORWARD, REG_COUNT_RETRY,
                    REG_COUNT_DROP, 8'h0f, 8'h13, 8'h40, 8'hff};

      $display("writes to read-only and unused addresses, credits with upper bits, STATUS bits 1 to 3");
      foreach (read_only[index]) begin
        reg_set(read_only[index], 32'(random.next128()));
      end
      reg_set(REG_RETRY_CREDIT, 32'hffff_0004);
      reg_set(REG_REPEAT_CREDIT, 32'h8000_0003);
      check_registers("register writes");

      $display("design review 14: each reset in each cycle of a register transfer, at the minimum length");
      for (int kind = 0; kind < 3; kind++) begin
        for (int write = 0; write < 2; write++) begin
          for (int step = 0; step < 16; step++) begin
            reset_in_transfer(kind, write == 1, step);
          end
        end
        $display("design review 14: %s in each of 16 cycles of a read and of a write", kinds[kind]);
      end
      $display("transfers surely open in the register port's reset %0d, possibly %0d, not %0d", cut_surely, cut_maybe,
               cut_none);
      check_registers("design review 14");

      $display("a STATUS clear and a key install cut by a core reset, alone and with the register port reset");
      cut_surely = 0;
      cut_maybe = 0;
      cut_none = 0;
      for (int kind = 1; kind < 3; kind++) begin
        for (int step = 0; step < 16; step++) begin
          status_clear_in_reset(kind, step);
          install_in_reset(kind, step);
        end
      end
      $display("STATUS clears and key installs surely open in the reset %0d, possibly %0d, not %0d", cut_surely,
               cut_maybe, cut_none);
      check_registers("cut STATUS clears and key installs");

      $display("an access in the first cycles after a register port reset ends");
      for (int delay = 0; delay < 3; delay++) begin
        first_access_after_reset(0, delay);
      end

      $display("register port resets in mid-traffic: the packets are not touched");
      restore_settings(16'h0001, 32'd7000, 32'd5000, 4, 4);
      random_clients(12, clients);
      give_tokens(clients, 4'h0, 32'd6990);
      verdict_ready_percent = 70;
      queue_random_traffic(clients, 50);
      for (int round = 0; round < 6; round++) begin
        fork
          begin
            for (int access = 0; access < 3; access++) begin
              reg_transfer(1'b0, REG_TIME, 32'h0, data, done);
              if (!done || !read_allowed(data, 32'd7000)) begin
                bench_error($sformatf("TIME reads %08h (acknowledged %0d) around a register port reset", data, done));
              end
            end
          end
          begin
            wait_cycles(random.between(10, 200));
            #(clk_period * 0.31);
            reg_reset_pulse(RESET_MINIMUM_NS + 10.0 * random.below(3));
          end
        join
      end
      wait_idle("register port resets in traffic");
      if (lost_packets != 0) begin
        bench_error("packets lost in a register port reset");
      end
      check_registers("register port resets in traffic");

      $display("both resets together at the minimum length, in mid-traffic, then an access in the first cycles");
      for (int delay = 0; delay < 3; delay++) begin
        queue_random_traffic(clients, 10);
        wait_cycles(200);
        first_access_after_reset(2, delay);
        after_traffic_reset("both resets");
      end
      verdict_ready_percent = 100;
      $display("reads of ID performed 1, 2 and 3 cycles after a reset ends: %0d, %0d, %0d", first_access_performed[0],
               first_access_performed[1], first_access_performed[2]);
    endtask

    // Random traffic with backpressure on both streams, and with resets in the stress run
    task automatic test_random(input bit with_resets);
      quic_client clients [$];
      logic [7:0] stable [$];
      int kind;

      configure(16'h0003, 32'd50000, 32'd2000, 5, 3);
      random_clients(24, clients);
      give_tokens(clients, 4'h0, 32'd49990);
      stable = '{REG_ID, REG_EPOCH, REG_TIME, REG_LIFETIME, REG_RETRY_CREDIT, REG_REPEAT_CREDIT, REG_KEY_VALID};
      if (with_resets) begin
        $display("random traffic with resets of both domains, backpressure on both streams");
      end else begin
        $display("random traffic, backpressure on both streams");
      end

      for (int round = 0; round < 6; round++) begin
        verdict_ready_percent = random.between(25, 100);
        header_gap_percent = random.between(0, 40);
        if (round == 3) begin
          quiet_advance();
          give_tokens(clients, 4'h1, 32'd49990);
        end
        clear_counts();
        queue_random_traffic(clients, 45);
        for (int access = 0; access < 4; access++) begin
          reg_expect(stable[random.below(stable.size())]);
        end
        if (with_resets) begin
          wait_cycles(random.between(100, 2500));
          between_edges();
          kind = random.below(3);
          case (kind)
            0: reg_reset_pulse(RESET_MINIMUM_NS + 5.0 * random.below(8));
            1: core_reset_pulse(RESET_MINIMUM_NS + 5.0 * random.below(8));
            default: both_reset_pulse(RESET_MINIMUM_NS + 5.0 * random.below(8));
          endcase
          if (kind != 0) begin
            after_traffic_reset($sformatf("random reset in round %0d", round));
            restore_settings(16'h0003, 32'd50000, 32'd2000, 5, 3);
            give_tokens(clients, 4'h0, 32'd49990);
          end
        end
        wait_idle("random traffic");
        $display("round %0d: ready %0d%%, gaps %0d%%, verdicts by reason:%s", round, verdict_ready_percent,
                 header_gap_percent, count_text());
        check_registers($sformatf("random round %0d", round));
      end
      verdict_ready_percent = 100;
      header_gap_percent = 0;
    endtask

    // Long holds of the verdict port in mid-traffic
    task automatic test_backpressure();
      quic_client clients [$];
      quic_client client;
      int holds [4];
      longint taken_before;
      longint ready_low;
      int queued_beats;

      configure(16'h0001, 32'd60000, 32'd3600, 8, 6);
      for (int index = 0; index < 48; index++) begin
        client = new_client(random.chance(30), random.chance(50));
        give_token(client, 4'h0, 32'd60000 - 32'(random.below(3000)));
        clients.push_back(client);
      end
      holds = '{300, 600, 1200, 2400};
      $display("verdict port held for %0d to %0d cycles at a time in full-rate traffic", holds[0], holds[3]);

      clear_counts();
      for (int index = 0; index < 180; index++) begin
        client = clients[random.below(clients.size())];
        case (random.below(8))
          0: void'(queue_unchecked(client.address, "unchecked packet around the holds"));
          1, 2, 3: void'(queue_tokenless(client, "tokenless packet around the holds"));
          default: void'(queue_token_packet(client, "token packet around the holds"));
        endcase
      end

      foreach (holds[index]) begin
        wait_cycles(random.between(100, 400));
        verdict_hold = 1'b1;
        repeat (2) @(posedge clk);
        taken_before = verdicts_taken;
        queued_beats = beat_queue.size();
        ready_low = 0;
        repeat (holds[index]) begin
          @(posedge clk);
          if (header_ready !== 1'b1) begin
            ready_low++;
          end
        end
        if (verdicts_taken != taken_before) begin
          bench_error("verdicts were taken while the verdict port was held");
        end
        if (queued_beats == 0) begin
          bench_error("bench: the traffic ended before a hold of the verdict port");
        end
        $display("hold of %0d cycles: %0d packets in the block at its end, header_ready low for %0d cycles",
                 holds[index], outstanding.size(), ready_low);
        if (holds[index] >= 1200 && ready_low < longint'(holds[index] / 2)) begin
          bench_error($sformatf("the block kept taking packets through a hold of %0d cycles", holds[index]));
        end
        verdict_hold = 1'b0;
      end
      wait_idle("verdict port holds");
      $display("verdict port holds, verdicts by reason:%s", count_text());
      check_registers("after the holds");

      $display("register requests raised and dropped inside each reset");
      for (int kind = 0; kind < 3; kind++) begin
        drop_in_reset(kind);
      end
    endtask

    // A write to TIME raised four reg_clk cycles into a reset and dropped three cycles later,
    // before the reset ends. It gets no acknowledge, and the core never sees it.
    task automatic drop_in_reset(input int kind);
      logic [31:0] old_time;
      int ack_edges;
      old_time = model.read_register(REG_TIME);
      between_edges();
      fork
        case (kind)
          0: reg_reset_pulse(100.0);
          1: core_reset_pulse(100.0);
          default: both_reset_pulse(100.0);
        endcase
        begin
          repeat (4) @(posedge reg_clk);
          reg_write_next <= 1'b1;
          reg_addr_next <= REG_TIME;
          reg_write_data_next <= old_time ^ 32'h0bad_f00d;
          reg_req_next <= 1'b1;
          repeat (3) @(posedge reg_clk);
          reg_req_next <= 1'b0;
        end
      join
      ack_edges = 0;
      repeat (40) begin
        @(posedge reg_clk);
        if (reg_ack === 1'b1) begin
          ack_edges++;
        end
      end
      if (ack_edges != 0) begin
        bench_error($sformatf("reg_ack high for %0d cycles after a request dropped inside reset kind %0d", ack_edges,
                              kind));
      end
      if (kind != 0) begin
        after_core_reset($sformatf("request dropped inside reset kind %0d", kind));
      end
      reg_expect(REG_TIME);
    endtask

    function automatic byte_array token_with_spare(input quic_client client, input logic [127:0] key,
                                                   input logic [3:0] slot, input logic [31:0] issue_time,
                                                   input logic [15:0] spare);
      byte_array token;
      logic [63:0] head;
      logic [127:0] tag;
      head = {TOKEN_FORMAT, 4'h0, slot, issue_time, spare};
      tag = token_tag(key, client.address, client.port, head, client.retry_dcid);
      token = new[24];
      for (int index = 0; index < 8; index++) begin
        token[index] = head[63 - 8 * index -: 8];
      end
      for (int index = 0; index < 16; index++) begin
        token[8 + index] = tag[127 - 8 * index -: 8];
      end
      return token;
    endfunction

    // A client with its own prefix and a token of slot 0 under the given key
    function automatic packet_record queue_keyed_token(input logic [127:0] key, input string label,
                                                       input logic [3:0] intent = NO_INTENT);
      quic_client client;
      client = fresh_client(random.chance(40), random.chance(50));
      client.take_retry(key, 4'h0, 32'd30000 - 32'(random.below(50)));
      return queue_token_packet(client, label, intent);
    endfunction

    // Key installs that meet token checks and each other, and the spare token bytes
    task automatic test_keys();
      quic_client client;
      packet_record record;
      byte_array token;
      logic [15:0] spares [4];
      logic [127:0] old_key;
      logic [127:0] new_key;
      logic [31:0] valid;
      longint last_old;
      longint first_new;
      int old_count;
      int new_count;
      logic [3:0] first_slot;
      logic [3:0] second_slot;
      longint first_ack;
      longint second_request;
      int ignored;
      int performed;

      configure(16'h0001, 32'd30000, 32'd5000, 8, 8);

      $display("tokens with bytes 6 and 7 set, under the tag, then with one of them changed");
      clear_counts();
      spares = '{16'hffff, 16'h8000, 16'h0001, 16'h5aa5};
      foreach (spares[index]) begin
        client = fresh_client(index % 2 == 1, index >= 2);
        token = token_with_spare(client, slot_key[0], 4'h0, 32'd29990, spares[index]);
        void'(queue_with_token(client, token, 1'b1, $sformatf("bytes 6 and 7 of %04h", spares[index]),
                               REASON_TOKEN_NEW));
        token[6 + index % 2] = token[6 + index % 2] ^ 8'(1 << random.below(8));
        void'(queue_with_token(client, token, 1'b1, $sformatf("byte %0d changed after the tag", 6 + index % 2),
                               REASON_TAG));
      end
      wait_idle("spare token bytes");
      $display("spare token bytes, verdicts by reason:%s", count_text());
      if (reason_count[REASON_TOKEN_NEW] != 4 || reason_count[REASON_TAG] != 4) begin
        bench_error("spare token bytes: expected four new tokens and four tag failures");
      end

      // Tokens under the old and the new key alternate, so whichever key a check uses, half of
      // them fail the tag. The install waits for the check in progress and holds the rest back.
      $display("KEY_INSTALL of slot 0 during its token checks");
      old_key = slot_key[0];
      new_key = random.next128();
      for (int index = 0; index < 48; index++) begin
        record = queue_keyed_token(index % 2 == 1 ? new_key : old_key,
                                   index % 2 == 1 ? "token under the new key, around the install"
                                                  : "token under the old key, around the install");
        record.key_choice = 1'b1;
        record.choice_slot = 4'h0;
        record.old_key = old_key;
        record.new_key = new_key;
        record.minted_new = index % 2 == 1;
      end
      wait_cycles(200);
      for (int word = 0; word < 4; word++) begin
        reg_set(8'(REG_KEY_DATA0 + word), new_key[127 - 32 * word -: 32]);
      end
      install_request_cycle = cycle;
      reg_set(REG_KEY_INSTALL, 32'h0);
      slot_key[0] = new_key;
      wait_status_clear(3, "key install");
      void'(queue_keyed_token(new_key, "token under the new key, after the install", REASON_TOKEN_NEW));
      void'(queue_keyed_token(old_key, "token under the old key, after the install", REASON_TAG));
      wait_idle("install during token checks");

      old_count = 0;
      new_count = 0;
      last_old = 0;
      first_new = cycle;
      foreach (key_choices[index]) begin
        if (key_choices[index].used_new) begin
          new_count++;
          first_new = key_choices[index].accept_cycle < first_new ? key_choices[index].accept_cycle : first_new;
        end else begin
          old_count++;
          last_old = key_choices[index].accept_cycle > last_old ? key_choices[index].accept_cycle : last_old;
        end
      end
      $display("token checks around the install: %0d under the old key, %0d under the new key", old_count,
               new_count);
      if (old_count + new_count != 48) begin
        bench_error($sformatf("bench: %0d of 48 tokens around the install were judged", old_count + new_count));
      end
      if (old_count == 0 || new_count == 0) begin
        bench_error("bench: the install did not fall among the token checks");
      end
      if (last_old > first_new) begin
        bench_error($sformatf("a token accepted at cycle %0d used the old key after one accepted at cycle %0d used the new",
                              last_old, first_new));
      end
      check_registers("after the install during token checks");

      // The second write comes one transfer after the first, which is inside the install when it
      // waited long enough for a token check.
      $display("a second KEY_INSTALL right after the first, with and without token checks in progress");
      ignored = 0;
      performed = 0;
      for (int pair = 0; pair < 7; pair++) begin
        first_slot = 4'(2 + 2 * pair);
        second_slot = first_slot + 4'h1;
        new_key = random.next128();
        if (pair >= 2) begin
          for (int index = 0; index < 10; index++) begin
            void'(queue_keyed_token(slot_key[0], "token during two installs", REASON_TOKEN_NEW));
          end
          wait_cycles(100 + 37 * pair);
        end
        for (int word = 0; word < 4; word++) begin
          reg_set(8'(REG_KEY_DATA0 + word), new_key[127 - 32 * word -: 32]);
        end
        reg_set(REG_KEY_INSTALL, {28'h0, first_slot});
        first_ack = transfer_ack_cycle;
        slot_key[first_slot] = new_key;
        reg_write_plain(REG_KEY_INSTALL, {28'h0, second_slot});
        second_request = transfer_request_cycle;
        wait_status_clear(3, "key install");
        reg_get(REG_KEY_VALID, valid);
        if (valid[first_slot] !== 1'b1) begin
          bench_error($sformatf("KEY_VALID %08h: the install of slot %0d did not end", valid, first_slot));
        end
        if (valid[second_slot] === 1'b1) begin
          performed++;
          model.write_register(REG_KEY_INSTALL, {28'h0, second_slot});
          slot_key[second_slot] = new_key;
        end else begin
          ignored++;
          if (second_request > first_ack + 117) begin
            bench_error($sformatf("KEY_INSTALL of slot %0d ignored %0d cycles after the previous one was acknowledged",
                                  second_slot, second_request - first_ack));
          end
        end
        reg_expect(REG_KEY_VALID);

        // a token under each slot: EPOCH under the right key, KEY in an empty slot
        wait_idle("two installs");
        client = fresh_client(1'b0, pair % 2 == 1);
        void'(queue_with_token(client, token_with(client, new_key, first_slot, 32'd29990), 1'b1,
                               $sformatf("token under the installed key of slot %0d", first_slot), REASON_EPOCH));
        client = fresh_client(1'b1, pair % 2 == 0);
        void'(queue_with_token(client, token_with(client, new_key, second_slot, 32'd29990), 1'b1,
                               $sformatf("token under the key of slot %0d, if it was installed", second_slot),
                               valid[second_slot] === 1'b1 ? REASON_EPOCH : REASON_KEY));
        wait_idle("tokens of two installs");
      end
      $display("second KEY_INSTALL writes: %0d ignored while an install was busy, %0d performed after it", ignored,
               performed);
      if (ignored == 0 || performed == 0) begin
        bench_error("bench: the second KEY_INSTALL writes did not meet both a busy and an idle key store");
      end
      check_registers("after the paired installs");
    endtask

    // Epoch runs
    // Software follows the integration notes: TIME 100, fresh keys, one COMMAND to epoch 1, and at
    // the end of each epoch TIME one unit further and a COMMAND once STATUS bit 2 reads 0.
    task automatic epoch_setup(input logic [15:0] slots, input logic [31:0] lifetime);
      logic [31:0] value;
      epoch_values.delete();
      time_values.delete();
      epoch_floor = 0;
      time_floor = 0;
      configure(slots, 32'd100, lifetime, 60000, 0);
      reg_set(REG_COMMAND, 32'h1);
      wait_status_clear(2, "epoch advance");
      reg_get(REG_EPOCH, value);
      if (value !== 32'h0001_0001) begin
        bench_error($sformatf("EPOCH reads %08h after the first advance, expected 00010001", value));
      end
      note_value(epoch_values, 32'(model.epoch));
      value_done(epoch_values);
      note_value(time_values, model.time_now);
      value_done(time_values);
    endtask

    task automatic next_time();
      note_value(time_values, model.time_now + 32'd1);
      reg_set(REG_TIME, model.time_now + 32'd1);
      value_done(time_values);
    endtask

    task automatic command_advance();
      note_value(epoch_values, 32'(model.epoch + 16'd1));
      reg_set(REG_COMMAND, 32'h1);
    endtask

    task automatic advance_ended();
      wait_status_clear(2, "epoch advance");
      value_done(epoch_values);
    endtask

    task automatic end_epoch();
      next_time();
      wait_status_clear(2, "epoch advance");
      command_advance();
      advance_ended();
      reg_expect(REG_EPOCH);
    endtask

    task automatic wait_until(input longint target);
      while (cycle < target) begin
        @(posedge clk);
      end
    endtask

    task automatic wait_accepted(input packet_record record, input string where);
      longint start;
      start = cycle;
      while (record.accept_cycle == 0) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          bench_error($sformatf("bench: %s was not accepted (%s)", record.label, where));
          return;
        end
      end
    endtask

    // The copy's check is taken as it stands now, and its verdict shows whether it was.
    function automatic void keep_check(input packet_record record, input logic [3:0] slot);
      record.check_kept = 1'b1;
      record.check_slot = slot;
      record.check_key = model.slot_key[slot];
      record.check_key_epoch = model.key_epoch[slot];
      record.check_time = model.time_now;
      record.check_lifetime = model.lifetime;
    endfunction

    function automatic packet_record queue_stamped(input quic_client client, input string label);
      packet_record record;
      record = queue_tokenless(client, label, REASON_RETRY);
      record.stamp_choice = 1'b1;
      return record;
    endfunction

    // A copy gets a decision only if its tag passed. The key under which it passed was replaced
    // before the advance into epoch 17, so such a verdict shows that the check ran before it.
    function automatic bit copy_checked_before(input packet_record copy, input longint install_request,
                                               input longint crossing_request, input string what);
      logic [3:0] reason;
      if (!verdict_log.exists(int'(copy.handle()))) begin
        bench_error($sformatf("%s: the copy has no verdict", what));
        return 1'b0;
      end
      reason = reason_of(verdict_log[int'(copy.handle())]);
      if (!(reason inside {REASON_TOKEN_NEW, REASON_TOKEN_REPEAT, REASON_REPLAY, REASON_EPOCH})) begin
        bench_error($sformatf("bench: %s: the copy's token check did not pass (%s)", what,
                              verdict_text(verdict_log[int'(copy.handle())])));
        return 1'b0;
      end
      if (!(copy.accept_cycle < install_request && install_request < crossing_request)) begin
        bench_error($sformatf("bench: %s: slot 1's key of epoch 17 was not installed between the copy (cycle %0d) and the advance (cycle %0d)",
                              what, copy.accept_cycle, crossing_request));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic void expect_epoch_refusal(input packet_record copy, input string what);
      int handle;
      handle = int'(copy.handle());
      if (verdict_log.exists(handle) && reason_of(verdict_log[handle]) == REASON_TOKEN_NEW) begin
        bench_error($sformatf("%s: a token forwarded as new in epoch 1 got TOKEN_NEW again: %s", what,
                              verdict_text(verdict_log[handle])));
      end
      expect_reason_of(copy, REASON_EPOCH, what);
    endfunction

    // Long egress stall. The verdict port is held while 63 unchecked Initials and a copy of a token of
    // epoch 1 fill the block, and sixteen advances bring slot 1 round to epoch 17.
    // The advance run goes on with the three epoch runs, each after a core reset, so that the
    // function checks' run list takes them in.
    task automatic test_epoch_runs();
      for (int run = 0; run < 4; run++) begin
        $display("core reset before epoch run %0d", run + 1);
        between_edges();
        core_reset_pulse(RESET_MINIMUM_NS);
        after_core_reset("epoch runs");
        case (run)
          0: test_epoch_stall();
          1: test_epoch_lifetime();
          2: test_epoch_backlog();
          default: test_epoch_high();
        endcase
      end
    endtask

    // Epochs past 1,024. The epoch written beside a token keeps its high bits, so a token of
    // epoch 1,031 is forwarded as new, and its copy in the same epoch is a replay.
    task automatic test_epoch_high();
      quic_client client;
      packet_record token;
      logic [31:0] value;

      epoch_setup(16'h0003, 32'd100);
      while (model.epoch < 16'd1030) begin
        quiet_advance();
      end
      install_key(4'h7, random.next128());
      quiet_advance();
      reg_get(REG_EPOCH, value);
      if (value !== 32'h0001_0407) begin
        bench_error($sformatf("bench: EPOCH reads %08h after the advances, expected 00010407", value));
      end

      client = fresh_client(1'b0, 1'b0);
      give_token(client, 4'h7, 32'd100);
      token = queue_token_packet(client, "token of epoch 1031", REASON_TOKEN_NEW);
      wait_idle("token of epoch 1031");
      void'(queue_copy(token, "copy of the token of epoch 1031", REASON_REPLAY));
      wait_idle("copy of the token of epoch 1031");
      check_registers("epoch 1031");
    endtask

    task automatic test_epoch_stall();
      quic_client client;
      packet_record token;
      packet_record copy;
      packet_record record;
      packet_record fillers [$];
      longint taken_before;
      longint epoch_start;
      longint install_request;
      longint crossing_request;
      longint copy_verdict;
      int early;
      int late;
      logic [31:0] value;

      epoch_setup(16'h0003, 32'd1);
      client = fresh_client(1'b0, 1'b0);
      give_token(client, 4'h1, 32'd100);
      token = queue_token_packet(client, "token of epoch 1", REASON_TOKEN_NEW);
      wait_idle("token of epoch 1");

      $display("verdict port held: 63 unchecked Initials and a copy of the token of epoch 1");
      verdict_hold = 1'b1;
      repeat (2) @(posedge clk);
      taken_before = verdicts_taken;
      for (int index = 0; index < 63; index++) begin
        record = queue_unchecked(random_address(random, random.chance(30)), "unchecked Initial at the held port",
                                 REASON_RETRY_UNCHECKED);
        record.stamp_choice = 1'b1;
        fillers.push_back(record);
      end
      copy = queue_copy(token, "copy of the token of epoch 1, held through sixteen advances", REASON_EPOCH);
      wait_accepted(copy, "held port");
      keep_check(copy, 4'h1);

      // epochs of 3,000 cycles, each with a fresh key for the next
      epoch_start = cycle;
      install_request = 0;
      crossing_request = 0;
      for (int advance = 0; advance < 16; advance++) begin
        install_key(4'(model.epoch + 16'd1), random.next128());
        if (model.epoch == 16'd16) begin
          install_request = key_install_request_cycle;
        end
        wait_until(epoch_start + 3000);
        if (model.epoch == 16'd16) begin
          crossing_request = cycle;
        end
        end_epoch();
        epoch_start = cycle;
      end
      reg_get(REG_EPOCH, value);
      if (value !== 32'h0001_0011) begin
        bench_error($sformatf("bench: EPOCH reads %08h after sixteen advances, expected 00010011", value));
      end
      if (verdicts_taken != taken_before) begin
        bench_error("bench: verdicts were taken while the verdict port was held");
      end
      if (copy.accept_cycle == 0 || verdict_log.exists(int'(copy.handle()))) begin
        bench_error("bench: the copy did not wait through the sixteen advances");
      end

      $display("verdict port ready again in epoch 17");
      verdict_hold = 1'b0;
      wait_idle("after the held port");
      $display("after the held port, verdicts by reason:%s", count_text());

      // Verdicts leave the verdict queue's FIFO in the order of their decisions, so an unchecked
      // Initial stamped with epoch 17 ahead of the copy shows that the copy was decided in epoch 17.
      if (copy_checked_before(copy, install_request, crossing_request, "held port")) begin
        copy_verdict = verdict_cycle_log[int'(copy.handle())];
        early = 0;
        late = 0;
        foreach (fillers[index]) begin
          if (verdict_log.exists(int'(fillers[index].handle()))) begin
            value = verdict_log[int'(fillers[index].handle())][31:0];
            if (value == 32'd100) begin
              early++;
            end else if (value == 32'd116 && verdict_log[int'(fillers[index].handle())][39:36] == 4'h1
                         && verdict_cycle_log[int'(fillers[index].handle())] < copy_verdict) begin
              late++;
            end
          end
        end
        $display("held port: %0d unchecked Initials decided in epoch 1, %0d decided in epoch 17 ahead of the copy", early,
                 late);
        if (late == 0) begin
          bench_error("bench: held port: no Initial decided in epoch 17 left ahead of the copy");
        end
      end
      expect_epoch_refusal(copy, "held port");
      check_registers("after the held port");
    endtask

    // LIFETIME of many epochs. No stall, LIFETIME 100 and epochs of 4,000 cycles. In epoch 16 a copy of
    // the token of epoch 1 is checked at once, under slot 1's key of epoch 1, and decided after the
    // advance to 17 behind twelve HKDF jobs. A token of epoch 17 checked in epoch 16 behind it must
    // still be forwarded as new.
    task automatic test_epoch_lifetime();
      quic_client client;
      quic_client early_client;
      packet_record token;
      packet_record copy;
      packet_record early;
      longint epoch_start;
      longint install_request;
      longint crossing_request;
      longint crossing_done;
      longint copy_verdict;

      epoch_setup(16'h0003, 32'd100);
      client = fresh_client(1'b1, 1'b0);
      give_token(client, 4'h1, 32'd100);
      token = queue_token_packet(client, "token of epoch 1", REASON_TOKEN_NEW);
      wait_idle("token of epoch 1");

      epoch_start = cycle;
      for (int advance = 0; advance < 15; advance++) begin
        install_key(4'(model.epoch + 16'd1), random.next128());
        wait_until(epoch_start + 4000);
        end_epoch();
        epoch_start = cycle;
      end

      $display("epoch 16: twelve tokenless Initials and a copy of the token of epoch 1, 2,000 cycles before its end");
      wait_until(epoch_start + 2000);
      for (int index = 0; index < 12; index++) begin
        void'(queue_stamped(new_client(random.chance(30), random.chance(50)), "tokenless Initial in epoch 16"));
      end
      copy = queue_copy(token, "copy of the token of epoch 1, checked in epoch 16", REASON_EPOCH);
      wait_accepted(copy, "epoch 16");
      keep_check(copy, 4'h1);
      wait_until(copy.accept_cycle + 300);
      install_key(4'h1, random.next128());
      install_request = key_install_request_cycle;
      early_client = fresh_client(1'b0, 1'b1);
      give_token(early_client, 4'h1, model.time_now);
      early = queue_token_packet(early_client, "token of epoch 17, checked in epoch 16", REASON_TOKEN_NEW);
      wait_until(epoch_start + 4000);
      crossing_request = cycle;
      end_epoch();
      crossing_done = epoch_values[epoch_values.size() - 1].done_cycle;
      wait_idle("after the advance to epoch 17");
      $display("epoch 16 to 17, verdicts by reason:%s", count_text());

      // With the port always ready a verdict leaves within DECISION_SLACK cycles of its decision.
      if (copy_checked_before(copy, install_request, crossing_request, "epoch 16")) begin
        copy_verdict = verdict_cycle_log[int'(copy.handle())];
        $display("epoch 16: the copy was accepted %0d cycles before the advance to 17 and its verdict came %0d cycles after it",
                 crossing_request - copy.accept_cycle, copy_verdict - crossing_done);
        if (copy_verdict < crossing_done + DECISION_SLACK) begin
          bench_error("bench: epoch 16: the copy may have been decided before the advance to 17 ended");
        end
      end
      if (early.accept_cycle == 0 || early.accept_cycle >= crossing_request || !verdict_cycle_log.exists(int'(early.handle()))
          || verdict_cycle_log[int'(early.handle())] < crossing_done + DECISION_SLACK) begin
        bench_error("bench: epoch 16: the token of epoch 17 was not checked before the advance and decided after it");
      end
      expect_epoch_refusal(copy, "epoch 16");
      expect_reason_of(early, REASON_TOKEN_NEW, "token of epoch 17 checked in epoch 16");
      check_registers("after the advance to epoch 17");
    endtask

    // HKDF backlog. A copy of the token of epoch 1 waits behind the HKDF jobs of 60 tokenless Initials
    // while software makes sixteen advances as fast as it may. Every slot but 0 and 1 holds a fresh
    // key from the start, and slots 0 and 1 get theirs once their epochs are retired.
    task automatic test_epoch_backlog();
      quic_client client;
      packet_record token;
      packet_record copy;
      longint install_request;
      longint crossing_request;
      longint crossing_done;
      longint copy_verdict;

      epoch_setup(16'hffff, 32'd1);
      $display("a token of epoch 1, 60 tokenless Initials and a copy of the token, back to back");
      client = fresh_client(1'b0, 1'b1);
      give_token(client, 4'h1, 32'd100);
      token = queue_token_packet(client, "token of epoch 1", REASON_TOKEN_NEW);
      for (int index = 0; index < 60; index++) begin
        void'(queue_stamped(new_client(random.chance(30), random.chance(50)), "tokenless Initial in the backlog"));
      end
      copy = queue_copy(token, "copy of the token of epoch 1, behind the backlog", REASON_EPOCH);
      wait_accepted(token, "backlog");
      keep_check(token, 4'h1);

      // Each advance writes COMMAND, then TIME during the bank clear, then polls STATUS until bit 2
      // reads 0. With LIFETIME 1 the copy's check must come before TIME reaches 102, and the token
      // must be decided before epoch 1 is retired, so the advance to 3 waits for both.
      install_request = 0;
      crossing_request = 0;
      for (int advance = 0; advance < 16; advance++) begin
        if (model.epoch == 16'd2) begin
          wait_accepted(copy, "backlog");
          keep_check(copy, 4'h1);
          wait_cycles(100);
          while (!verdict_log.exists(int'(token.handle()))) begin
            @(posedge clk);
            if (cycle - token.accept_cycle > 20000) begin
              bench_error("bench: the token of epoch 1 has no verdict");
              return;
            end
          end
        end
        if (model.epoch == 16'd16) begin
          crossing_request = cycle;
        end
        command_advance();
        next_time();
        if (model.epoch == 16'd2) begin
          install_key(4'h0, random.next128());
        end else if (model.epoch == 16'd3) begin
          install_key(4'h1, random.next128());
          install_request = key_install_request_cycle;
        end
        advance_ended();
      end
      crossing_done = epoch_values[epoch_values.size() - 1].done_cycle;
      reg_expect(REG_EPOCH);
      wait_idle("after the sixteen advances");
      $display("backlog, verdicts by reason:%s", count_text());

      if (copy_checked_before(copy, install_request, crossing_request, "backlog")) begin
        copy_verdict = verdict_cycle_log[int'(copy.handle())];
        $display("backlog: sixteen advances from cycle %0d to %0d, the copy accepted at cycle %0d and its verdict %0d cycles after the last",
                 epoch_values[1].request_cycle, crossing_done, copy.accept_cycle, copy_verdict - crossing_done);
        if (copy_verdict < crossing_done + DECISION_SLACK) begin
          bench_error("bench: backlog: the copy may have been decided before the advance to 17 ended");
        end
      end
      expect_epoch_refusal(copy, "backlog");
      check_registers("after the backlog");
    endtask
