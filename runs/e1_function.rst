E1 function checks
==================

E1 adds ``STATUS`` bit 6, set by every ``clk`` cycle in which the egress holds an offered verdict, and reads revision 0x03 in ``ID`` (interface, section Register port). Its testbench and reference model are D0's with ``eco/e1/tb.patch`` and ``eco/e1/model.patch`` applied after D0's patches and E1's RTL patch, to a copy in ``build/e1/src`` by ``make e1-src``. The released ``tb/`` and ``model/`` are unchanged.

The model holds bit 6 and clears it on a ``STATUS`` write with bit 6 set and on a core reset. It keeps no time, so the bench calls ``hold_verdict`` for the holds it has seen. The bench counts hold cycles at ``clk`` (``verdict_valid`` high, ``verdict_ready`` low, ``rst_n`` high) and notes the count at the first edge where it sees ``reg_req`` and then ``reg_ack`` of each access high. After an access, the holds before its ``reg_req`` go to the model. A hold inside the window sets the bit whichever side of the access it falls, so it goes to the model too, except after a clear of bit 6, which leaves the bit unknown until the next read. Every ``STATUS`` read in every run is checked on bit 6 against the model, unless the bit is unknown or a hold inside the read's window may have come before the read while the model has the bit clear. Such a read is accepted with either value and the model takes the value read. ``check_registers`` compares the whole word as before, with bit 6 masked only in those reads. ``ID`` is checked against the typed-in constant 0x51490303.

A single hold is made by holding ``verdict_ready`` low until the first verdict is offered (the ``FRAMING`` verdict of a lone last beat) and raising it in the next cycle. The hold sweep in ``backpressure`` uses this to place one hold at each of 64 delays around a ``STATUS`` read and around a ``STATUS`` clear. A read sees the holds of the cycles before the one in which it is performed, and a clear performed in the same cycle removes those and keeps a hold of its own cycle, so at each offset from ``reg_req`` exactly one of the two must find the hold. This relies on a read and a write raised at the same point of ``reg_clk`` being performed at the same offset, which holds because the bench's clocks keep their phase (8 ``clk`` periods to one ``reg_clk`` period at 1.25 ns).

Runs that are not always ready at the verdict port (``tokens``, ``foreign``, ``malformed``, ``core_reset``, ``reg_reset``, ``random`` and ``stress``) now also stop it for 64 to 640 cycles at a chance of one in 1,000 each cycle, so that the verdict queue fills and the ingress stalls behind it. Runs that are always ready outside their own holds (``workload``, ``advance``, ``keys`` and ``backpressure``) draw nothing more, so the workload run behaves as released and gives the same figure (220.66 cycles per Initial).

.. list-table:: New checks besides the one in every ``STATUS`` read
   :header-rows: 1

   * - run
     - new checks
   * - ``backpressure``
     - bit 6 set after the long holds, kept by writing 0xffffffbf, cleared by writing 0x40, set by one verdict held for one cycle; the hold sweep
   * - ``core_reset``
     - bit 6 set by one held verdict, then read as 0 in the first access after a core reset
   * - ``reg_reset``
     - bit 6 set by one held verdict, read as 1 in the first access after a register port reset, kept by writing 0, read as 0 in the first access after both resets
   * - ``random``, ``stress``
     - in each of six rounds, three clears of bit 6, each followed by a ``STATUS`` read while verdicts flow; ``STATUS`` among the registers read during traffic

The long egress holds let a core reset cut a group of framing beats that waited at the ingress, and the simulator's ``reg_reset`` run then failed with ``bench: second beat without a packet`` at cycle 139,405. The last two beats of such a group reach the block after the reset as a packet of their own. The bench now scores them as one, with the model's verdict for their bytes, instead of reporting an error.

Runs
----

``make e1-src`` then ``make e1-function`` (``signoff run signoff/tilcara_e1.toml --only design,bench,coverage,mutants --out build/signoff-function-e1 -j 4``)::

    PASS  design       14 of 14 items passed, 43 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 375 s
    SIGNOFF PARTIAL tilcara_e1 (not signed off): 4 passed; not run: lock, gatesim, ...

``make function`` on the released design, with the lock, after the commits of E1's patches and the interface document::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 357 s
    SIGNOFF PARTIAL tilcara (not signed off): 5 passed; not run: gatesim, ...

``signoff lock``: ``LOCK PASS``.

The same twelve runs also passed in the project's four-state simulator (``tools/README.rst``) on ``build/e1/src``, each in under 3 s. In Verilator, with the same bench, seeds 101 to 105 of every run but ``workload``, and ``backpressure`` at seed 102 with ``+core_first``, passed too (56 runs), and at ``+period_ns=1.0`` eleven of the twelve runs passed, with ``keys`` failing as noted below. The table of ``runs/runs.csv`` holds layout runs, so these runs have no row there.

.. list-table:: Released design and E1
   :header-rows: 1

   * - figure
     - released
     - E1
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - Verilator time of all runs
     - 3.2 s
     - 4.4 s
   * - lines covered
     - 1,014 of 1,025 (98.93%)
     - 1,029 of 1,040 (98.94%)
   * - branches covered
     - 476 of 489 (97.34%)
     - 488 of 501 (97.41%)
   * - mutants caught, all and control (default draw)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Every line and branch of the new logic is covered. The uncovered items are the released ones. Both Verilator times were taken with one mutant draw running beside the run, and E1's includes the sweep and the longer runs behind the egress holds.

Lines of the bench runs
-----------------------

From ``build/signoff-function-e1/bench``, with ``ID`` as every run prints it, then the sweep and bit 6 counts of ``backpressure``, then the bit 6 and egress counts of ``stress``, ``random``, ``core_reset`` and ``workload``::

    ID 51490303: revision 03, 3 engines
    hold sweep: offsets -17 to 45 cycles after reg_req rose, 63 tried by both; reads saw holds up to 6, clears kept them from 7
    STATUS bit 6: 4027 hold cycles, 87 reads checked on it, 56 left open by a hold in their window
    STATUS bit 6: 2704 hold cycles, 53 reads checked on it, 1 left open by a hold in their window
    egress: 39 long holds, 13402 cycles in all, a beat waiting at the ingress in 141 of them
    egress: 39 long holds, 13146 cycles in all, a beat waiting at the ingress in 940 of them
    egress: 34 long holds, 11639 cycles in all, a beat waiting at the ingress in 991 of them
    STATUS bit 6: 0 hold cycles, 4 reads checked on it, 0 left open by a hold in their window

Reads performed 7 cycles after the first ``clk`` edge that sees ``reg_req`` high see the holds up to 6 cycles after it, and clears performed there keep the holds from 7 on, so the hold in the clear's own cycle is kept. Outside the sweep, a read with a hold in its window almost never finds the bit clear: in traffic the egress holds so often that the bit is set again before the next read. Only one such read occurred in ``stress``. In ``tokens``, ``foreign`` and ``malformed`` the long holds came while no beat was queued, so the ingress did not wait there.

The bench on broken designs
---------------------------

Each of these changes was made to a copy of E1's patched RTL in ``build/bench-dev-e1``, outside the repository's sources, and all twelve runs were run on it in Verilator. Every change ends in ``BENCH FAIL`` in the runs listed:

.. list-table::
   :header-rows: 1

   * - change
     - runs that fail
     - first error (run)
   * - set term removed (bit 6 never set)
     - all but workload, advance and keys
     - ``STATUS 00000000: bit 6 reads 0, the model gives 1`` (backpressure)
   * - clear ignored
     - backpressure, core_reset, random, stress
     - ``STATUS 00000040: bit 6 reads 1, the model gives 0`` (backpressure)
   * - clear wins over a hold in the same cycle
     - backpressure
     - ``a hold 7 cycles after reg_req rose is missed by a read and removed by a clear`` (backpressure)
   * - bit kept through a core reset
     - backpressure, core_reset, memories, reg_reset, stress
     - ``STATUS 00000043: bit 6 reads 1, the model gives 0`` (core_reset)
   * - bit cleared by a register port reset
     - reg_reset
     - ``STATUS 00000001: bit 6 reads 0, the model gives 1`` (reg_reset)
   * - bit 6 read in bit 7
     - all but workload, advance and keys
     - ``STATUS 00000080: bit 6 reads 0, the model gives 1`` (backpressure)
   * - bit cleared by writing 0 instead of 1
     - backpressure, core_reset, random, reg_reset, stress
     - ``STATUS 00000041: bit 6 reads 1, the model gives 0`` (core_reset)
   * - set by a verdict taken (``verdict_valid & verdict_ready``)
     - all but foreign, malformed, stress and backpressure
     - ``STATUS 00000040: bit 6 reads 1, the model gives 0`` (workload)
   * - set by ``verdict_valid`` alone
     - all but foreign, malformed and stress
     - ``STATUS 00000040: bit 6 reads 1, the model gives 0`` (workload)
   * - ``ID`` revision 0x02
     - all twelve
     - ``register 00 reads 51490203, expected 51490303`` (every run)

The runs that stay ready throughout see no hold, so a bit that is never set passes there, and a bit set by taken verdicts passes where the bit is set anyway by real holds before each read. The register port reset case is caught only by the check in ``reg_reset``, because in ``stress`` the bit is set again before the read that follows the reset. The same-cycle case is caught only by the sweep.

Mutants in the new logic
------------------------

The default draw of ``make e1-function`` has no mutant in the new logic (``verdict_held``'s flop, set and clear, the ``STATUS`` read of bit 6, ``verdict_hold`` and ``ID_VALUE``). We drew again with ``signoff run signoff/tilcara_e1.toml --only mutants --seed N --out build/signoff-mutants-e1-N -j 4``:

.. list-table::
   :header-rows: 1

   * - seed
     - all
     - control
     - mutants in the new logic
   * - 1
     - 29 of 30
     - 20 of 20
     - mutant 9, the value of the clear ``verdict_held <= 1'b0`` stuck at 1: caught by ``advance``; mutant 17, ``verdict_hold`` stuck at 1: caught by ``malformed``
   * - 2
     - 28 of 30
     - 15 of 20
     - mutant 20, ``verdict_valid`` stuck at 0 in ``verdict_valid & ~verdict_ready``: caught by ``malformed``
   * - 3
     - 28 of 30
     - 17 of 20
     - none
   * - 4
     - 30 of 30
     - 20 of 20
     - mutant 17, ``verdict_valid`` stuck at 1 in ``verdict_valid & ~verdict_ready``: caught by ``random``
   * - 5
     - 29 of 30
     - 19 of 20
     - none
   * - 6
     - 28 of 30
     - 18 of 20
     - none
   * - 7
     - 27 of 30
     - 19 of 20
     - mutant 16, ``~verdict_ready`` inverted in ``verdict_hold``: caught by ``advance``
   * - 8
     - 29 of 30
     - 16 of 20
     - mutant 17, ``verdict_hold`` stuck at 0: caught by ``malformed``
   * - 9
     - 29 of 30
     - 18 of 20
     - mutant 17, ``verdict_hold`` inverted at the register port: caught by ``malformed``
   * - 10
     - 28 of 30
     - 17 of 20
     - mutant 0, ``~verdict_ready`` stuck at 0 in ``verdict_hold``: caught by ``malformed``

Every mutant in the new logic was caught, each by the bit 6 check in every read:

* Mutant 9 of seed 1 sets bit 6 on a ``STATUS`` write with bit 6 set, so the write of 0xffffffef in ``advance`` sets it (``STATUS 00000040: bit 6 reads 1, the model gives 0``, cycle 8,199). Mutant 16 of seed 7, which sets the bit for every verdict taken, fails at the same read.
* Mutant 17 of seed 1 sets the bit in every cycle and mutant 17 of seed 9 in every cycle without a hold, and the first ``STATUS`` read of ``malformed`` fails on each (``STATUS 00000041: bit 6 reads 1, the model gives 0``, cycle 607).
* Mutant 20 of seed 2, mutant 17 of seed 8 and mutant 0 of seed 10 never set it (``STATUS 00000000: bit 6 reads 0, the model gives 1``, cycle 9,975 of ``malformed``).
* Mutant 17 of seed 4 sets it in every cycle in which the egress is not ready, with or without a verdict, and ``random`` reads it set after a clear (``STATUS 00000040: bit 6 reads 1, the model gives 0``, cycle 5,743).

All of them fall in ``verdict_hold`` and in the set and clear of ``verdict_held``. No draw reached the flop's output, the ``STATUS`` read of bit 6 or ``ID_VALUE``, and the broken designs above stand in for those. Every extra draw passed both bars. Its survivors are all outside the new logic, in released logic that E1 does not change. Two are in the register port: ``!core_side_reset`` stuck at 1 in ``perform`` (mutant 100 of seed 2, the survivor that D0's draws also left) and bit 20 of ``count_forward`` stuck at 0 (mutant 105 of seed 3), which no run counts far enough to reach.

Finding E1-1
------------

The install takes ``install_key`` in the cycle in which it starts, which the RTL puts two cycles after the ``KEY_INSTALL`` write is performed, or later when the install waits for a token check in progress (up to 70 cycles). One simulation of ``keys`` and ``reg_reset``, made once and not kept as a check, measured the start 2 to 70 cycles after the write and at least 80 ``clk`` cycles between two performed accesses. So a ``KEY_DATA`` write that follows a ``KEY_INSTALL`` through the register port always lands after the install has taken its key, and the interface's sentence now says when the key is taken.

Not checked
-----------

* The netlist simulations of E1's runs in ``make e1-function``, which leaves them out because they need E1's layout. Sign-off's gatesim runs every test on E1's netlists, and ``make e1-netlist-bench`` runs ``backpressure``, ``core_reset`` and ``reg_reset`` on the routed netlist (``runs/e1_eco.rst``).
* The simulator runs are not a make target. They were run by hand from a file list of ``build/e1/src``, the project's model of the kit's clock gate and the memory models.
* The hold in a clear's own cycle is checked only through the sweep's assumption that a read and a write raised at the same point are performed at the same offset. It is true of the RTL at both clock periods tried (offset 7 at 1.25 ns, 8 at 1.0 ns), but the interface does not promise it.
* ``keys`` fails at ``+period_ns=1.0`` (``bench: the second KEY_INSTALL writes did not meet both a busy and an idle key store``) on D0's bench and on E1's alike. Sign-off runs the bench at 1.25 ns, where it passes.
* ``make ci`` as a whole.
