D0 function checks
==================

D0 adds ``STATUS`` bits 4 and 5, set by a ``COMMAND`` or ``KEY_INSTALL`` write that meets a busy operation, and reads revision 0x02 in ``ID`` (interface, section Register port). Its testbench and reference model are the released ones with ``eco/d0/tb.patch`` and ``eco/d0/model.patch`` applied, after the RTL patch, to a copy in ``build/d0/src`` by ``make d0-src``. The released ``tb/`` and ``model/`` are unchanged, and ``signoff lock`` passes.

The model now holds both bits. The bench tells it about every ``COMMAND`` and ``KEY_INSTALL`` whose outcome it knows, and the model clears the bits on ``STATUS`` writes and core resets. Where the outcome can only be seen afterwards (a second write right after the first, a write cut by a reset), the bench marks the bit unknown, reads ``EPOCH`` or ``KEY_VALID`` and ``STATUS``, accepts only the outcomes that the interface allows and then sets the model to match. Every ``STATUS`` read in every run is checked against the model on bits 4 and 5, and ``check_registers`` compares the whole word as before. ``ID`` is checked against the typed-in constant 0x51490203, not against the RTL package.

Besides these checks, which every run makes, the new tests sit in four of the twelve runs:

.. list-table::
   :header-rows: 1

   * - run
     - new checks
   * - ``advance``
     - the second ``COMMAND`` during the advance sets bit 4; writing 0 keeps it and writing 1 clears it; eight second ``COMMAND`` writes 0 to 350 cycles after the first, each judged by ``EPOCH`` and checked against bit 4
   * - ``keys``
     - each of the seven paired installs checked against bit 5; after each ignored one, bit 5 kept by writing 0 and cleared by writing 1 with the token engine idle
   * - ``core_reset``
     - the ``COMMAND`` during the memory clear sets bit 4 (``STATUS`` 0x00000011 after it); both bits set and then cleared by a core reset; a refused ``COMMAND`` and ``KEY_INSTALL`` cut by a core reset at eight steps; a ``COMMAND`` one, two and three cycles after a core reset ends
   * - ``reg_reset``
     - both bits set and kept through a register port reset; refused writes cut by both resets at six steps and by the register port reset at 12 steps (``COMMAND``) and 8 steps (``KEY_INSTALL``); a ``COMMAND`` one, two and three cycles after each of these resets ends

Runs
----

``make d0-src`` then ``make d0-function`` (``signoff run signoff/tilcara_d0.toml --only design,bench,coverage,mutants --out build/signoff-function-d0 -j 4``)::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 301 s
    SIGNOFF PARTIAL tilcara_d0 (not signed off): 4 passed; not run: lock, gatesim, ...

``make function`` on the released design, with the lock, after the commits of D0's patches, documents and CI step (the same verdicts as before them, when the four checks took 31, 69, 70 and 297 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 347 s
    SIGNOFF PARTIAL tilcara (not signed off): 5 passed; not run: gatesim, ...

``signoff lock``: ``LOCK PASS`` (0 of 4 locked files missing or changed). In a fresh clone, ``make d0-src`` applied the three patches and ``signoff run signoff/tilcara_d0.toml --only design`` passed, as CI's new step needs. The table of ``runs/runs.csv`` holds layout runs with their timing figures, so these runs have no row there.

.. list-table:: Released design and D0
   :header-rows: 1

   * - figure
     - released
     - D0
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - Verilator time of all runs
     - 3.5 s
     - 3.7 s
   * - lines covered
     - 1,014 of 1,025 (98.93%)
     - 1,024 of 1,035 (98.94%)
   * - branches covered
     - 476 of 489 (97.34%)
     - 484 of 497 (97.38%)
   * - mutants caught, all and control (default draw)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Every line and branch of the new logic is covered. The uncovered items are the released ones.

Lines of the bench runs
-----------------------

From ``build/signoff-function-d0/bench``, with ``ID`` as every run prints it, then runs ``advance`` and ``keys``, then some of the cut writes and writes after a reset in ``reg_reset`` and ``core_reset``, and the counts of those two runs::

    ID 51490203: revision 02, 3 engines
    second COMMAND writes: 4 ignored during an advance, 4 performed after it, each checked against STATUS bit 4
    second KEY_INSTALL writes: 2 ignored while an install was busy, 5 performed after it
    STATUS bit 5 checked after each, kept by writing 0 and cleared by writing 1 with the token engine idle 2 times
    COMMAND cut by reset kind 0 at step 0: ignored or cut, bit 4 0
    COMMAND cut by reset kind 0 at step 1: ignored or cut, bit 4 1
    COMMAND cut by reset kind 0 at step 2: ignored, bit 4 1
    KEY_INSTALL cut by reset kind 0 at step 1: ignored or cut, bit 5 1
    KEY_INSTALL cut by reset kind 0 at step 2: performed, bit 5 0
    KEY_INSTALL cut by reset kind 0 at step 3: ignored, bit 5 1
    COMMAND 1 cycles after reset kind 0 ends: ignored or cut, bit 4 0
    COMMAND 2 cycles after reset kind 2 ends: ignored or cut, bit 4 1
    COMMAND 3 cycles after reset kind 1 ends: ignored, bit 4 1
    refused writes around resets: bit set 2 times, clear 9 times
    refused writes around resets: bit set 18 times, clear 14 times

Kind 0 is the register port reset, 1 the core reset and 2 both. The ``COMMAND`` cut at step 1 is the case of design review row D2: its acknowledge was cut, it had been performed and refused, and bit 4 is set. Both outcomes occur for a write that the reset may have cut and for a write one or two cycles after a reset, and a write that the reset surely did not cut always sets its bit.

The bench on broken designs
---------------------------

Each of these changes was made to a copy of D0's patched RTL in ``build/bench-dev``, outside the repository's sources, and runs ``advance``, ``core_reset``, ``reg_reset`` and ``keys`` were run on it in Verilator. Every change ends in ``BENCH FAIL``:

.. list-table::
   :header-rows: 1

   * - change
     - runs that fail
     - first error
   * - bit 4 never set
     - advance, core_reset, reg_reset
     - ``STATUS 00000004: bit 4 reads 0, the model gives 1``
   * - bit 5 never set
     - core_reset, reg_reset, keys
     - ``STATUS 00000000: bit 5 reads 0, the model gives 1``
   * - bit 4 cleared by writing 0 instead of 1
     - advance, core_reset, reg_reset
     - ``STATUS 00000011: bit 4 reads 1, the model gives 0``
   * - bits kept through a core reset
     - core_reset, reg_reset
     - ``STATUS 00000033: bit 4 reads 1, the model gives 0``
   * - bits cleared by a register port reset
     - reg_reset
     - ``STATUS 00000000: bit 4 reads 0, the model gives 1``
   * - bits 4 and 5 swapped in the read
     - all four
     - ``STATUS 00000024: bit 4 reads 0, the model gives 1``
   * - bit 5 set by every ``KEY_INSTALL``
     - all four
     - ``STATUS 00000021: bit 5 reads 1, the model gives 0``
   * - bit 4 not set during the memory clear
     - core_reset, reg_reset
     - ``STATUS 00000003: bit 4 reads 0, the model gives 1``
   * - ``ID`` revision 0x01
     - all four
     - ``register 00 reads 51490103, expected 51490203``

Mutants in the new logic
------------------------

The default draw of ``make d0-function`` has no mutant in the new logic (the ``STATUS`` bits' flops, sets and clears, ``install_write``, ``install_refused``, the ``STATUS`` read, ``advance_refused`` and ``ID_VALUE``). We drew again with ``signoff run signoff/tilcara_d0.toml --only mutants --seed N --out build/signoff-mutants-d0-N -j 4``:

.. list-table::
   :header-rows: 1

   * - seed
     - all
     - control
     - mutants in the new logic
   * - 1
     - 29 of 30
     - 20 of 20
     - none
   * - 2
     - 28 of 30
     - 15 of 20
     - none
   * - 3
     - 28 of 30
     - 17 of 20
     - none
   * - 4
     - 30 of 30
     - 19 of 20
     - none
   * - 5
     - 29 of 30
     - 19 of 20
     - none
   * - 6
     - 28 of 30
     - 18 of 20
     - mutant 0, ``install_busy`` inverted in ``install_refused``: caught by ``malformed``
   * - 7
     - 27 of 30
     - 17 of 20
     - none
   * - 8
     - 28 of 30
     - 16 of 20
     - none
   * - 9
     - 29 of 30
     - 18 of 20
     - none
   * - 10
     - 28 of 30
     - 17 of 20
     - none
   * - 11
     - 29 of 30
     - 19 of 20
     - none
   * - 12
     - 27 of 30
     - 19 of 20
     - none
   * - 13
     - 27 of 30
     - 19 of 20
     - mutant 9, the ``advance_ignored`` flop's output inverted: caught by ``malformed``
   * - 14
     - 30 of 30
     - 17 of 20
     - mutant 10, the next value of ``advance_ignored`` stuck at 1: caught by ``malformed``

All three were caught by the ``STATUS`` check in every read. Mutant 0 sets bit 5 for every install that is performed and for none that is ignored, so the first ``STATUS`` poll after the first install of ``configure`` fails (``STATUS 00000021: bit 5 reads 1, the model gives 0``, cycle 3,511 of ``malformed``). Mutants 9 and 10 read bit 4 as 1 from the start, and the first ``STATUS`` read fails (``STATUS 00000011: bit 4 reads 1, the model gives 0``, cycle 607). No mutant in the new logic survived. The draws did not reach the subtler changes, such as the ``init_busy`` term of ``advance_refused`` or the clear that writes 0, and the broken designs above stand in for them.

Every extra draw passed both bars. Its survivors are all outside the new logic, in released logic that D0 does not change, and are left as they are. One of them is in the register port: mutant 100 of seed 2, ``!core_side_reset`` stuck at 1 in ``perform``, which lets a pending access be performed in the first cycle of the core side's reset. A write that a reset cuts may be performed or not, so the bench accepts it.

Not checked
-----------

* The netlist simulations (sign-off's gatesim) of D0's runs, on D0's synthesized and final netlists. ``make d0-function`` leaves them out, and they need the layout.
* ``make ci`` as a whole. Its other steps write A0's build folders, so only its two function steps ran, as ``make function`` and ``make d0-function``. On a quiet machine they took 7.8 and 7.7 minutes at four threads each. The whole CI took 13 minutes at release 1.0, with the released function step in it, so with D0's step it should take about 21 minutes.
* A refusal in the same cycle as a ``STATUS`` write that clears its bit. The register port performs one access at a time, and the ``COMMAND`` refusal comes one cycle after its own write, so no access through the port reaches that case.
* D0's runs in the team's simulator. The engine stall probe of ``make units`` still runs the released list and bench.

Counts kept in a new task's own variables read 0 after its loop in Verilator 5.046, although they counted up inside it, so the counts of the second ``COMMAND`` writes are class members.
