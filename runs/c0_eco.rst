C0 timing ECO
=============

C0 runs the packet clock at 1.0 ns and is made from A0's released database (run ``route21``) by the rounds in ``eco/c0/``, one Tcl script a round, each on the database that the round before wrote, in C0's own build folder (``build/c0``, ``eco/c0.mk``). The steps that B0's round shares (legalizing new cells with the others locked, counting changes, removing the wires of changed nets, the router and the finish checks, the written files) are procedures in ``eco/eco.tcl``, which ``eco/round1.tcl`` now uses too. C0's settings and its own procedures are in ``eco/c0/c0.tcl``. The plan is in ``runs/c0_plan.rst`` and the table of rounds in ``runs/c0_rounds.rst`` (``make c0-rounds-table``).

Round 1 (run ``c0round1``)
--------------------------

Paths worked on: every path that missed setup at SS in the functional mode, by the 5 ps margin that the rounds aim past sign-off's zero: 421 ends before the first pass (389 under zero), in the HKDF engines' SHA-256 cores, the verdict queue, the parser, the rate buckets, the unmask and token engines and the context store (``runs/c0_plan.rst``).

Cause: long register-to-register paths of 15 to 30 LVT stages, led by full adders of the carry-save trees (FAx1, 55 to 142 ps, ASAP7's only full adder size) and wide AND-OR gates, 14 to 87 ps too slow at 1.0 ns. Two kinds of path had one dominant stage. In the parser, an under-driven inverter (INVx1, 140 ps) leads the worst paths. Into the context store's four SRAMs, the address paths spend 63 to 85 ps on the wire to the macros' address pins (-61 to -73 ps of slack before the round), a case for buffering. Everywhere else, wires between stages took under 15 ps. Swaps of the logic ahead of those stages closed both kinds, and so no buffer or larger cell was placed: either would have moved cells and routed nets again next to the meter band, which is at its capacity, while a swap touches no wire.

Fix: swaps of LVT stages to SLVT, chosen from the paths (``c0_swap_failing_paths``). For each failing path, worst first, the LVT stages with the largest delays are swapped until a quarter of their delay covers the path's miss, counting those that an earlier path of the same pass already took. The design is timed again after each pass. The launching and capturing registers and the clock gates keep their cells. A swap keeps the footprint and the pin shapes (the LVT and SLVT LEFs differ only in the Vt layers), so no cell moved and no wire was routed again, in the meter band or elsewhere.

.. list-table:: Passes of round 1 (the round's ``summary.txt``)
   :header-rows: 1

   * - pass
     - ends under the margin
     - worst slack (ps)
     - cells swapped
   * - 1
     - 421
     - -86.7
     - 223
   * - 2
     - 206
     - -57.0
     - 114
   * - 3
     - 130
     - -45.3
     - 70
   * - 4 to 10
     - 89 to 26
     - -42.7 to -31.6
     - 169 in all
   * - 11 to 17
     - 24 to 2
     - -17.8 to +4.6
     - 49 in all
   * - 18
     - 0
     -
     -

Hold: after the swaps no end missed the 2 ps hold margin at SS, TT or FF in either mode (FF +9.7 ps), so the round's hold repair had nothing to do and added no cell.

.. list-table:: Before and after round 1, the flow's timing at 1.0 ns
   :header-rows: 1

   * - figure
     - before (A0)
     - after
   * - setup WNS / TNS, SS, functional
     - -86.7 / -11,345 ps
     - +5.1 / 0 ps
   * - setup WNS, TT / FF, functional
     - +150.5 / +226.2 ps
     - +150.5 / +226.2 ps
   * - hold WNS, SS / TT / FF, both modes
     - +21.5 / +14.9 / +9.6 ps
     - +21.6 / +15.1 / +9.7 ps
   * - cells swapped to SLVT
     - 0
     - 625 (HKDF engines 426, context store 39, parser 39, verdict queue 29, rate buckets 19, token engine 15, unmask engine 11, top-level buffers 47)
   * - resized, added, removed, moved
     - 0
     - 0, 0, 0, 0
   * - touched against A0
     - 0
     - 625 of 64,250 (0.97%; budget 5%, 3,212)
   * - SLVT share
     - 0%
     - 0.97% (limit 35%)
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - nets routed again (in the meter band)
     - 0
     - 0 (0)

The ends now closest to the edge (``build/c0/round1/units.txt``) are in the HKDF engines (73 ends under 20 ps, worst +5.1 ps), the rate buckets, the context store, the token engine and the parser (+5.1 to +5.8 ps), then the unmask engine, the register file and the verdict queue (+7.2 to +9.0 ps).

Checks of round 1: proved equivalent to A0's final netlist with ``scan_en`` at 0 (``make c0-equivalence``); floorplan comparison with A0 (21 macros, the special wires of M1 to M9) and Vt share (0.97% SLVT) pass; the reset and scan scripts pass on C0's netlist with the SLVT cells' models (``make reset-xcheck-c0 scan-shift-c0``); the model check passes on C0's views at SS and FF. The round's own budget checks stop it when C0 touches more than 5% of A0's instances or makes more than 35% of the cells SLVT; each was seen to fail once, with the budgets set to 0.5% in a scratch copy of the scripts (``C0 touches 625 cells, over 0.5% of A0's 64250``; ``625 SLVT cells, over 0.5% of 64250``).

C0 sign-off: run ``signoff5-c0``
--------------------------------

``signoff run signoff/tilcara_c0.toml --record`` on round 1's layout (commit 82706f3, 30 minutes at eight threads)::

   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tilcara_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: C0 at 1.0 ns, sign-off's figures
   :header-rows: 1

   * - figure
     - C0 (``signoff5-c0``)
   * - setup slack, functional, SS / TT / FF
     - +10.5 / +152.1 / +225.8 ps (the flow read +5.1 ps at SS)
   * - setup slack, shift, SS
     - +4,514 ps
   * - hold slack, both modes, SS / TT / FF
     - +20.2 / +14.0 / +9.2 ps
   * - clock latency, skew, clock-pin slew at TT, register-to-port skew
     - 324.4 ps, 21.9 ps, 39.8 ps, 12.7 ps (A0's tree)
   * - frozen against A0's final DEF
     - logic, pins, pin order, outline and the M8 and M9 wires kept; 625 cells resized (the command counts a swap of Vt as a new size), 0 added, removed or moved, 0 nets routed again
   * - touched cells (goal at most 5%)
     - 0.97%
   * - power on the workload at 1 GHz
     - 144.2 mW (leakage 3.55 mW, against 3.52 mW for A0)
   * - static IR drop, VSS / VDD
     - 1.22% / 0.93%
   * - DRC, LVS
     - 0 judged markers; LVS 7 of 7

The frozen check ran on C0, since its DEF differs from A0's, so C0 needs no ``tool:`` row. The sign-off setup figure is 5.4 ps above the flow's at SS, which the 5 ps margin of the rounds allowed for.

Picture
-------

.. image:: ../doc/layout_c0_slvt.png
   :alt: C0's 625 SLVT cells in red over the die and the 21 macros in grey

C0's 625 SLVT cells (red, each drawn 0.4 um larger than it is so that it shows) over the die and the macros (grey), from C0's final DEF of run ``c0round1``, drawn by ``flow/picture_vt.py`` (``make picture-c0``). The swaps lie where the failing paths ran: the HKDF engines' logic across the west and centre of the middle band (426 cells), the parser and the unmask engine between the north macros, and the context store's, verdict queue's and rate buckets' logic near the south centre and south-west.
