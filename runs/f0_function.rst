F0 function checks
==================

F0 keeps E1's function and reads revision 0x04 in ``ID``, so ``ID`` reads 0x51490403 with its three engines. Its patches are applied after D0's and E1's to a copy in ``build/f0/src`` by ``make f0-src``. ``eco/f0/rtl.patch`` changes the revision field of ``ID_VALUE``, ``eco/f0/model.patch`` changes the model's ``ID_WORD`` and its comment, and the testbench's ``ID`` check reads ``ID_WORD`` as on E1. ``eco/f0/tb.patch`` changes only how ``keys`` times its paired installs. The released ``tb/`` and the patches of D0 and E1 are unchanged.

Every bench run of ``eco/f0/design.json`` runs at ``+period_ns=1.0``. The sign-off's bench check wants some run to apply the clock's ``period_ns``, and failed ``clock/clk`` while the file gave 1.25, so the file now gives 1.0.

The paired installs in ``keys``
-------------------------------

An install that waits for a token check in progress stays busy up to 117 cycles after its ``KEY_INSTALL`` write is performed. A transfer of the bench's register master takes 11 ``reg_clk`` periods from one perform to the next, which is 88 cycles at 1.25 ns but 110 at 1.0 ns. E1's bench placed its pairs by fixed waits after queueing the tokens, and at 1.25 ns two of its seven second writes happened to find the key store busy. At 1.0 ns the first write would have had to be performed no more than 4 cycles after a check started, and none was.

F0's bench now takes the timing from what it sees at the ports. In each pair with tokens it writes ``KEY_DATA`` first, queues ten tokens and waits until it sees the first token's last beat accepted. The token engine is idle until then, so that token's check starts a few cycles later. The first ``KEY_INSTALL`` is raised at the next ``reg_clk`` edge, and its install waits for nearly the whole check. The second ``KEY_INSTALL`` is raised at the ``reg_clk`` edge at which the bench saw the first one's ``reg_ack`` low (``reg_write_at_once``), one edge sooner than the master otherwise raises a request. The interface allows this, since a new request may start once ``reg_ack`` is low, and it brings the second perform to 100 cycles after the first at 1.0 ns (80 at 1.25 ns). In two pairs the second write waits for ``STATUS`` bit 3 to read 0 instead, and the bench fails such a write if it is ignored. The reach check at the end of the pairs is E1's, unchanged.

.. list-table:: The seven pairs
   :header-rows: 1

   * - pair
     - tokens queued
     - second write
     - outcome at 1.0 and 1.25 ns
   * - 0
     - none
     - at once
     - performed
   * - 1
     - none
     - once bit 3 reads 0
     - performed
   * - 2, 3, 5, 6
     - ten
     - at once
     - ignored
   * - 4
     - ten
     - once bit 3 reads 0
     - performed, with its own install waiting for a check

We measured the margin once, in a copy of the bench with a probe on the token engine that was not kept, because the bench may not reach inside the design (seed 11, Verilator):

.. list-table::
   :header-rows: 1

   * - cycles
     - 1.0 ns
     - 1.25 ns
   * - from the token check's start to the first write's perform
     - 10
     - 6
   * - from the first write's perform to the second's
     - 100
     - 80
   * - from the first write's perform to the end of its install
     - 104
     - 108

The second write thus meets a busy store with 4 cycles to spare at 1.0 ns and 28 at 1.25 ns. The sign-off's Verilator build of F0's bench also passes ``keys`` at 1.1, 1.5 and 2.0 ns. It fails the reach check at 0.9 ns (0 ignored, 7 performed), where the second write comes 111 cycles after the first and the installs placed this way have already ended.

Runs
----

``make f0-src`` then ``make f0-function`` (``signoff run signoff/tilcara_f0.toml --only design,bench,coverage,mutants --out build/signoff-function-f0 -j 4``)::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 348 s
    SIGNOFF PARTIAL tilcara_f0 (not signed off): 4 passed; not run: lock, gatesim, ...

From ``build/signoff-function-f0/bench``, the run of ``keys``::

    ID 51490403: revision 04, 3 engines
    second KEY_INSTALL writes: 4 ignored while an install was busy, 3 performed after it
    STATUS bit 5 checked after each, kept by writing 0 and cleared by writing 1 with the token engine idle 4 times

.. list-table:: E1 and F0
   :header-rows: 1

   * - figure
     - E1 (``make e1-function``, 1.25 ns)
     - F0 (``make f0-function``, 1.0 ns)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - ``keys`` at 1.0 ns
     - fails the reach check
     - passes
   * - workload
     - 220.66 cycles per Initial
     - 220.66 cycles per Initial
   * - lines covered
     - 1,029 of 1,040 (98.94%)
     - 1,029 of 1,040 (98.94%)
   * - branches covered
     - 488 of 501 (97.41%)
     - 488 of 501 (97.41%)
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The E1 figures are from a ``make e1-function`` run made beside F0's, which passed as in ``runs/e1_function.rst``. The released ``make function`` passed too, lock included, with 1,014 of 1,025 lines, 476 of 489 branches and 27 of 30 and 18 of 20 mutants. No mutant of F0's draw fell in ``ID_VALUE``. On a copy of F0's source with E1's ``ID_VALUE``, ``workload`` fails at once with ``register 00 reads 51490303, expected 51490403``.

In the project's simulator, ``make f0-bench-sim`` runs F0's twelve runs through ``bench-rtl`` (``tools/README.rst``). All twelve passed with ``F0_SIM_PERIOD=1.0`` and with ``F0_SIM_PERIOD=1.25``. ``keys`` also passed at seeds 1 to 5 and 101 to 105 at both periods in the simulator, and at the same seeds and 11 in Verilator, always with 4 ignored and 3 performed.

.. list-table:: ``keys`` at seed 11 on the other benches
   :header-rows: 1

   * - bench
     - 1.25 ns
     - 1.0 ns
   * - released
     - passes (2 ignored, 5 performed)
     - fails the reach check (0 ignored, 7 performed)
   * - E1
     - passes (2 ignored, 5 performed)
     - fails the reach check (0 ignored, 7 performed)

Both simulators gave these results. The miss at 1.0 ns that ``README.rst`` lists for D0's and E1's benches therefore stands for E1, and the released bench has it too. D0's bench was not run.

The reach check still bites
---------------------------

Two broken stimuli fail it at 1.0 ns. At commit 0c5fa0e, F0's source held F0's ``ID`` with E1's bench, and its ``keys`` run, built in Verilator by hand, ended::

    second KEY_INSTALL writes: 0 ignored while an install was busy, 7 performed after it
    [45564000] ERROR cycle 45563: bench: the second KEY_INSTALL writes did not meet both a busy and an idle key store
    BENCH FAIL: 1 errors in test keys

We then copied ``build/f0/src`` to ``build/bench-dev/f0late`` with the second write raised one edge later (``reg_write_plain`` in place of ``reg_write_at_once``) and ran ``make bench-rtl XSIM_BUILD=build/scripts-check XSIM_BENCH_SRC=build/bench-dev/f0late XSIM_BENCH_NAME=keys_late_1.0 XSIM_BENCH_ARGS="+test=keys +seed=11 +period_ns=1.0"``. It failed in the simulator with the same error at cycle 47,852 (0 ignored, 7 performed). The same copy passes at 1.25 ns, so the edge saved by ``reg_write_at_once`` is what 1.0 ns needs.

Not checked
-----------

* Netlist simulation (gatesim) and every layout check, since F0 has no synthesis or layout yet.
* ``doc/interface.rst`` still lists ``ID`` for A0 to E1 only, and ``README.rst`` does not mention F0.
* The margin at 1.0 ns is 4 cycles, and it rests on the token engine starting a check a fixed few cycles after the token's last beat. A change of the ingress's latency can move it.
* The Verilator runs outside ``make f0-function`` were built by hand from the patched copies, and the probe's copy was not kept.
* ``make ci`` as a whole.
