B0 timing ECO
=============

B0 runs the packet clock at 1.2 ns (833 MHz). This record covers B0 of releases 1.0 to 1.6, made from the A0 database of run ``route21``. B0 from the A0 with the mended replay window is in ``runs/a0_mend.rst``, and its round works as below. B0 is made from A0's final database by timing ECO rounds, with A0's logic, floorplan, macros, pins and power grid frozen, and ``make b0`` runs the rounds in order. Each round times the database that it starts from in the functional mode at 1200 ps and in shift mode, at SS, TT and FF, on one extraction read for each corner. An end fails below 0 ps of setup or 2 ps of hold. Where one fails, the round repairs it by sizing, Vt swaps from LVT to SLVT, buffering and cell moves only, legalizes the changed cells with all others locked, routes the nets of the changed cells again, fills, and times the result on a new extraction. Where none fails, the round changes nothing and writes the database that it read.

The figures below come from ``make signoff SIGNOFF_FLAGS=--record`` at commit 9bdb4d9, which built A0 and B0 from a clean checkout and signed off A0 (run ``signoff3``). Its B0 sign-off (run ``signoff3-b0``) failed on power and IR drop, because the workload ran the packet clock at A0's 1.25 ns, and on the goal of touched cells, for the reason below. With the workload at 1.2 ns (commit 0afeae6), B0 was signed off again on the same layout as run ``signoff4-b0``.

Round 1
-------

A0 was laid out against 1.2 ns from synthesis on, and the hold repair on extracted wires left it 9.6 ps at FF, so round 1 found no end to repair. It says so in its log (``round1: no end fails at SS, FF or TT, nothing is changed``) and passed A0's database through: B0's DEF and netlist equal A0's byte for byte, and B0 differs from A0 only in its functional SDC, whose ``clk_period`` is 1200 ps. No second round was needed. From its summary::

   before_setup_wns_func_slow_ps 113.3
   before_hold_wns_func_fast_ps 9.6
   before_setup_failing ""
   before_hold_failing ""
   placed_cells 64250
   changed no
   router_markers 0

.. list-table:: Rounds, slack in ps at 1.2 ns
   :header-rows: 1

   * - round
     - setup WNS / TNS, func, SS
     - hold, func / shift, SS
     - hold, func / shift, TT
     - hold, func / shift, FF
     - router markers
     - resized
     - swapped
     - added
     - moved
   * - A0 (``route21``)
     - +113.3 / 0.0
     - +21.5 / +21.5
     - +14.9 / +14.9
     - +9.6 / +9.6
     - 0
     -
     -
     -
     -
   * - round 1
     - +113.3 / 0.0
     - +21.5 / +21.5
     - +14.9 / +14.9
     - +9.6 / +9.6
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     -
     -
     -
     -
     -
     - 0
     - 0
     - 0
     - 0

In total 0 of 64,250 placed cells (0%) were touched, against the bound of 5%, and the SLVT share is 0%.

The round was also run on a copy of the earlier A0 layout (``route20``) timed at shorter periods, to see that it repairs what fails. At 1100 ps it swapped 4 cells to SLVT and routed 17 nets again, and setup went from -24.4 to +2.1 ps with no router marker. At 1050 ps the first round took setup from -74.4 to -1.7 ps (38 cells resized, 184 swapped, 3 buffers added, 1 moved), and two more rounds of one to three cells each reached -0.2 ps. Rounds 1 and 2 there were proved equivalent to A0's netlist. Those copies are not part of B0.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``b0-equivalence``, round 1 against A0's final netlist
     - equivalent, with ``scan_en`` held at 0 (the checker reports ``Verdict: EQUIVALENT``, 2 s)
   * - ``check-floorplan-b0``
     - PASS: 21 macros in the same place and orientation, and every special wire and via on M1 to M9 as in A0
   * - ``check-vt-share-b0``
     - PASS: 64,250 cells, all LVT, 0% SLVT
   * - ``reset-xcheck-b0``, ``scan-shift-b0``
     - PASS on B0's netlist, every phase of the reset run with 0 errors, and all 16 chains shifted
   * - ``check-models-b0``
     - FAIL on the same five figures as A0's models, 5.2 to 10.9 ps tighter than the block on ``header_valid`` and ``header_last`` (``doc/integration.rst``)
   * - sign-off, ``signoff/tilcara_b0.toml``
     - run ``signoff4-b0``: SIGNOFF OPEN, 27 checks pass, and ``frozen`` and the goal ``touched_cells_pct`` are open as ``tool:`` rows; setup +114.3 ps at SS at 1.2 ns (TT +252.1, FF +325.8), hold +20.0 / +13.8 / +9.0 ps at SS / TT / FF, static IR drop 1.13% (VSS) and 0.85% (VDD) at 131.7 mW on the workload at 833 MHz

The sign-off command's ``frozen`` check stops with ``frozen.start is the final layout itself`` when B0's DEF equals A0's, as it does here. The check is listed as a ``tool:`` row in ``signoff/pending``, and the equivalence proof and the floorplan comparison stand in for it. The goal on the share of cells touched takes its figures from that check, so it is listed the same way; with no ECO change the share is 0 by the round's own count.
