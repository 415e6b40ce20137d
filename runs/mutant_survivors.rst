Mutant survivors after the bench fix
====================================

Once the testbench drove the register port from a static process (``register_pin_race.rst``), the mutant check drew its mutants again. Run ``build/sg-func`` caught 26 of 30 over all modules and 18 of 20 in control logic, against bars of 26 and 14, and left six survivors. We answered each with a test where a test can show it, and otherwise worked out why no output can.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 2
     - ``replay_filter.sv:81``, ``bank`` stuck at 1 in the re-read row's select
     - new test in run ``tokens``, caught
   * - 13
     - ``header_parser.sv:162``, bit 1 of ``packet_number`` stuck at 0 in ``length_inside``
     - no output depends on it; boundary headers added to run ``foreign``
   * - 17
     - clock inverted at the parser's token clock gate
     - not visible without delays
   * - 29
     - ``rate_limiter.sv:299``, bit 15 of ``last_retry`` stuck at 1
     - no output reads the stamp
   * - 91
     - ``sha256_core.sv:170``, ``finishing`` stuck at 1
     - unreachable stall; caught by the HKDF engine unit test
   * - 100
     - ``replay_filter.sv:146``, the saturation test stuck at 1
     - unreachable count

**Mutant 2.** For an insert into bank 0 the mutant ORs bank 1's table-1 read data into the row written back. Bank 1's macros are idle then, so their read data is undefined and the mutant adds bits to bank 0 (it never removes any). Run ``tokens`` now searches the tags of one client's tokens that differ only in the Retry connection ID for five tokens: three that hold the last token's bit positions in tables 0, 2 and 3, and one that holds its table-1 row but not its bit. The first four are inserted, and the last must still be new, as the reference model predicts. On the mutant it comes back as a repeat, from every start. The search found its set after 1,792 tags and added 0.08 s to the run. The test relies on the memory model returning undefined data while idle, which is what the interface allows.

**Mutant 13.** Clearing bit 1 makes a packet number of 130 or 131 read as 128 or 129, so the parser keeps the Length value instead of zeroing it. Every such packet has its packet number beyond byte 108, so it is marked unchecked, and the parser's length check is gated off for unchecked packets. The stored Length reaches only the unmask engine, and an unchecked entry never becomes an HKDF job. Run ``foreign`` now sends both boundary cases (a four-byte Length field at byte 126 and at 127), expects ``RETRY_UNCHECKED`` from the model, and passes on the mutant too, which agrees with the analysis.

**Mutant 17.** The gate's only load is the parser's token register. With the clock inverted, the register loads at the falling edge in the middle of the token cycle instead of at its end. The aligner window that it loads is already stable then, and the register is read three cycles later, so no output can differ in a simulation without delays. This is a half-cycle timing change, which static timing of the gated clock judges.

**Mutant 29.** The last-Retry stamp goes to bits 47:32 of the bucket word, back through the bucket memory and into the stamp again. No decision, verdict field or register reads those bits (the refill test uses bits 63:48, and the credits use bits 31:0). The interface keeps the stamp because the requirements ask each bucket to be stamped with the epoch of the last token issued, but no rule of ours uses it, so no test can see it.

**Mutant 91.** An idle SHA-256 core keeps adding its chaining value to the working variables, so its digest is wrong from the cycle after ``done``. The digest is read after that cycle only when the engine stalls, which happens when its third compression ends while its previous key is still waiting. That compression ends 198 cycles after the previous key appears, and the unmask engine takes each key within about 23 cycles, with at most three keys waiting. A monitor over all ten runs, the full-rate workload included, saw key waits of at most 12 cycles and no stall cycle.

**Mutant 100.** An insert follows only a probe that missed, so it sets at least one of the bank's 65,536 bits, and the first sets four. A bank therefore counts at most 65,533 insertions between clears, and its count can never reach 0xFFFF. The largest count in the ten runs was 77.

After the new tests, ``signoff run signoff/tilcara.toml --only design,bench,mutants`` (``build/mut2/signoff``) drew the same mutants and caught 27 of 30 and 18 of 20. The survivors are 13, 17, 29, 91 and 100. The ten runs still take about 3 s together in Verilator, and runs ``tokens`` and ``foreign`` pass in the team's simulator.

Mutant 91 under back-pressure
-----------------------------

Mutant 91 had been called unreachable while no run held the verdict port for long, so run ``backpressure`` now holds it for 300, 600, 1,200 and 2,400 cycles in full-rate traffic. A probe around the testbench (``tests/unit/engine_stall_tb.sv``) watches each engine through hierarchical references, counts the cycles in which a key waits and fails on any stall cycle. It ran every one of the twelve runs in Verilator, and ``make unit-engine_stall`` (part of ``make units`` and CI) runs it over the twelve runs in the team's simulator, so that every run asserts that no engine stalls:

.. list-table::
   :header-rows: 1

   * - runs
     - keys per engine
     - longest key wait
     - stall cycles
   * - all twelve
     - 5 to 107
     - 11 cycles
     - 0
   * - ``backpressure``
     - 53
     - 7 cycles
     - 0

The holds reach the engines only as far as the job queue: a key goes through the context store's read port to the unmask engine, and the unmask result is a pulse that the verdict queue always takes, so nothing on the key path waits for the verdict port. A stall needs a key to wait 198 cycles. The probe does fail once a stall can happen: with the unmask handshake ANDed with ``verdict_ready`` in a scratch copy of the top, it reported a 198-cycle key wait in runs ``memories`` and ``backpressure``.

We applied the mutant by hand in a scratch copy of the RTL (``end else if (1'b1)`` in place of ``end else if (finishing)``). All twelve runs pass on it, so it still survives the sign-off's check. The HKDF engine unit test, which holds ``key_ready`` low past the next job's fourth compression, fails on it (slot 31 gets a wrong key) and passes without it. With the scratch top above as well, runs ``backpressure`` and ``memories`` fail on a wrong verdict. The mutant is therefore caught by a test of its unit but cannot be reached from the block's ports. With the twelve runs, ``signoff run signoff/tilcara.toml --only mutants -j 2`` (``build/signoff-T1-mutants``, 479 s) drew the same mutants and again caught 27 of 30 and 18 of 20, with survivors 13, 17, 29, 91 and 100.

