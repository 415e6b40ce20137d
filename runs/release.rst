Release runs
============

Release 1.6 (commit 63fe214)
-----------------------------

Release 1.6 adds revisions F0 and G0, both at 1 GHz. F0 is E1 with ``ID`` revision 0x04 and a clock tree that meets the 60 ps clock-path transition limit of its own constraints, made from E1's routed database by a clock-tree ECO (``eco/f0/``, ``runs/f0_eco.rst``, ``runs/f0_function.rst``). G0 is F0's function with the replay window judged on each token's whole epoch and ``ID`` 0x51490503, in a new layout of its patched RTL (``eco/g0/``, ``eco/g0.mk``, ``runs/g0_eco.rst``, ``runs/g0_function.rst``). A0 to E1 are unchanged.

Release 1.6 was not run as one plain ``make signoff``. That target signs off all eight revisions one after another, about seven hours in all, which did not fit into the working session. The same commands ran as steps instead, from a clean checkout of commit 63fe214 in a folder of its own with an empty build folder (runs ``release-1.6-*``):

#. ``make g0 views-g0`` (15 minutes), then the remaining prerequisites of ``make signoff``: ``make full b0 views-b0 c0-plan c0 views-c0 d0-synth d0 views-d0 e0 views-e0 e1-synth e1 views-e1 f0-synth f0 views-f0 g0 views-g0 reset-xcheck scan-shift reset-xcheck-final scan-shift-final`` (exit 0, 21 minutes).
#. The 75 own checks that ``make signoff`` runs (its ``OWN_CHECKS``, in its order, one at a time), beside the sign-off runs: 101 minutes of check time.
#. ``signoff run --release`` on G0, F0, E1, A0, C0 and D0, one at a time, with ``make signoff``'s ``-j 8`` and output folders.

The final DEFs were byte for byte those of runs ``route21`` (A0, md5 ``e1218f8b``, and B0), ``c0round1`` (C0, ``f56a85b9``), ``d0round1`` (D0, ``6f8bb8c4``), ``e0round1`` (E0, ``4fb1e8c8``), ``e1round1`` (E1, ``d118c463``), ``f0round2`` (F0, ``180a11b2``, the layout of ``signoff9-f0``) and ``g0final`` (G0, ``baa0c5cc``, the layout of ``signoff11-g0``).

Of the 75 own checks, 69 passed and the six clock-slew checks of A0 to E1 (``check-clock-slew-a0`` to ``-e1``) failed on the listed miss, the same 13 clock tree buffer inputs over 60 ps at TT (67.1 ps) as in release 1.5. In a plain ``make signoff`` those six give exit 2. The equivalence proofs of every round passed, and their failing copies (E0's moved bit, E1's ``set`` left off, F0's field at 0x03) failed as they must. F0's and G0's clock-slew checks passed in both modes (F0 worst 56.5 ps at SS, G0 55.5 ps), and F0's copy with the limit below its worst pin failed as it must. G0's runs of the fault on F0's RTL failed as they must, and the reset and scan scripts on every netlist of the eight revisions, utilization, Vt share, chains, clock tree, the floorplan comparisons and the model check of all eight revisions at SS and FF passed.

The sign-off of B0 and E0 was not run again. Of the files that the sign-off of A0 to E1 reads, only ``signoff/pending`` changed from release 1.5 to this commit (``git diff c8a8bc8 63fe214``: its ``clock_slew`` row added and G0 named in ``route_overflow``). Their sign-off configurations, the limits and sources that these include, A0's constraints, ``design.json`` and D0's and E1's, the RTL, testbench, model and macro models, and D0's and E1's patches are unchanged. The flow files that changed (``flow/settings.tcl``, ``flow/floorplan.tcl``, ``flow/views.tcl``) left A0 to E1's DEFs byte for byte those that release 1.5 signed off (above), and sign-off reads no views. The installed command is the same (signoff 1.6d). B0's and E0's verdicts are therefore taken from ``release-1.5``: B0 SIGNOFF OPEN on its two ``tool:`` rows alone (28 checks pass), E0 SIGNOFF PASS (30 checks). A0, C0, D0 and E1, run again, gave release 1.5's figures to the digits shown.

.. list-table:: Verdicts of ``release-1.6``
   :header-rows: 1

   * - revision
     - verdict
     - figures
   * - G0, ``signoff/tilcara_g0.toml --release`` (run ``release-1.6-g0``, 38 minutes)
     - SIGNOFF PASS, 29 checks pass, ``lock`` and ``record`` against ``signoff11-g0`` among them
     - setup +10.5 / +144.1 / +211.0 ps and hold +22.5 / +11.4 / +2.2 ps at SS / TT / FF at 1.0 ns, latency 339.1 ps, skew 37.9 ps, port skew 12.6 ps, 144.66 mW, IR drop 1.22%
   * - F0, ``signoff/tilcara_f0.toml --release`` (run ``release-1.6-f0``, 37 minutes)
     - SIGNOFF PASS, 30 checks pass, ``lock``, ``frozen`` against E1 and ``record`` against ``signoff9-f0`` among them
     - setup +10.0 / +143.9 / +218.8 ps and hold +12.8 / +7.2 / +2.8 ps at SS / TT / FF at 1.0 ns, latency 354.2 ps, skew 35.3 ps, port skew 11.8 ps, 144.30 mW, IR drop 1.22%
   * - E1, ``signoff/tilcara_e1.toml --release`` (run ``release-1.6-e1``, 36 minutes)
     - SIGNOFF PASS, 30 checks pass, ``lock``, ``frozen`` against E0 and ``record`` against ``signoff8-e1`` among them
     - setup +9.6 / +149.0 / +224.4 ps and hold +20.2 / +14.0 / +9.2 ps at SS / TT / FF at 1.0 ns, latency 324.5 ps, skew 21.9 ps, port skew 12.7 ps, 144.23 mW, IR drop 1.22%
   * - A0, ``signoff/tilcara.toml --release`` (run ``release-1.6-a0``, 32 minutes)
     - SIGNOFF PASS, 29 checks pass, ``lock`` and ``record`` among them
     - setup +139.3 ps at 1.25 ns (SS), hold +9.0 ps (FF), 129.16 mW, IR drop 1.11%
   * - C0, ``signoff/tilcara_c0.toml --release`` (run ``release-1.6-c0``, 40 minutes)
     - SIGNOFF PASS, 30 checks pass, ``lock``, ``frozen`` and ``record`` among them
     - setup +10.5 ps at 1.0 ns (SS), hold +9.2 ps (FF), 144.22 mW, IR drop 1.22%
   * - D0, ``signoff/tilcara_d0.toml --release`` (run ``release-1.6-d0``, 42 minutes)
     - SIGNOFF PASS, 30 checks pass, ``lock``, ``frozen`` against C0 and ``record`` among them
     - setup +10.5 ps at 1.0 ns (SS), hold +9.2 ps (FF), 144.23 mW, IR drop 1.22%
   * - B0 and E0
     - not run again; release 1.5's verdicts stand (above)
     - as in ``release-1.5``

G0's and F0's figures equal those of ``signoff11-g0`` and ``signoff9-f0``, and A0's, C0's, D0's and E1's those of ``release-1.5``, to the digits shown.

Two things went wrong on the way and are recorded here. The first G0 sign-off ran in a checkout with no locked limits beside it, so ``lock`` had nothing to compare (not applicable, 28 checks passed); that run is not counted, and G0's run above was made again after the checkout was moved. Before the build of A0, ``make check-floorplan-g0`` alone stopped on A0's missing DEF: the target did not name it as a prerequisite. In ``make signoff`` A0 is built first, and the check passed in step 2. Commit 92a849e adds the prerequisite.

The same commit passed CI in a fresh clone with an empty home folder (``.ci/run``: 11 passed, 0 failed, 18 minutes). Later commits add only this record, the README's lines on it and that prerequisite.

Release 1.5 (commit c8a8bc8)
-----------------------------

Release 1.5 adds revision E1 at 1 GHz, the first change in the metal and via masks alone: E0 with ``STATUS`` bit 6 (``VERDICT_HELD``), set by every ``clk`` cycle in which ``verdict_valid`` is high and ``verdict_ready`` low, and ``ID`` revision 0x03. Its RTL, model and testbench changes are patches in ``eco/e1/`` applied after D0's to a copy, and its layout is E0's routed database with nine of E0's spare cells connected and bit 8 of the revision field moved to its TIEHI, 22 nets routed again with every other net held, and no cell added, removed, moved or resized (``eco/e1/``, ``runs/e1_eco.rst``, ``runs/e1_function.rst``). A0 to E0 are unchanged.

From a clean checkout of commit c8a8bc8 in a folder of its own, with an empty build folder, a plain ``make signoff`` ran every step and ended with exit 2 after 330 minutes (run ``release-1.5``). It rebuilt A0 to GDS, B0, C0, D0, E0 and E1 through their rounds, D0's and E1's patched copies and their synthesis, and the views of all six. The final DEFs were byte for byte those of runs ``route21`` (A0, md5 ``e1218f8b``, and B0), ``c0round1`` (C0, md5 ``f56a85b9``), ``d0round1`` (D0, md5 ``6f8bb8c4``), ``e0round1`` (E0, md5 ``4fb1e8c8``) and ``e1round1`` (E1, md5 ``d118c463``, the layout of ``signoff8-e1``). Of the 52 own checks that it runs, 46 passed and the six clock-slew checks, ``check-clock-slew-a0`` to ``-e1``, failed on the listed miss: the same 13 clock tree buffer inputs over the tree builder's 60 ps at TT (67.1 ps), whose cause, four long M6 and M7 nets behind ``BUFx12f`` drivers, is given in ``runs/e1_eco.rst``. Those six alone give the non-zero exit. The reset and scan scripts on every netlist of the six revisions, utilization, Vt share, chains (E1 with its spread of two) and clock tree, the equivalence proofs of every round (E0's and E1's with their failing copies failing as they must), E1's netlist runs of the bench, the floorplan comparisons, and the model check of all six revisions at SS and FF passed.

.. list-table:: Verdicts of ``release-1.5``
   :header-rows: 1

   * - revision
     - verdict
     - figures
   * - A0, ``signoff/tilcara.toml``
     - SIGNOFF PASS, 29 checks pass
     - setup +139.3 ps at 1.25 ns (SS), hold +9.0 ps (FF), 129.16 mW, IR drop 1.11%
   * - B0, ``signoff/tilcara_b0.toml``
     - SIGNOFF OPEN, 28 checks pass; open only ``frozen`` and ``goals``, the two ``tool:`` rows, tried again with signoff 1.6d and stopping as before ("frozen.start is the final layout itself"), since B0's DEF equals A0's
     - setup +114.3 ps at 1.2 ns, hold +9.0 ps, 131.66 mW, IR drop 1.13%
   * - C0, ``signoff/tilcara_c0.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` among them
     - setup +10.5 ps at 1.0 ns, hold +9.2 ps, 144.22 mW, IR drop 1.22%
   * - D0, ``signoff/tilcara_d0.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` against ``signoff6-d0`` among them
     - setup +10.5 ps at 1.0 ns, hold +9.2 ps, 144.23 mW, IR drop 1.22%; ``frozen`` against C0 passes
   * - E0, ``signoff/tilcara_e0.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` against ``signoff7-e0`` among them
     - setup +10.5 ps at 1.0 ns, hold +9.2 ps, 144.23 mW, IR drop 1.22%; ``frozen`` against D0 with the clock tree kept passes
   * - E1, ``signoff/tilcara_e1.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` against ``signoff8-e1`` among them
     - setup +9.6 ps at 1.0 ns, hold +9.2 ps, 144.23 mW, IR drop 1.22%; ``frozen`` against E0 keeping base layers and clock tree passes (spare_57_flop excepted): 1 cell added and 1 removed (bit 8's tie cells), 0 resized or moved, 22 nets routed again

The figures of A0 to E0 equal those of ``release-1.4`` to the digits shown, and E1's those of ``signoff8-e1``. Later commits add only this record and the README's lines on it.

Release 1.4 (commit 94f2607)
-----------------------------

Release 1.4 adds revision E0 at 1 GHz, the base for changes in the metal and via masks alone: D0 with 62 spare clusters of twelve cells each and ``ID`` bits 15:8 read through AO22 gates from tie-cell pairs, tied to 0x02. E0's layout is D0's routed database with 768 cells added in fill sites, none of D0's moved, and its 88 new and changed nets routed with every other net held as special wiring (``eco/e0/``, ``runs/e0_eco.rst``). E0 has D0's function, so it has no RTL, model or testbench change, and it is proved equal to D0's synthesis. The own chain, clock-tree, clock-slew, utilization, Vt-share and scan checks find unused spares from their connections. A0 to D0 are unchanged.

From a clean checkout of commit 94f2607 in a folder of its own, with an empty build folder, a plain ``make signoff`` ran every step and ended with exit 2 after 251 minutes (run ``release-1.4``). It rebuilt A0 to GDS, B0, C0, D0 and E0 through their rounds, D0's patched copy and its synthesis, and the views of all five. The final DEFs were byte for byte those of runs ``route21`` (A0, md5 ``e1218f8b``, and B0), ``c0round1`` (C0, md5 ``f56a85b9``), ``d0round1`` (D0, md5 ``6f8bb8c4``) and ``e0round1`` (E0, md5 ``4fb1e8c8``, the layout of ``signoff7-e0``). Every own check passed but one: ``check-clock-slew-e0`` failed, as it does on D0's tree, on 13 clock tree buffer inputs over the tree builder's 60 ps at TT (67.1 ps), a listed miss (``runs/e0_eco.rst``, README). That miss alone gives the non-zero exit. The reset and scan scripts on every netlist of the five revisions, utilization, Vt share, chains and clock tree, the equivalence proofs of every round (E0's against D0's synthesis, and its copy with a revision bit moved failing as it must), the floorplan comparisons, and the model check of all five revisions at SS and FF (0 of 112 figures a corner over the tolerance) passed.

.. list-table:: Verdicts of ``release-1.4``
   :header-rows: 1

   * - revision
     - verdict
     - figures
   * - A0, ``signoff/tilcara.toml``
     - SIGNOFF PASS, 29 checks pass
     - setup +139.3 ps at 1.25 ns (SS), hold +9.0 ps (FF), 129.16 mW, IR drop 1.11%
   * - B0, ``signoff/tilcara_b0.toml``
     - SIGNOFF OPEN, 28 checks pass; open only ``frozen`` and ``goals``, the two ``tool:`` rows, tried again with signoff 1.6d and stopping as before, since B0's DEF equals A0's
     - setup +114.3 ps at 1.2 ns, hold +9.0 ps, 131.66 mW, IR drop 1.13%
   * - C0, ``signoff/tilcara_c0.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` among them
     - setup +10.5 ps at 1.0 ns, hold +9.2 ps, 144.22 mW, IR drop 1.22%
   * - D0, ``signoff/tilcara_d0.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` against ``signoff6-d0`` among them
     - setup +10.5 ps at 1.0 ns, hold +9.2 ps, 144.23 mW, IR drop 1.22%; ``frozen`` against C0: 23 cells added, 52 nets routed again
   * - E0, ``signoff/tilcara_e0.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` against ``signoff7-e0`` among them
     - setup +10.5 ps at 1.0 ns, hold +9.2 ps, 144.23 mW, IR drop 1.22%; ``frozen`` against D0 with the clock tree kept: 760 cells added, 0 moved, 88 nets routed again

Later commits add only this record and the README's lines on it.

Release 1.3 (commit 866fdf4)
----------------------------

Release 1.3 adds revision D0 at 1 GHz: ``STATUS`` bits 4 and 5 for ``COMMAND`` and ``KEY_INSTALL`` writes that met a busy operation and were ignored, and ``ID`` revision 0x02. D0's RTL, model and testbench changes are patches in ``eco/d0/`` applied to a copy, and its layout is C0's routed database with 23 cells added by the functional ECO ``eco/d0/round1.tcl`` (``runs/d0_eco.rst``). A0, B0 and C0 are unchanged, and CI runs the function checks of the released design and of D0's copy side by side.

From a clean checkout of commit 866fdf4 in a folder of its own, with an empty build folder, a plain ``make signoff`` ran every step and ended with exit 0 after 161 minutes (run ``release-1.3``). It rebuilt A0 to GDS, B0, C0 and D0 through their rounds, D0's patched copy and its synthesis, and the views of all four. The final DEFs were byte for byte those of runs ``route21`` (A0, md5 ``e1218f8b``, and B0), ``c0round1`` (C0, md5 ``f56a85b9``) and ``d0round1`` (D0, md5 ``6f8bb8c4``). Every own check passed: the reset and scan scripts on every netlist of the four revisions (D0's with its package and its stitch record), utilization, Vt share and clock tree, the equivalence proofs of B0's and C0's rounds against A0's netlist and of D0's round against D0's synthesis, the floorplan comparisons, D0's utilization, chain and clock-tree checks, and the model check of all four revisions at SS and FF (0 of 112 figures a corner over the tolerance).

.. list-table:: Verdicts of ``release-1.3``
   :header-rows: 1

   * - revision
     - verdict
     - figures
   * - A0, ``signoff/tilcara.toml``
     - SIGNOFF PASS, 29 checks pass
     - setup +139.3 ps at 1.25 ns (SS), hold +9.0 ps (FF), 129.16 mW, IR drop 1.11%
   * - B0, ``signoff/tilcara_b0.toml``
     - SIGNOFF OPEN, 28 checks pass; open only ``frozen`` and ``goals``, the two ``tool:`` rows, tried again with signoff 1.6d and stopping as before, since B0's DEF equals A0's
     - setup +114.3 ps at 1.2 ns, hold +9.0 ps, 131.66 mW, IR drop 1.13%
   * - C0, ``signoff/tilcara_c0.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` among them
     - setup +10.5 ps at 1.0 ns, hold +9.2 ps, 144.22 mW, IR drop 1.22%, 0.97% of cells touched
   * - D0, ``signoff/tilcara_d0.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` against ``signoff6-d0`` among them
     - setup +10.5 ps at 1.0 ns, hold +9.2 ps, 144.23 mW, IR drop 1.22%; ``frozen`` against C0: 23 cells added, 0 removed, resized or moved, 52 nets routed again

D0's verdict::

   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tilcara_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Later commits add only D0's patch picture (``flow/picture_cells.py``) and this record.

Until release 1.4 the README's table of targets carried C0's and D0's columns, which stand here with the releases that added them. "As A0" refers to A0's column in the README.

.. list-table:: Targets against the results of C0 (release 1.2, run ``signoff5-c0``) and D0 (release 1.3, run ``signoff6-d0``)
   :header-rows: 1

   * - target
     - required
     - C0 (1 GHz)
     - D0 (1 GHz)
   * - core clock
     - 800 MHz (A0), 833 MHz (B0), 1 GHz (C0, D0) at SS, 0.63 V, 100 C
     - setup +10.5 ps at 1.0 ns (SS), TT +152.1, FF +225.8, TNS 0
     - setup +10.5 ps at 1.0 ns (SS), TT +151.8, FF +226.5, TNS 0
   * - hold, SS / TT / FF, both modes
     - no violation
     - +20.2 / +14.0 / +9.2 ps
     - +20.2 / +14.0 / +9.2 ps
   * - ECO
     - at most 5% of instances touched by the timing rounds, each round proved equivalent
     - one round, 625 cells swapped to SLVT (0.97%); proved equal to A0
     - functional: 23 cells added in fill sites, none moved (0.04%); proved equal to D0's synthesis
   * - uncertainty, port budgets, derates
     - setup 30 ps, hold 8 ps; the specification's shares; 5% OCV
     - pass at 1.0 ns; A0's tree
     - pass at 1.0 ns; A0's tree with two more sinks on one leaf
   * - throughput
     - engines x cycles per Initial at most 672, with 3 to 5 engines
     - as A0 in cycles
     - as A0 in cycles
   * - cells, SRAM macros
     - about 50,000; 21
     - as A0
     - 64,273 placed; 21
   * - outline, layers
     - about 2:1, starting utilization 53%; M1 to M7 for signals
     - as A0
     - as A0
   * - SLVT share
     - at most 35% of cells
     - 0.97%
     - 0.97%
   * - static IR drop, power
     - 2% per rail, fed at the bumps
     - 1.22% at 144.2 mW
     - 1.22% at 144.2 mW
   * - DRC, LVS, routing
     - no error beyond a stock block's
     - as A0; no wire routed again
     - pass; 25 nets with new pins and 4 neighbours routed again, 0 markers
   * - global routing
     - no overflow allowance (aim: a few dozen gcell edges)
     - as A0
     - as A0
   * - coverage, mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20 mutants
     - as A0
     - 98.9% and 97.4%; 27 of 30 and 18 of 20
   * - hand-off views
     - GDS, DEF, database, netlist, SPEF, LEF, Liberty at SS, TT and FF, SDC of each mode
     - built; passes
     - built; passes
   * - sign-off
     - SIGNOFF PASS in every revision
     - SIGNOFF PASS (``signoff5-c0``)
     - SIGNOFF PASS (``signoff6-d0``)


Release 1.2 (commit 5d4bd07)
----------------------------

Release 1.2 adds revision C0, 1 GHz, made from A0's released database by one timing ECO round of 625 path-based swaps to SLVT (0.97% of instances), and signed off with SIGNOFF PASS at 1.0 ns (run ``signoff5-c0``). A0 and B0 are unchanged. The reset and scan scripts now carry the SLVT cells' models, and B0's round shares its ECO steps with C0's (``eco/eco.tcl``). Release 1.2 is commit 5d4bd07. From a clean checkout of it, a plain ``make signoff`` built and signed off all three revisions and ended with exit 0: A0 and C0 SIGNOFF PASS, B0 SIGNOFF OPEN on its two ``tool:`` rows alone, every own check passing (run ``release-1.2``, below). The README's picture of C0's SLVT cells and its notes on C0's weaknesses were added after that commit.

From a clean checkout of commit 5d4bd07 in a folder of its own, with an empty build folder, a plain ``make signoff`` ran every step and ended with exit 0 after 122 minutes (run ``release-1.2``). It rebuilt A0 to GDS, B0 through its ECO round and C0 through its plan and ECO round, with the views of all three. A0's final DEF was byte for byte that of run ``route21`` (md5 ``e1218f8b``), B0's equal to it, and C0's equal to that of run ``c0round1`` (md5 ``f56a85b9``). The reset and scan scripts on every netlist of the three revisions (C0's with the SLVT cells' models), utilization, Vt share, clock tree, the equivalence proofs of B0's and C0's rounds against A0's netlist, the floorplan comparisons and Vt shares of B0 and C0, and the model check of all three revisions at SS and FF (0 of 112 figures a corner over the tolerance) passed.

.. list-table:: Verdicts of ``release-1.2``
   :header-rows: 1

   * - revision
     - verdict
     - figures
   * - A0, ``signoff/tilcara.toml``
     - SIGNOFF PASS, 29 checks pass
     - setup +139.3 ps at 1.25 ns (SS), hold +9.0 ps (FF), 129.16 mW, IR drop 1.11%
   * - B0, ``signoff/tilcara_b0.toml``
     - SIGNOFF OPEN, 28 checks pass; open only ``frozen`` and ``goals`` (the two ``tool:`` rows, which stopped as before: B0's DEF equals A0's)
     - setup +114.3 ps at 1.2 ns, hold +9.0 ps, 131.66 mW, IR drop 1.13%
   * - C0, ``signoff/tilcara_c0.toml``
     - SIGNOFF PASS, 30 checks pass, ``record`` against ``signoff5-c0`` among them
     - setup +10.5 ps at 1.0 ns, hold +9.2 ps, 144.22 mW, IR drop 1.22%, 0.97% of cells touched

C0's verdict::

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tilcara_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 (commit 8db6ca3)
----------------------------

Release 1.1 changes neither the RTL nor a layout. The hand-off views are now written with the joint-input timing of the place-and-route tool turned off, the cause of release 1.0's model-check miss (``runs/model_check_trace.rst``), so ``make check-models`` and ``check-models-b0`` pass, and ``make signoff`` ends without error. The project's own overflow miss is listed as ``route_overflow``, and the releases are named by commit. Release 1.1 is commit 8db6ca3. From a clean checkout of it, a plain ``make signoff`` ended with exit 0: A0 SIGNOFF PASS (29 checks), B0 SIGNOFF OPEN on its two ``tool:`` rows alone (28 checks pass), every own check passing, the model check of both revisions among them (run ``release-1.1``, below).

From a clean checkout of commit 8db6ca3 in a folder of its own, with an empty build folder, a plain ``make signoff`` ran every step and ended with exit 0 after 72 minutes (run ``release-1.1``). It rebuilt A0 to GDS and B0 through its ECO round, with the views of both: A0's final DEF was byte for byte that of run ``route21`` (md5 ``e1218f8b``), and B0's equal to it. The four-state reset and scan scripts on every netlist, utilization, Vt share, clock tree, B0's equivalence proof, floorplan comparison and Vt share passed, and so did the model check of both revisions, at SS and FF: 0 of 112 figures a corner over the tolerance, the largest difference 0.79 ps at SS and 0.54 ps at FF (``runs/model_check_trace.rst``).

A0, ``signoff run signoff/tilcara.toml`` (plain run)::

   PASS  slack        36 of 36 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tilcara: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of ``signoff3``: setup +139.3 ps at SS, hold +9.0 ps at FF, 129.16 mW, IR drop 1.11% (VSS).

B0, ``signoff run signoff/tilcara_b0.toml`` (plain run)::

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        6 of 7 items passed
           error touched_cells_pct: this run measured no figure cells_added [open: tool: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN tilcara_b0 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The two ``tool:`` rows were tried again with the installed command (signoff 1.6d) and stopped as before, since B0's DEF still equals A0's. Setup +114.3 ps at 1.2 ns, 131.66 mW, as in ``signoff4-b0``.

Release 1.0 (commit eb99538)
----------------------------

Release 1.0 is commit eb99538. A0 (800 MHz) gives SIGNOFF PASS, and B0 (833 MHz) is closed on timing, power and every layout and function check but stays SIGNOFF OPEN on two ``tool:`` rows of the sign-off command (``tilcara_b0:frozen`` and ``tilcara_b0:goals:touched_cells_pct`` in ``signoff/pending``). From that commit, ``signoff run --release`` gave SIGNOFF PASS for A0 and, for B0, failed only on those two rows, which a release counts as failures (below). The RTL is frozen at commit ecb7cfb, with the outline of the specification's sections Floorplan and RTL freeze.

From a clean checkout of commit eb99538 (release 1.0), ``make signoff SIGNOFF_FLAGS=--release`` rebuilt A0 to GDS and B0 through its ECO round, with the views of both. The final DEF of A0 was byte for byte that of run ``route21``, and B0's equal to it. The reset and scan scripts on every netlist of both revisions, utilization, Vt share, clock tree, B0's equivalence proof, floorplan comparison and Vt share passed. ``check-models`` and ``check-models-b0`` failed on the same five figures as before (``doc/integration.rst``). The same commit passed CI in a fresh clone with an empty home folder (5 passed, 0 failed, 13 minutes).

A0, ``signoff run signoff/tilcara.toml --release`` (run ``release-a0``)::

   PASS  slack        36 of 36 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tilcara: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that applies passed, ``record`` among them, so the figures lie within 2% of ``runs/signoff.csv``.

B0, ``signoff run signoff/tilcara_b0.toml --release`` (run ``release-b0``)::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   ERROR goals        6 of 7 items passed
           error touched_cells_pct: this run measured no figure cells_added
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL tilcara_b0 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

At a release nothing may stay open, so the two ``tool:`` rows of ``signoff/pending`` count as failures there. ``frozen`` stopped as before, because B0's DEF equals A0's (``frozen.start is the final layout itself``), and the touched-cells goal had no figures without it. Every other check passed, including ``record``, power and IR drop at 833 MHz. B0's release therefore stands on the stand-ins that ``b0_eco.rst`` lists: the equivalence proof of its round against A0's netlist, the floorplan comparison with A0, and the round's own count of 0 cells touched.
