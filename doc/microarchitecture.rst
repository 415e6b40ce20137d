Tilcara-QIV units and their interfaces
======================================

The block is one flat level, ``tilcara``. This page gives the units, the signals between them and the rules that every unit follows. Field positions and codes are in ``rtl/tilcara_pkg.sv``.

Common rules
------------

* Every unit in the core domain has ``clk`` and ``reset``, active high and synchronous, from the top's reset synchronizers. No flop has an asynchronous reset, because ASAP7 scan flops have none.
* Streams between units use valid/ready: a transfer happens when both are high, and the sender holds its data until then. A ``*_valid`` output with no ``*_ready`` is a one-cycle pulse that the receiver must always take.
* Memories, clock gates and synchronizers are used only through their wrappers.
* Slots are 6-bit numbers of context store entries. A slot is allocated by the parser and freed by the verdict queue after the decision.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - notes
   * - ``sram_64x256``
     - ``clk, enable, write, address[5:0], write_data[255:0], read_data[255:0]``
     - ``fakeram7_64x256``; read data one cycle after an access with ``enable`` high, undefined otherwise
   * - ``sram_256x64``
     - as above with ``address[7:0]`` and 64-bit data
     - ``fakeram_256x64``
   * - ``sram_256x128``
     - as above with ``address[7:0]`` and 128-bit data
     - ``fakeram_256x128``
   * - ``clock_gate``
     - ``clk, enable, test_enable, gated_clk``
     - the kit's integrated clock gate
   * - ``synchronizer``
     - ``#(WIDTH) clk, reset, test_mode, d[WIDTH-1:0], q[WIDTH-1:0]``
     - two flops; ``test_mode`` passes ``d`` straight through
   * - ``reset_synchronizer``
     - ``clk, reset_n_in, test_mode, reset``
     - two flops on ``reset_n_in``, so assertion and release are both synchronous; ``reset`` is active high; ``test_mode`` passes ``~reset_n_in``

Resets in the top
-----------------

The top has four reset synchronizers: ``rst_n`` into ``clk`` (``core_reset``), ``rst_n`` into ``reg_clk`` (``core_reset_reg``), ``reg_rst_n`` into ``reg_clk`` (``reg_reset``) and ``reg_rst_n`` into ``clk`` (``reg_reset_core``). Every unit but the register port's front end takes ``core_reset``.

Units
-----

``header_parser`` (with ``byte_aligner``)
  Takes beats from the header stream. ``header_ready`` is low during ``core_reset``, while ``init_busy`` is high, while no slot is free and while the parser is busy with a packet. It captures both beats, walks the fields one a cycle through the byte aligner, computes the bucket index, and either writes a context row or sends an early verdict.

  * to ``context_store``: ``free_valid`` (in), ``free_slot[5:0]`` (in), ``context_write`` (pulse out, also takes the free slot), ``context_slot[5:0]``, ``context_row[1023:0]``. The row's ``CTX_UNCHECKED_BIT`` says that no HKDF job is needed.
  * to ``verdict_queue``: ``early_valid``, ``early_ready``, ``early_verdict[63:0]`` for reasons ``FRAMING``, ``FORM``, ``VERSION`` and ``FIELDS``. These use no slot.

``context_store``
  Holds 64 rows of 1,024 bits in four ``sram_64x256`` (row bits ``256m+255:256m`` in macro ``m``), the free list, and two job queues in slot order: HKDF jobs (checked packets) and token jobs (every packet written). One read port serves all readers, with the parser's write first; every read returns the whole row.

  * HKDF jobs to engine ``k``: ``hkdf_job_valid[k]``, ``hkdf_job_ready[k]``, shared ``hkdf_job_slot[5:0]``, ``hkdf_job_v2``, ``hkdf_job_dcid[159:0]``, ``hkdf_job_dcid_length[4:0]``. The oldest job goes to the lowest-numbered engine that is ready.
  * keys from engine ``k``: ``key_valid[k]``, ``key_ready[k]``, ``key_slot[k][5:0]``, ``key_value[k][127:0]``. The store reads the slot's row and passes the job on to the unmask engine.
  * to ``header_unmask``: ``unmask_valid``, ``unmask_ready``, ``unmask_slot[5:0]``, ``unmask_key[127:0]``, ``unmask_sample[127:0]``, ``unmask_first_byte[7:0]``, ``unmask_length[15:0]``.
  * to ``token_check``: ``token_job_valid``, ``token_job_ready``, ``token_job_slot[5:0]``, ``token_job_ours``, ``token_job_unchecked``, ``token_job_address[127:0]``, ``token_job_port[15:0]``, ``token_job_token[191:0]``, ``token_job_dcid[159:0]``, ``token_job_dcid_length[4:0]``; back: ``epoch_write``, ``epoch_write_high[11:0]``, answered by ``epoch_write_ready``. The store reads the token's row from macro 2 and writes it back in the next cycle with the key's epoch in bits 731:720, a parser write in that cycle taking the port first.
  * from ``verdict_queue``: ``row_request_valid``, ``row_request_ready``, ``row_request_slot[5:0]``; back: ``row_valid`` (pulse) with ``row_data[1023:0]``. Also ``free_push`` (pulse) with ``free_push_slot[5:0]``.

``hkdf_engine`` (``u_engine[k]``, with ``sha256_core``)
  Runs HKDF-Extract and the two HKDF-Expand-Label steps for one job: ten SHA-256 compressions of 66 cycles, the first of each HMAC from the version's precomputed salt states. It holds one waiting job, so that the next job is taken during its last compression. Its ``clock_gate`` is open while it works, holds a job or a result, or is in reset.

  * ``job_valid``, ``job_ready``, ``job_slot[5:0]``, ``job_v2``, ``job_dcid[159:0]``, ``job_dcid_length[4:0]``
  * ``key_valid``, ``key_ready``, ``key_slot[5:0]``, ``key_value[127:0]`` (the client's header-protection key)

``header_unmask``
  AES-128 with its own key schedule, two cycles a round with a register after SubBytes. It encrypts the sample, takes mask byte 0, removes it from the first byte's low four bits and checks the reserved bits and the packet-number length against Length. Result within 23 cycles of the job.

  * job from ``context_store`` as above
  * ``header_valid`` (pulse), ``header_slot[5:0]``, ``header_code[1:0]``, ``header_pn_length[1:0]`` (length minus one), to ``verdict_queue``

``token_check``
  AES-128 CMAC over the 48-byte message under the key slot's round keys, read from one ``sram_256x128`` (slot ``s`` uses rows ``16s`` to ``16s+10`` for round keys 0 to 10 and row ``16s+11`` for subkey K1). The round key is read in the first cycle of a round and registered for the key add in the second. It also checks the key slot's valid flag and the issue time, and performs key installs. Each slot keeps the high twelve bits of its key's epoch, and the report waits until the context store has written them into the job's row. A job that is not ours or is unchecked gives its result in a few cycles.

  * job from ``context_store`` as above
  * ``token_valid`` (pulse), ``token_slot[5:0]``, ``token_code[2:0]``, to ``verdict_queue``
  * from ``register_port``: ``time_now[31:0]``, ``lifetime[31:0]``, ``epoch[15:0]`` (from ``rate_limiter``), ``install_start`` (pulse), ``install_slot[3:0]``, ``install_key[127:0]``; to it: ``install_busy``, ``key_valid[15:0]``

``verdict_queue``
  Collects each slot's header and token results in flops. Once a slot has both (or the token result says unchecked), it reads the slot's row and sends a decision request. It queues the decision's verdict and the parser's early verdicts, drives the verdict port and frees the slot.

  * decision request to ``rate_limiter``: ``decide_valid``, ``decide_ready``, ``decide_handle[15:0]``, ``decide_bucket[10:0]``, ``decide_v2``, ``decide_header_code[1:0]``, ``decide_pn_length[1:0]``, ``decide_token_code[2:0]``, ``decide_key_slot[3:0]``, ``decide_key_epoch_high[11:0]``, ``decide_tag[127:0]``; a header code is ignored when the token code is ``TOKEN_UNCHECKED``
  * ``decided_valid`` (pulse) with ``decided_verdict[63:0]`` from ``rate_limiter``; ``decide_ready`` is low unless the queue has room for it

``rate_limiter`` (decision stage)
  Takes one request at a time. It builds drop verdicts for header and token failures without touching memory. Otherwise it reads the bucket (eight ``sram_256x64``, bucket ``b`` in macro ``b[10:8]``, row ``b[7:0]``) and, for a valid token whose whole epoch is ``E``, or ``E - 1`` while that is live, probes the token's bank in the same cycle, decides, and writes both back before it takes the next request. It holds the epoch register and runs the epoch advance, and clears its memories after reset (``init_busy``).

  * from ``register_port``: ``time_now[31:0]``, ``retry_credit[15:0]``, ``repeat_credit[15:0]``, ``advance_start`` (pulse); to it: ``epoch[15:0]``, ``previous_live``, ``advance_busy``, ``init_busy``
  * to ``replay_filter``: ``probe`` (pulse), ``probe_bank``, ``probe_tag[55:0]``; ``probe_hit`` one cycle after the probe; ``insert`` (pulse, in the cycle after ``probe_hit``) sets the four bits of the last probe; ``clear_start`` (pulse), ``clear_bank``, ``clear_busy``

``replay_filter``
  Two banks of four ``sram_256x64``, one probe bit in each macro. It clears a bank in 256 cycles with all four macros at once, and both banks together after reset. It counts insertions for each bank, saturating at 65,535, and clears a bank's count with the bank.

  * ``insertions[31:0]`` to ``register_port``

``register_port``
  The front end on ``reg_clk`` captures address and data when a request is first seen, and passes the request to the core as a held level through a ``synchronizer``. The core side performs the access, holds the read data and returns the acknowledge level through a ``synchronizer``. Each reset clears both sides' request and acknowledge levels, never the held address or data. A request that is open while the front end sees either reset is marked cancelled: the front end acknowledges it itself with read data 0, and the core never sees it. The registers and the verdict counters are in the core domain.

  * ``verdict_fire`` and ``verdict_action[1:0]`` from the top, counted by action

``meter_pipe``
  Two register stages on ``clk`` without reset: a west stage fed by ``meter_in`` and an east stage driving ``meter_out``.
