C0 plan: A0 at 1.0 ns
======================

``make c0-plan`` (``eco/c0/plan.tcl``) times A0's released database, run ``route21`` (final DEF md5 ``e1218f8b``), at C0's period of 1.0 ns with its own SPEF, in the functional and shift modes at SS, TT and FF, with the constraints read as sign-off reads them (port budgets counted from the routed tree). It writes ``build/c0/plan/plan.txt``; the figures below are from that file, made at commit 82706f3. Timing is the layout flow's own; on A0 at 1.2 ns it read setup 2.4 ps below sign-off's figure.

Failing ends
------------

Only the functional mode at SS fails setup: WNS -86.7 ps, TNS -11,345 ps, 389 ends. TT (+150.5 ps) and FF (+226.2 ps) meet, and so does the shift mode at every corner. Hold meets at every scene in both modes: +21.5 ps at SS, +14.9 at TT, +9.6 at FF. Every failing path runs from a register to a register inside one unit; no port path fails, so the port budgets at 1.0 ns (header 400 ps, verdict 500 ps, meter 450 ps each side) hold on A0's tree.

.. list-table:: Failing ends at SS, functional mode, 1.0 ns, by unit
   :header-rows: 1

   * - unit
     - ends
     - WNS (ps)
     - TNS (ps)
     - worst path (stages, all LVT)
     - its largest stages (ps)
   * - HKDF engines, SHA-256 core (three copies)
     - 176
     - -86.7
     - -5,911
     - message schedule ``schedule[466]`` to ``schedule[511]`` (21)
     - FAx1 116.9, FAx1 57.0, FAx1 55.0
   * - context store
     - 17
     - -80.6
     - -780
     - free map to ``free_any`` (25)
     - OA332x1 51.8, OA331x1 49.9, AND4x2 43.5
   * - parser
     - 41
     - -79.7
     - -1,646
     - ``offset[1]`` to ``early_handle[13]`` (22)
     - INVx1 140.3, AO331x1 51.7, AO332x1 49.5
   * - verdict queue
     - 79
     - -68.0
     - -2,047
     - token code table to ``token_done[51]`` (30)
     - NAND2x1 41.5, AO32x2 40.9, OA331x1 40.8
   * - token engine
     - 18
     - -37.2
     - -269
     - ``state[82]`` to ``substituted[84]`` (15)
     - FAx1 142.3, FAx1 105.3, FAx1 83.1
   * - rate buckets
     - 39
     - -34.9
     - -583
     - ``bucket[10]`` to ``repeat_left[14]`` (23)
     - AO32x2 66.7, AO221x2 53.0, OR4x1 51.0
   * - unmask engine
     - 19
     - -13.7
     - -109
     - ``round_key[31]`` to ``key_word[4]`` (17)
     - FAx1 139.6, FAx1 115.4, FAx1 70.0

Causes and fixes
----------------

The misses are spread over long paths of 15 to 30 stages. Two kinds have a dominant stage: the parser's INVx1 of 140 ps, which drives a large load, and the context store's address paths, which spend 63 to 85 ps on the wire into the four SRAMs' address pins (a case for sizing and for buffering). Elsewhere no wire between stages takes more than 15 ps. All cells are LVT. ASAP7's only full adder, FAx1, has no larger size, so the adder trees can gain only by Vt. Each group is therefore planned as swaps to SLVT of the paths' largest LVT stages (SLVT where a failing path's stages are LVT), which keeps every footprint and pin shape, so that no wire is routed again in the meter band, which is at its routing capacity (``runs/a0_closure.rst``). For the two dominant-stage kinds, too, swaps of the logic ahead are tried first, since a larger cell or a buffer would move cells and route nets again beside the band; sizing, buffering and moves are kept for what swaps do not close. No useful skew is planned: swaps reach every failing path without touching the tree, and skew would move the registers that the port budgets count from.

Estimate
--------

The plan runs round 1's swaps in its own session (nothing is saved): for each failing path, worst first, the largest LVT stages are swapped until a quarter of their delay covers the miss plus the 5 ps margin, and the design is timed again after each pass. After 17 passes no end was under the margin.

.. list-table:: Swaps that the trial needed, by unit
   :header-rows: 1

   * - unit
     - cells
   * - HKDF engines
     - 426
   * - context store
     - 39
   * - parser
     - 39
   * - verdict queue
     - 29
   * - rate buckets
     - 19
   * - token engine
     - 15
   * - unmask engine
     - 11
   * - top level (repair and port buffers on the units' paths)
     - 47
   * - total
     - 625 of the 3,212 that 5% allows; SLVT share 0.97% against 35%

After the trial, setup at SS was +5.1 ps with no failing end, and hold was unchanged at every scene (+9.7 ps at FF; no end under the 2 ps margin), so the estimate needs no hold buffers. 1.0 ns is therefore planned as reachable within 5% and the SLVT budget, in one round. The plan's figures rest on the flow's timer; sign-off decides.
