A0 sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from commit 31a1377 (run ``signoff2``), with an empty pending list. It rebuilt nothing, since the layout of ``route20`` was current, then ran the reset and scan scripts on every netlist, the project's own checks, the whole sign-off in both modes at SS, TT and FF (31 minutes at eight threads), and B0's IR check. The sign-off command's verdict::

   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS tilcara: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote its 16 figures to ``runs/signoff.csv`` and compares them from the next run on. ``frozen`` applies to the ECO configuration, ``antenna`` has no rules in ASAP7, and ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in a flat block without committed views or planted faults.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - first run (``signoff1``)
     - this run (``signoff2``)
   * - verdict
     - FAIL (gatesim, mutants, record)
     - PASS
   * - setup slack at 1.25 ns, func, SS / TT / FF
     - +143.6 / +274.3 / +345.4 ps
     - +125.4 / +264.5 / +340.0 ps
   * - hold slack, func and shift, SS / TT / FF
     - +0.7 / +3.4 / +2.6 ps
     - +11.3 / +9.0 / +4.0 ps
   * - clock latency, skew, clock-pin slew at TT
     - 301.5 ps, 18.9 ps, 37.7 ps
     - 323.1 ps, 20.1 ps, 41.2 ps
   * - register-to-port skew
     - 8.4 ps
     - 10.6 ps
   * - static IR drop
     - 0.49%, fed over every M9 pin shape
     - 1.11% (VSS), fed at the bumps
   * - power on the workload
     - 128.6 mW
     - 129.0 mW
   * - cells placed, logic cells, utilization
     - 63,740, 50,926, 52.6%
     - 65,647, 50,926, 53.0%
   * - mutants caught, all / control
     - not drawn
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 98.9% / 97.1%
     - 98.9% / 97.1%

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, placed and routed netlist
     - 16 chains (15 of 746 or 747 flops on ``clk``, 82 on ``reg_clk``), 0 mismatches
   * - four-state reset, RTL and the three netlists
     - no unknown control output from the fourth ``clk`` edge on
   * - utilization and outline
     - die 332.64 x 167.40 um (1.99:1), starting utilization 52.86%, final 52.56% without taps and fill
   * - Vt share
     - 65,647 cells, all LVT; SLVT 0%
   * - clock tree
     - ``clk`` 317.7 to 338.5 ps at SS; macros 32.8 to 45.5 ps ahead at FF; port-register skew at most 18.1 ps
   * - IR drop with B0's power
     - 0.92% VDD, 1.25% VSS at 134.4 mW, fed at the bumps

Not covered by the run: the macros' views are typical only, so every figure that touches them (paths into and out of the SRAMs, power, IR drop) is an estimate. The DRC deck ran on 116 of the 578 windows, and left 129,372 markers in the 13 rules that stock blocks also break unjudged. LVS traced the metal to the cells' pins without device extraction, as ASAP7 has no LVS deck. Global routing still overflows 483 gcell edges, which the detailed router clears.

Final A0: run ``signoff3``
--------------------------

After the A0 closure (``a0_closure.rst``) the layout changed: signal wires are estimated on M4 for placement and the tree, and hold is repaired again on the extracted wires. ``make signoff SIGNOFF_FLAGS=--record`` then ran from a clean checkout of commit 9bdb4d9. It built A0 to GDS with its views (the final DEF is byte for byte that of run ``route21``), built B0 through its ECO round, ran the reset and scan scripts on every netlist of both revisions and the project's own checks, and then the whole sign-off of A0 (run ``signoff3``, 30 minutes at eight threads) and of B0 (``b0_eco.rst``). A0's verdict::

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS tilcara: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv``. The goals now include the die area of the RTL freeze (55,684 um2, against 55,570 to 55,800).

.. list-table:: Figures of the final A0 run
   :header-rows: 1

   * - figure
     - ``signoff2``
     - ``signoff3``
   * - setup slack at 1.25 ns, func, SS / TT / FF
     - +125.4 / +264.5 / +340.0 ps
     - +139.3 / +277.1 / +350.8 ps
   * - hold slack, func and shift, SS / TT / FF
     - +11.3 / +9.0 / +4.0 ps
     - +20.0 / +13.8 / +9.0 ps
   * - clock latency, skew, clock-pin slew at TT
     - 323.1 ps, 20.1 ps, 41.2 ps
     - 324.4 ps, 21.9 ps, 39.8 ps
   * - register-to-port skew
     - 10.6 ps
     - 12.7 ps
   * - static IR drop, VSS / VDD
     - 1.11% / 0.84%
     - 1.11% / 0.84%
   * - power on the workload
     - 129.0 mW
     - 129.2 mW
   * - cells placed, logic cells, utilization
     - 65,647, 50,926, 53.0%
     - 64,250, 50,926, 53.0%
   * - coverage, lines / branches
     - 98.9% / 97.1%
     - 98.9% / 97.3%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The project's own scripts in the same run: utilization, Vt share, clock tree, the reset and scan scripts on the synthesized, placed and routed netlists, and the equivalence of B0's round passed. ``check-models`` failed on five figures, where the models of ``header_valid`` and ``header_last`` are 5.2 to 10.9 ps tighter than the block (``doc/integration.rst``), so ``make signoff`` itself exited with an error.

This layout and its database are the A0 database that B0 starts from.
