Tilcara-QIV interface
=====================

Tilcara-QIV receives the first 128 bytes of each QUIC long-header Initial, checks it and returns one 64-bit verdict for it: forward, drop or Retry. This document gives everything that can be seen at the ports and registers. A testbench written from it alone can check the block.

Ports
-----

All ports except the register port and ``reg_clk`` are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz (A0), 833 MHz (B0) or 1 GHz (C0 to G0)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low
   * - ``header_valid``
     - in
     - 1
     - a beat is offered
   * - ``header_data``
     - in
     - 512
     - 64 packet bytes, byte ``i`` of the beat in bits ``8i+7:8i``
   * - ``header_last``
     - in
     - 1
     - last beat of a packet
   * - ``header_sideband``
     - in
     - 160
     - source address, UDP port and packet handle
   * - ``header_ready``
     - out
     - 1
     - the block accepts the offered beat
   * - ``verdict_valid``
     - out
     - 1
     - a verdict is offered
   * - ``verdict_data``
     - out
     - 64
     - the verdict word
   * - ``verdict_ready``
     - in
     - 1
     - the egress accepts the verdict
   * - ``meter_in``
     - in
     - 576
     - flow meter result bus
   * - ``meter_out``
     - out
     - 576
     - ``meter_in`` delayed by exactly two ``clk`` cycles
   * - ``reg_req``
     - in
     - 1
     - register request (``reg_clk``)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_write_data``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge (``reg_clk``)
   * - ``reg_read_data``
     - out
     - 32
     - read data of a read, valid while its ``reg_ack`` is high, and free otherwise
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: bypasses the synchronizers and opens the clock gates
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are held low. In scan shift both are high and both clocks run at 10 ns. Chain 15 holds the ``reg_clk`` flops and chains 0 to 14 the ``clk`` flops.

Header stream
-------------

A beat is transferred in a cycle where ``header_valid`` and ``header_ready`` are both high. The stream follows the usual valid/ready rules: once ``header_valid`` is high, the ingress holds the beat, ``header_last`` and the sideband unchanged until it is accepted. ``header_ready`` may fall without a beat being offered.

A packet is two beats. The first carries packet bytes 0 to 63, and the second carries bytes 64 to 127 with ``header_last`` high. The beat after a ``header_last`` beat, or the first beat after a core reset, is a first beat. The ingress must keep the sideband valid and unchanged on every beat of a packet, including while a beat waits through a core reset. The block samples it with the first beat.

.. list-table:: Sideband
   :header-rows: 1

   * - bits
     - field
   * - 127:0
     - source address, IPv6 byte 0 in bits 127:120; IPv4 as ``::ffff:a.b.c.d``
   * - 143:128
     - UDP source port
   * - 159:144
     - packet handle, returned in the verdict

Framing errors give one verdict each, with reason ``FRAMING``:

* A first beat with ``header_last`` high (a lone last beat). Its verdict carries that beat's handle.
* A second beat with ``header_last`` low (a packet of three or more beats). The block then discards beats up to and including the next ``header_last`` beat, and gives one verdict with the first beat's handle.

Verdict port
------------

A verdict is transferred in a cycle where ``verdict_valid`` and ``verdict_ready`` are both high. Once ``verdict_valid`` is high, the block holds it and ``verdict_data`` unchanged until the verdict is accepted. Every accepted packet gets exactly one verdict. Verdicts can leave in any order, and the handle identifies the packet.

.. list-table:: Verdict word
   :header-rows: 1

   * - bits
     - field
     - content
   * - 63:48
     - handle
     - from the packet's sideband
   * - 47:46
     - action
     - 0 forward, 1 drop, 2 Retry
   * - 45:42
     - reason
     - see the reason table
   * - 41
     - v2
     - 1 when bytes 1 to 4 read QUIC v2 (0 for ``FRAMING``)
   * - 40
     - token
     - 1 when the packet passed the ``FORM``, ``VERSION`` and ``FIELDS`` checks and carries our token
   * - 39:36
     - key slot
     - Retry: slot of the current epoch; reasons 0, 1, 9 to 13: slot named in the token; otherwise 0
   * - 35:34
     - packet-number length
     - length minus one, after the mask is removed, for reasons 0 to 2 and 8 to 14 when the header check ran; otherwise 0
   * - 33:32
     - reserved
     - 0
   * - 31:0
     - issue time
     - Retry: the ``TIME`` register when the decision was made; otherwise 0

Reasons are listed in the order in which they are checked. The first that applies gives the verdict.

.. list-table:: Reason codes
   :header-rows: 1

   * - code
     - name
     - action
     - condition
   * - 4
     - ``FRAMING``
     - drop
     - lone last beat, or more than two beats
   * - 5
     - ``FORM``
     - drop
     - byte 0 bit 7 (long header) or bit 6 (fixed bit) is 0
   * - 6
     - ``VERSION``
     - drop
     - version is neither 0x00000001 nor 0x6b3343cf
   * - 5
     - ``FORM``
     - drop
     - the type bits (byte 0 bits 5:4) are not Initial for the version (v1: 0, v2: 1)
   * - 7
     - ``FIELDS``
     - drop
     - destination connection ID shorter than 8 or longer than 20 bytes, source connection ID longer than 20, or Length below 20
   * - 8
     - ``HEADER``
     - drop
     - after the mask is removed, reserved bits (byte 0 bits 3:2) are not 0, or Length is below the packet-number length plus 17
   * - 9
     - ``KEY``
     - drop
     - our token names a key slot with no valid key, or byte 1's upper four bits are not 0
   * - 10
     - ``TAG``
     - drop
     - our token's tag is not the CMAC of its message
   * - 11
     - ``EXPIRED``
     - drop
     - ``(TIME - issue time) mod 2^32`` is greater than ``LIFETIME``, using ``TIME`` when the token is checked
   * - 12
     - ``EPOCH``
     - drop
     - the token's epoch is neither the current one nor a previous one that is still live
   * - 13
     - ``REPLAY``
     - drop
     - the token is already in the replay filter and the prefix has no repeated-token credit left
   * - 1
     - ``TOKEN_REPEAT``
     - forward
     - the token is already in the filter, and one repeated-token credit is spent
   * - 0
     - ``TOKEN_NEW``
     - forward
     - the token is not in the filter, and is inserted
   * - 14
     - ``RATE``
     - drop
     - a packet without our token (checked or unchecked) and the prefix has no Retry credit left
   * - 2
     - ``RETRY``
     - Retry
     - a packet without our token passed the header check, and one Retry credit is spent
   * - 3
     - ``RETRY_UNCHECKED``
     - Retry
     - as 2, for a packet whose sample lies past byte 127, so that no header check was possible

Packet fields
-------------

The block parses the long header from byte 0: first byte, version (bytes 1 to 4, big-endian), destination connection ID length and ID, source connection ID length and ID, token length (a variable-length integer as in RFC 9000, section 16), token, Length (variable-length integer) and the packet number. The packet number starts at offset ``pn`` right after Length, and the header-protection sample is the 16 bytes at ``pn + 4``.

If ``pn + 20`` is greater than 128, the sample lies past the 128 bytes that the block receives. This includes a token or Length field that does not end within them. Such a packet is *unchecked*: its token is treated as absent and it goes to the rate stage without a header check, where it can get ``RETRY_UNCHECKED`` or ``RATE``. Only a long foreign token can cause this, because with our token the sample always ends by byte 106. The Length check of ``FIELDS`` does not apply to an unchecked packet.

A token is *ours* when its length is exactly 24 and its first byte is the format code 0xA7. Any other token is treated as absent, as RFC 9000 asks, so that the packet can get a Retry.

The header check derives the client's Initial secret and header-protection key from the destination connection ID, with the salt and labels of the packet's version (RFC 9001, section 5.2, and RFC 9369, section 3.3). It computes the AES-128 mask from the sample and removes it from the low four bits of byte 0.

Token
-----

.. list-table:: Token format (24 bytes)
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - format code 0xA7
   * - 1
     - key slot in bits 3:0, bits 7:4 zero
   * - 2 to 5
     - issue time, big-endian
   * - 6, 7
     - zero, covered by the tag and not checked otherwise
   * - 8 to 23
     - tag: AES-CMAC (RFC 4493) of the message below, under the slot's key

The CMAC message is 48 bytes, three full blocks:

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 15
     - source address (sideband bits 127:0, byte 0 first)
   * - 16, 17
     - UDP source port, big-endian
   * - 18 to 25
     - token bytes 0 to 7
   * - 26
     - destination connection ID length
   * - 27 to 46
     - destination connection ID, zero-padded to 20 bytes
   * - 47
     - zero

The destination connection ID is that of the packet that carries the token, which is the source connection ID of our Retry. The key slot of an epoch is the epoch number modulo 16. A key installed into slot ``s`` belongs to the first epoch from the install's completion on whose slot is ``s``, and a token belongs to the epoch of the key under which its tag passed.

Prefixes and buckets
--------------------

Each source address belongs to a prefix: an IPv4 address (``::ffff:0:0/96``) to its /24, any other address to its /48. The prefix gives a 64-bit key ``K``: ``{40'h0000000001, address[31:8]}`` for IPv4 and ``{16'h0000, address[127:80]}`` for IPv6. The bucket index is the XOR of ``K``'s 11-bit groups, ``K[10:0] ^ K[21:11] ^ K[32:22] ^ K[43:33] ^ K[54:44] ^ K[63:55]``, giving 2,048 buckets.

A bucket holds a Retry credit, a repeated-token credit, the epoch of its last refill and the epoch of the last Retry issued to it. When a packet's decision finds a refill epoch other than the current epoch, both credits are first set to the ``RETRY_CREDIT`` and ``REPEAT_CREDIT`` registers and the refill epoch to the current one. The clear after a core reset writes every bucket with refill epoch 0xFFFF and zeros elsewhere, so that its first use refills it. Stamps are compared for equality only, so a bucket left untouched for a multiple of 65,536 epochs (or from the reset until epoch 65,535) is not refilled in that one epoch and keeps the credits it had.

Every packet that reaches the decision stage (all but those dropped for reasons 4 to 11) reads its bucket, refilled if stale, and writes it back. A Retry spends one Retry credit and stamps the bucket with the current epoch. A repeated token that is forwarded spends one repeated-token credit.

Replay filter and epochs
------------------------

The live epoch is a 16-bit number ``E``. Tokens of epoch ``E`` are accepted, and so are tokens of ``E - 1`` while the previous epoch is live. The decision compares the token's whole epoch with ``E`` and ``E - 1``, so a token of ``E + 1`` that passed its check before an advance is accepted after it. A0 and B0 of release 1.6 and earlier (``ID`` 0x51490103) and C0 to F0 compare only the token's key slot with the low four bits of ``E``, and a token whose check and decision straddle the advance into its slot's next epoch, sixteen epochs on, is accepted there as current (integration notes, section Software). A0 and B0 whose ``ID`` reads 0x51490113, and G0, compare the whole epoch. The filter has one bank for each parity of the epoch, and the token's key slot bit 0 selects it. A bank is four tables of 16,384 bits. The token's tag, taken as a 128-bit big-endian number ``T``, gives one bit in each table: table ``i`` (0 to 3) uses row ``T[14i+13:14i+6]`` and bit ``T[14i+5:14i]``. A token is in the filter when all four bits are set. A forwarded new token sets them and counts one insertion for its bank.

Software advances the epoch by writing ``COMMAND``. The block then retires the previous epoch, so that its tokens get ``EPOCH``, clears that epoch's bank with its insertion count (256 cycles, one more for each insertion into the other bank meanwhile, so at most 384; ``STATUS`` shows it busy), and then makes ``E + 1`` current and ``E`` the live previous epoch. Each step takes effect between two decisions. Retries carry epoch ``E`` until the last step. A write to ``COMMAND`` with bit 0 set while an advance or the clear after reset is busy is ignored. On D0 the ignored write also sets ``STATUS`` bit 4, one ``clk`` cycle after the write is performed, so software can tell it from an advance that was started.

After a core reset ``E`` is 0, no previous epoch is live, both banks and all buckets are cleared, and every key slot is invalid.

The filter's capacity and the credits that fit it are derived in the specification, section *Replay filter capacity*.

Register port
-------------

The register port is a four-phase handshake synchronous to ``reg_clk``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_write_data``, and holds them until it sees ``reg_ack``. The block performs the access in the core clock domain and raises ``reg_ack``, with a read's data on ``reg_read_data``, held while ``reg_ack`` is high. The master then drops ``reg_req``, and the block drops ``reg_ack``. A new request may start once ``reg_ack`` is low. While ``clk`` runs at its rated period, ``reg_ack`` rises with the third ``reg_clk`` edge after the one that first samples ``reg_req`` high, and falls with the third after the one that samples it low.

.. list-table:: Registers (32 bits, word addresses)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - read
     - 0x51490113 on A0 and B0 with the mended replay window, 0x51490103 on A0 and B0 of release 1.6 and earlier and on C0, 0x51490203 on D0 and E0, 0x51490303 on E1, 0x51490403 on F0, 0x51490503 on G0 (three engines)
     - bits 15:8 give the revision (0x01 on A0 to C0, 0x02 on D0 and E0, 0x03 on E1, 0x04 on F0 and 0x05 on G0, which a metal change can set on E0 to F0), bits 7:4 read 1 on the A0 and B0 with the mended replay window and 0 elsewhere, bits 3:0 give the number of HKDF engines
   * - 0x01
     - ``STATUS``
     - read, write 1 to clear bits 0, 4, 5 and 6
     - 0x00000003
     - 0: a core reset has happened (sticky); 1: memories clearing after reset; 2: epoch advance busy; 3: key install busy; 4: a ``COMMAND`` advance was ignored (sticky, D0 and later); 5: a ``KEY_INSTALL`` write was ignored (sticky, D0 and later); 6: a verdict was held at the verdict port (sticky, E1 and later)
   * - 0x02
     - ``EPOCH``
     - read
     - 0
     - 15:0 current epoch ``E``; 16: previous epoch live
   * - 0x03
     - ``COMMAND``
     - write
     - reads 0
     - bit 0: advance the epoch; a write with bit 0 clear does nothing and leaves ``STATUS`` bit 4
   * - 0x04
     - ``TIME``
     - read, write
     - 0
     - current time, in units that software chooses
   * - 0x05
     - ``LIFETIME``
     - read, write
     - 0
     - longest accepted token age
   * - 0x06
     - ``RETRY_CREDIT``
     - read, write
     - 0
     - 15:0 Retries a prefix may get in one epoch; bits 31:16 read 0
   * - 0x07
     - ``REPEAT_CREDIT``
     - read, write
     - 0
     - 15:0 repeated tokens a prefix may send in one epoch; bits 31:16 read 0
   * - 0x08 to 0x0B
     - ``KEY_DATA0`` to ``3``
     - write
     - reads 0
     - the 128-bit key to install, key byte 0 in ``KEY_DATA0`` bits 31:24
   * - 0x0C
     - ``KEY_INSTALL``
     - write
     - reads 0
     - bits 3:0: slot; the write starts the install
   * - 0x0D
     - ``KEY_VALID``
     - read
     - 0
     - bit ``s``: slot ``s`` holds a valid key
   * - 0x0E
     - ``INSERTIONS``
     - read
     - 0
     - 15:0 bank 0, 31:16 bank 1; saturating
   * - 0x10
     - ``COUNT_FORWARD``
     - read
     - 0
     - verdicts accepted at the port with action forward, wrapping
   * - 0x11
     - ``COUNT_RETRY``
     - read
     - 0
     - the same for Retry
   * - 0x12
     - ``COUNT_DROP``
     - read
     - 0
     - the same for drop

Other addresses read 0 and ignore writes, and writes to registers whose access is read are ignored. All registers are in the core domain and are reset by a core reset.

Revision D0 adds ``STATUS`` bits 4 and 5, which read 0 on A0, B0 and C0. A driver that serves several revisions reads ``ID`` bits 15:8 first and uses the two bits only when they read 0x02 or more, since E0 keeps them and its metal revisions may raise the field. Each bit is set by a write that the block ignores because an operation is busy, as the paragraphs on ``COMMAND`` and ``KEY_INSTALL`` say, and stays set until software writes 1 to it or a core reset clears it. Writing 0 leaves it, and so does a register port reset. For example, a driver that writes ``COMMAND`` and then reads ``STATUS`` as 0x00000010 knows that no new advance was started, and writes 0x00000010 to ``STATUS`` before its next attempt.

Revision E1 adds ``STATUS`` bit 6, which reads 0 on A0 to E0, so a driver uses it only when ``ID`` bits 15:8 read 0x03 or more. The bit is set by every ``clk`` cycle in which ``verdict_valid`` is high and ``verdict_ready`` is low, that is, by every cycle in which the egress holds back an offered verdict, and it reads 1 from the next cycle on. It is sticky in the same way as bits 4 and 5. Writing 1 to it or a core reset clears it, while writing 0 and a register port reset leave it.

Revision F0 has E1's registers and behaviour, and only ``ID`` bits 15:8 differ (0x04). A driver that uses bit 6 when the field reads 0x03 or more uses it on F0 as well. Revision G0 has F0's registers, with ``ID`` bits 15:8 at 0x05, and judges the replay window on each token's own epoch (section Replay filter and epochs).

An access is performed in one ``clk`` cycle, some cycles after ``reg_req`` rises and before ``reg_ack`` rises. A read of ``STATUS`` sees the holds of the cycles before the one in which it is performed. A clear removes those holds and leaves the bit set by a hold in its own cycle or later, so no hold is lost. Seen from the port, a read reflects every hold before ``reg_req`` rose and none after ``reg_ack`` rose, and it can return either value for a hold in between. A clear likewise removes every hold before its ``reg_req`` rose and none after its ``reg_ack`` rose. For example, a driver that writes 0x00000040 to ``STATUS`` and later reads bit 6 as 1 knows that the egress held a verdict after the clear's ``reg_req`` rose.

A key install clears the slot's valid bit, expands the key into its round keys and CMAC subkey, and sets the bit again 47 cycles after it starts. An install waits for a token check in progress (up to 70 cycles), so the bit is set at most 117 cycles after the write is performed, and a read of ``KEY_VALID`` soon after the write can see either value. The token engine checks no token meanwhile. The install takes its key from ``KEY_DATA0`` to ``3`` in the one cycle in which it starts. That is two cycles after the ``KEY_INSTALL`` write is performed, or up to 70 cycles after it when the install waits for a token check. A ``KEY_DATA`` write performed before the start changes the key that is installed, and one performed after it has no effect on the install. Software must therefore not write ``KEY_DATA0`` to ``3`` between a ``KEY_INSTALL`` write and the start of its install. The start cannot be seen at the port, but ``STATUS`` bit 3 clears only after it, so a driver that waits for bit 3 to clear before its next ``KEY_DATA`` write, as the next paragraph asks, keeps to this rule. A token check that started before the install uses the old key, and one that starts after it the new key.

A write to ``KEY_INSTALL`` while an install is busy is ignored: the install in progress completes into its own slot, and the slot named by the ignored write keeps its key and valid bit. Because an install may wait for a token check, a second write made right after the first one's ``reg_ack`` can find it busy or not, and either outcome is allowed. Only a write that begins more than 117 cycles after the previous one's ``reg_ack`` is surely performed. On D0 an ignored write sets ``STATUS`` bit 5 in the ``clk`` cycle in which it is performed, and a write that starts an install leaves the bit as it was, so software can tell which outcome a write met. Software that installs several keys waits for ``STATUS`` bit 3 to clear before the next ``KEY_DATA`` write.

Resets
------

Both resets are active low and are synchronized into both clock domains, on assertion as well as release, so every effect below starts with the second or third edge of the receiving clock that samples the reset asserted. Each reset must be held low for at least 40 ns (four ``reg_clk`` periods) while both clocks run, which covers every synchronizer stage that it clears.

``rst_n`` alone resets the core domain. ``header_ready`` and ``verdict_valid`` fall with the second ``clk`` edge that samples ``rst_n`` low, so a transfer can still happen at the first two such edges and at none after. Packets in flight are lost without verdicts. A beat accepted before ``header_ready`` falls is lost with them. Registers return to their reset values, all key slots become invalid, the epoch returns to 0 and ``STATUS`` bit 0 is set. After release the block clears the bucket and filter memories with ``header_ready`` low, and ``header_ready`` rises with the 259th ``clk`` edge that samples ``rst_n`` high. ``meter_out`` keeps following ``meter_in`` throughout. In the register port, the request and acknowledge levels are cleared on both sides, and ``reg_ack`` falls with the third ``reg_clk`` edge that samples either reset low.

``reg_rst_n`` alone resets the register port's front end. ``reg_ack`` falls, and the request and acknowledge levels are cleared on both sides. The held address and data are left alone. Packet traffic continues unaffected.

A register request that is open (``reg_req`` high) at any time while either reset is asserted, as the front end sees it through its synchronized resets, is acknowledged without being performed once both resets have ended, and a read returns 0. The master sees ``reg_ack`` as usual and drops ``reg_req``. A request that begins three or more ``reg_clk`` cycles after both reset pins are high is performed as usual, and one that begins earlier may be acknowledged without being performed. A request that the master drops before the resets have ended gets no acknowledge. A write whose acknowledge was cut by a reset may or may not have been performed before the reset. This keeps a ``STATUS`` clear or a ``KEY_INSTALL`` that a core reset interrupted from acting on the registers that the reset has just cleared.

On D0 the same holds for a ``COMMAND`` or ``KEY_INSTALL`` write that meets a busy operation. If such a write was performed before the reset, it was ignored and has set ``STATUS`` bit 4 or 5, and the bit stays set through a register port reset, while a core reset clears it. If it was not performed, the bit is left as it was. Software that sees such a write cut can therefore read either value. The same applies to a write that begins less than three ``reg_clk`` cycles after both reset pins are high. A ``COMMAND`` written then meets the memory clear after a core reset, and it may be ignored, setting bit 4, or acknowledged without being performed, leaving the bit clear.

An access in the first cycle after a reset ends is handled as the rules above say: a register request then is acknowledged, performed or not, and a header beat waits until ``header_ready`` rises.

Requests that meet
------------------

* Two packets of one prefix, or two copies of one token, are decided one at a time, each reading the bucket and filter state that the other left. Their order is free: decisions mostly follow arrival, but an unchecked packet can be decided before earlier ones. Verdicts leave in decision order, with the parser's verdicts (``FRAMING``, ``FORM``, ``VERSION`` and ``FIELDS``) merged in anywhere.
* An epoch advance during traffic takes effect between two decisions, as above. A token of the retired epoch that is decided after the retire step gets ``EPOCH``, and one decided before it is judged against the bank as it was.
* A key install during traffic, for the tokens of its slot. Token checks start in the order in which the packets are accepted, and each check uses one key throughout, so the packets checked under the old key were all accepted before those checked under the new key. A packet whose verdict left before ``reg_req`` of the ``KEY_INSTALL`` write rose was checked under the old key, a packet whose first beat is accepted after ``STATUS`` bit 3 reads 0 again is checked under the new key, and a packet in flight in between may be checked under either. A token that is valid under only one of the keys is therefore either judged as usual or dropped with ``TAG``.
* A register write to ``TIME``, ``LIFETIME`` or the credit registers applies to the token checks and refills that follow it. A packet whose first beat is accepted after ``reg_ack`` of the write rises sees the new value, a packet whose verdict left before ``reg_req`` rose saw the old one, and a packet in flight in between may see either.
