F0 clock-tree ECO
=================

F0 is E1 with a clock tree that meets the 60 ps clock-path transition limit of F0's own constraints at SS, TT and FF in both modes, and with revision 0x04 in ``ID`` (specification, section F0 revision). It is made from E1's final database (run ``e1round1``) in F0's build folder (``build/f0``, ``eco/f0.mk``, ``make f0``) by a tree step, a held route, a finish, a repair step, a second held route and a second finish, with the settings and procedures of ``eco/f0/f0.tcl``. F0's synthesis of the patched RTL (``make f0-synth``) is the reference of the proof. The function checks of the patched copy are in ``runs/f0_function.rst``.

The limit and the check
-----------------------

F0's functional and shift constraints (``constraints/tilcara_f0_func.sdc`` and ``tilcara_f0_shift.sdc``) are the released ones with one line more, ``set_max_transition -clock_path 60 [all_clocks]``, in ps like the rest of the SDC (finding F0-1). The released constraints are unchanged.

The project's clock-slew check (``signoff/scripts/clock_slew.tcl``) now reads the limit from the constraints it is given, and an SDC line that sets a transition limit in another form stops the check. With a limit it judges every clock pin at SS, TT and FF in the given mode: the clock ports' first cells, the inputs of tree buffers and inverters, clock gate and register clock pins and macro clock pins, for ``clk`` and ``reg_clk``. ``make check-clock-slew-f0`` runs it once for each mode. Without a limit, as on A0 to E1, it keeps its bar of 60 ps at TT in the functional mode, and gives the same figures as before (E1: 13 pins over, worst 67.1 ps). The check's own test (``python3 tests/signoff/spare_checks.py build/e0/final/tilcara.def``) passes 16 of 16 after the change. Its first run failed one case, because the check's line of pin counts had been reordered, and the line was put back in its old order.

Before: E1's tree against the limit
-----------------------------------

``make f0-slew-before`` reads E1's final layout with F0's constraints. Both modes give the same figures, since the case analysis of the scan controls changes no clock path's slew:

.. list-table::
   :header-rows: 1

   * - corner
     - pins over 60 ps, each mode
     - worst pin
   * - SS
     - 42
     - 78.0 ps, ``clkbuf_leaf_12_u_verdict__0778_/A``
   * - TT
     - 13
     - 67.1 ps, the same pin
   * - FF
     - 7
     - 63.3 ps, ``clkbuf_4_11__f_clk/A``

SS binds, as expected. The check read 11,962 clock pins: 2 port first cells, 11,280 register, 17 clock gate and 21 macro clock pins and 642 tree buffer inputs. The ports' first cells, driven by the SDC's ``BUFx2``, read 48.7 ps at SS at most (``clkbuf_0_reg_clk/A``), so no port needed a fix.

The tree step (``eco/f0/tree.tcl``) times E1 the same way in its own session and groups the pins over the limit at SS, in either mode, by driving net (finding F0-2). It finds 43 pins, one more than the check: ``clkbuf_2_2_0_clk/A`` reads 60.1 ps in its session and 60.0 ps in the check's, on a net that is fixed anyway. The nine nets, root first (``build/f0/tree/over_before.txt``):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - worst load at SS
     - loads, groups
   * - ``clknet_0_clk``
     - ``clkbuf_0_clk`` (BUFx6f)
     - 66.8 ps
     - 1, 1
   * - ``clknet_1_0__f_clk``
     - ``clkbuf_1_0__f_clk`` (BUFx12f)
     - 71.6 ps
     - 4, 4
   * - ``clknet_2_1__f_clk``
     - ``clkbuf_2_1__f_clk`` (BUFx6f)
     - 66.1 ps
     - 4, 3
   * - ``clknet_2_2_0_clk``
     - ``clkbuf_2_2_0_clk`` (BUFx12f)
     - 75.7 ps
     - 5, 4
   * - ``clknet_4_3__f_clk``
     - ``clkbuf_4_3__f_clk`` (BUFx12f)
     - 69.0 ps
     - 5, 4
   * - ``clknet_0_u_unmask__0448_``
     - ``clkbuf_0_u_unmask__0448_`` (BUFx8)
     - 62.8 ps
     - 4, 2
   * - ``clknet_0_u_verdict__0776_``
     - ``clkbuf_0_u_verdict__0776_`` (BUFx12f)
     - 72.8 ps
     - 8, 3
   * - ``clknet_0_u_verdict__0777_``
     - ``clkbuf_0_u_verdict__0777_`` (BUFx8)
     - 70.2 ps
     - 4, 2
   * - ``clknet_0_u_verdict__0778_``
     - ``clkbuf_0_u_verdict__0778_`` (BUFx12f)
     - 78.2 ps
     - 13, 3

Beside E1's four long nets, five more fail at SS: the ``BUFx6f`` feed of ``clkbuf_1_0__f_clk`` (``clknet_0_clk``, one load 115 um away), two more spans of the main tree and the gated roots of ``u_unmask`` and of the third verdict entry.

Tree step
---------

A driver weaker than ``BUFx12f`` would be resized where the sites to its right are free, which keeps its origin. None of the four weak drivers had them, so every net got new buffers instead (finding F0-6). Each net's loads are grouped by nearness (within 40 um of one another), and each group gets a new ``BUFx12f`` that drives every load of the group, so that every load of a split net gets the new level (finding F0-3). The buffer stands on the line from the driver to its group's centre, half way where the net has one group and 30% of the way where it has several. The verdict entries' and ``u_unmask``'s roots get the level below their existing gate, and no gate is cloned (finding F0-5).

The fraction was chosen from four trials, each through routing and the finish, and compared by each fix's own arrival change at SS (the change at the old loads less that at the driver's input):

.. list-table::
   :header-rows: 1

   * - trial
     - fraction
     - own arrival change of the fixes at SS
     - worst clock pin at SS
     - setup SS, hold FF
   * - ``f0trial1``
     - 0.5
     - +11 to +21 ps
     - 58.7 ps
     - -12.8, -4.6 ps
   * - ``f0trial2``
     - 0.15
     - 0 to +32 ps, two nets detoured
     - 99.8 ps
     - +1.8, -15.9 ps
   * - ``f0trial3``
     - 0.15, new nets without the tree's non-default rule
     - 0 to +21 ps
     - 66.4 ps
     - +2.6, +1.5 ps
   * - ``f0trial4``
     - 0.3
     - +3 to +22 ps
     - 56.6 ps
     - -2.3, +2.7 ps

At 0.15 the far groups kept most of their span behind the new buffer and missed the limit. 0.3 was taken, and ``f0trial4``'s round 1 is ``f0round1``. Without the non-default rule the detoured nets came out shorter, but the far groups still missed, so the rule that the tree builder set is kept.

The 26 new buffers went into fill sites, legalized with every other cell locked. A cell that lands over routed M1, or under M2 that would leave its pins no access, goes back and has its sites blocked for the next pass, as in E0 (9 cells in the first pass, 28 passes in all). 22 landed within 2 um of their targets, one 3.1 um and three 9.5 to 15.8 um away. No E1 cell moved, and E0's 673 unused spares stayed where they were. The revision field moved by three connections: bits 8 and 9 from their ``TIEHI`` to their ``TIELO`` and bit 10 from its ``TIELO`` to its ``TIEHI``. The table of changes, as the step writes it (``build/f0/tree/changes.txt``, places in ``places.txt``), is given below with the repair's sizes.

Held route and finish, round 1 (run ``f0round1``)
-------------------------------------------------

The 38 changed nets (the nine split nets, 26 new ones and the field's three tie nets) were routed with every other signal and clock net held as special wiring (``eco/f0/route_held.tcl``, 68,819 nets) and spliced back. The router left 0 markers. The finish (``eco/f0/finish.tcl``) placed fill, checked placement, supplies, both grids, DRC (0 markers) and antennas, extracted the layout and timed it with F0's constraints in both modes at SS, TT and FF. Every clock pin was under the limit (worst 56.6 ps at SS), but setup at SS was -2.3 ps, and the new levels had moved the tree's branches apart: the four arms of the main tree had moved by +16.9 to +37.0 ps at SS, and the project's clock-tree check failed on the port registers' skew (header 32.4 ps and meter input 31.2 ps at SS, against its 30 ps bar).

Repair step and round 2 (run ``f0round2``)
------------------------------------------

The repair step (``eco/f0/repair.tcl``) works on round 1's routed database in three parts, each counted:

* Balance. Each group of new buffers on one net, deepest first and the four arms of the main tree last, takes the tree builder's sizes (``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``) that bring the registers behind each buffer closest to the group's latest mean arrival change against E1 at SS, with the buffer's loads kept under 55 ps and its pins clear of other nets' M1 and M2. 15 of the 26 buffers were made smaller. The step's own estimate put the arms at +32.7 to +38.0 ps at SS, and after the second route they move by +33.6 to +36.3 ps (round 1: +16.9 to +37.0).
* SLVT swaps on the paths under the 5 ps setup aim at SS, as C0's rounds do: 21 cells in 10 passes (-9.2 ps after the balance, +5.0 ps after the swaps).
* Hold buffers at the 2 ps margin: none was needed.

The nets of the 15 resized buffers (23 nets) were routed again with every other net held, and round 2 finished as round 1. The changes:

.. list-table::
   :header-rows: 1

   * - net
     - driver (kept)
     - new buffers, final size and place (um)
   * - ``clknet_0_clk``
     - ``clkbuf_0_clk`` BUFx6f
     - ``f0_clkbuf_00`` BUFx12f (147.7, 44.0)
   * - ``clknet_1_0__f_clk``
     - ``clkbuf_1_0__f_clk`` BUFx12f
     - ``f0_clkbuf_01`` BUFx8 (137.5, 82.4), ``_02`` BUFx6f (158.9, 100.4), ``_03`` BUFx4 (155.3, 77.0), ``_04`` BUFx12f (182.8, 88.0)
   * - ``clknet_2_1__f_clk``
     - ``clkbuf_2_1__f_clk`` BUFx6f
     - ``_05`` BUFx8 (158.7, 113.9), ``_06`` BUFx8 (154.4, 128.3), ``_07`` BUFx12f (136.8, 115.6)
   * - ``clknet_2_2_0_clk``
     - ``clkbuf_2_2_0_clk`` BUFx12f
     - ``_08`` BUFx8 (215.8, 86.1), ``_09`` BUFx4 (234.1, 96.9), ``_10`` BUFx4 (251.5, 78.8), ``_11`` BUFx12f (247.4, 92.9)
   * - ``clknet_4_3__f_clk``
     - ``clkbuf_4_3__f_clk`` BUFx12f
     - ``_12`` BUFx6f (153.5, 148.5), ``_13`` BUFx12f (153.5, 127.2), ``_14`` BUFx6f (158.3, 133.7), ``_15`` BUFx12f (171.3, 146.1)
   * - ``clknet_0_u_unmask__0448_``
     - ``clkbuf_0_u_unmask__0448_`` BUFx8
     - ``_16`` BUFx6f (86.2, 105.3), ``_17`` BUFx12f (61.7, 119.6)
   * - ``clknet_0_u_verdict__0776_``
     - ``clkbuf_0_u_verdict__0776_`` BUFx12f
     - ``_18`` BUFx8 (119.9, 36.5), ``_19`` BUFx12f (113.0, 66.4), ``_20`` BUFx6f (139.9, 38.6)
   * - ``clknet_0_u_verdict__0777_``
     - ``clkbuf_0_u_verdict__0777_`` BUFx8
     - ``_21`` BUFx12f (130.6, 96.4), ``_22`` BUFx6f (167.1, 91.0)
   * - ``clknet_0_u_verdict__0778_``
     - ``clkbuf_0_u_verdict__0778_`` BUFx12f
     - ``_23`` BUFx12f (106.1, 65.3), ``_24`` BUFx8 (114.6, 34.8), ``_25`` BUFx12f (134.7, 37.8)

Each new buffer drives the loads of its group, listed in ``build/f0/tree/changes.txt``. The 21 swapped cells are listed in ``build/f0/repair/cells.txt``: 13 in the parser, 2 in the context store and 6 at the top level, none in the tree.

Clock pins after the change
---------------------------

``make check-clock-slew-f0`` on F0's final layout, each mode in a session of its own (the two modes again read alike):

.. list-table::
   :header-rows: 1

   * - corner
     - pins over 60 ps, each mode
     - worst pin
   * - SS
     - 0 (E1: 42)
     - 56.5 ps, ``clkbuf_2_0__f_u_verdict__0779_/A`` (E1: 78.0)
   * - TT
     - 0 (E1: 13)
     - 52.7 ps, ``clkbuf_4_12_0_clk/A`` (E1: 67.1)
   * - FF
     - 0 (E1: 7)
     - 52.3 ps, ``clkbuf_4_12_0_clk/A`` (E1: 63.3)

The worst load of each changed net at SS, read by the same check with every pin listed (a copy of F0's functional constraints with the limit at 1 ps, run by hand once on each layout):

.. list-table::
   :header-rows: 1

   * - net
     - E1
     - F0, the net itself
     - F0, worst of its new buffers' nets
   * - ``clknet_0_clk``
     - 66.8 ps
     - 32.9 ps
     - 25.6 ps (``f0_clknet_00``)
   * - ``clknet_1_0__f_clk``
     - 71.5 ps
     - 31.8 ps
     - 41.5 ps (``_01``)
   * - ``clknet_2_1__f_clk``
     - 66.2 ps
     - 32.8 ps
     - 32.8 ps (``_07``)
   * - ``clknet_2_2_0_clk``
     - 75.6 ps
     - 26.2 ps
     - 55.3 ps (``_11``)
   * - ``clknet_4_3__f_clk``
     - 69.0 ps
     - 26.3 ps
     - 31.6 ps (``_12``)
   * - ``clknet_0_u_unmask__0448_``
     - 63.0 ps
     - 29.9 ps
     - 37.0 ps (``_17``)
   * - ``clknet_0_u_verdict__0776_``
     - 72.7 ps
     - 23.0 ps
     - 44.5 ps (``_20``)
   * - ``clknet_0_u_verdict__0777_``
     - 70.2 ps
     - 38.9 ps
     - 41.4 ps (``_22``)
   * - ``clknet_0_u_verdict__0778_``
     - 78.0 ps
     - 22.4 ps
     - 46.1 ps (``_25``)

``f0_clknet_11``, the east group of ``clknet_2_2_0_clk`` (its two loads 35 and 68 um from its buffer), is the one new net over the 55 ps aim, by 0.3 ps.

The worst pin at SS is on an unchanged net, ``clknet_0_u_verdict__0779_``, which read 56.5 ps on E1 too. ``make check-clock-slew-f0-low`` copies F0's constraints with the limit set 1 ps below the worst pin (55.5 ps) and runs the check again, which fails in both modes as it must, on the two loads of ``clknet_0_u_verdict__0779_`` at SS.

Arrivals and skew
-----------------

Every register's clock arrival, midway between its early and late figure, was compared with E1's at SS, TT and FF (``build/f0/round2/arrivals.txt``, 11,301 pins with the macros'). ``reg_clk`` is unchanged. Every ``clk`` register moved later, by +28.7 to +52.5 ps at SS (mean +34.4), +23.7 to +41.7 at TT and +18.3 to +34.6 at FF, because each now passes one to three new levels, and the whole tree's latency grew by about a buffer stage and a half. The port budgets follow, since the constraints count them from the mean arrival.

.. list-table::
   :header-rows: 1

   * - figure, ``clk`` registers
     - E1
     - F0
   * - insertion at SS, earliest to latest (mean)
     - 315.5 to 338.7 ps (324.6)
     - 347.7 to 385.6 ps (359.2)
   * - spread at SS, TT, FF
     - 23.1, 16.2 and 16.6 ps
     - 37.8, 29.3 and 27.0 ps
   * - port register groups at SS, skew and mean against the reference
     - header 16.4 / +1.7, verdict 15.2 / -3.5, meter input 8.2 / -0.9, meter output 4.9 / -1.3 ps
     - header 14.3 / -0.3, verdict 24.2 / -2.1, meter input 10.3 / +1.4, meter output 3.2 / +0.9 ps

The registers' spread grew by 14.7 ps at SS, 13.1 ps at TT and 10.4 ps at FF, more than the few ps that the plan aimed at, because balancing by size only slows the earlier groups of each net, and a gated root's level moves its 32 to 424 registers against their neighbours (+10 to +24 ps of its own at SS, ``build/f0/round2/splits.txt``). The timing at 1.0 ns below shows the difference harmless: setup at SS and hold at FF pass with the aim and the margin, and the port groups stay within the clock-tree check's 30 ps bar (the verdict group grows from 15.2 to 24.2 ps). Mean arrival change at SS behind the buffers of each group, from ``build/f0/round2/branches.txt``: the four arms +33.6 to +36.3 ps, and the buffers of every other group within 6.3 ps of one another but ``clknet_2_2_0_clk``'s, whose ``f0_clkbuf_10`` (5 registers, +45.3 ps against +33.0 to +36.9) found no size nearer. The gated roots' registers move by +39 to +52 ps, against about +34 ps for the arms.

Timing
------

The round's timer with F0's constraints, E1 read the same way in the tree step (flow figures, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - E1
     - round 1
     - round 2 (F0)
   * - setup WNS, SS / TT / FF
     - +5.1 / +147.3 / +223.9
     - -2.3 / +141.3 / +217.9
     - +5.1 / +143.3 / +217.9
   * - setup TNS at SS
     - 0
     - -2.9
     - 0
   * - hold WNS, SS / TT / FF, both modes
     - +21.6 / +15.1 / +9.7
     - +17.3 / +9.2 / +2.7
     - +14.1 / +8.6 / +3.0

Hold at FF is 6.7 ps lower than E1's, from the wider spread. No end misses the 2 ps margin, so no hold buffer went in. The sign-off figures are below.

Proofs
------

``make f0-equivalence``: round 2's netlist against F0's synthesis, registers paired by name, ``scan_en`` at 0, the SLVT Liberty in the job::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0

``make f0-equivalence-field-03`` puts the six tie connections of bits 8 to 10 back as E1 had them (0x03) in a copy of that netlist. Under the same job, eqcheck finds the copy different at ``reg_read_data[8]`` and ``[10]`` and at the data of ``u_regs.read_hold[8]``, ``[9]`` and ``[10]``, but ends with no verdict (``INCONCLUSIVE (exit 2): unmatched-registers u_regs.read_hold[10]$_DFFE_PP_:data differs, with registers that no name pairs``), where E0's and E1's failing copies had ended NOT-EQUIVALENT. A copy with bit 10 alone moved back ended the same way, in a run by hand. So the target also runs the job with free registers in strict mode (``tools/eqcheck/placed_free.yaml.in``), under which the round's netlist is EQUIVALENT and the copy is not::

    Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: reg_read_data[10] (index 0)

The target passes only when the paired job does not pass, the free job proves the round's netlist, and the free job calls the copy not equivalent at an ``ID`` read bit.

Own checks on F0
----------------

Each leaves out E0's 673 unused spares, as on E1.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chains (``make check-chains-f0``, spread 2 as on E1)
     - PASS, 16 chains, 746 to 748 ``clk`` flops, 82 ``reg_clk`` flops
   * - clock tree (``make check-clock-tree-f0``)
     - PASS, 11,198 ``clk`` and 82 ``reg_clk`` registers, 17 clock gates; macros 58.5 to 80.3 ps ahead of the mean leaf at SS; port groups in the table above
   * - clock slew (``make check-clock-slew-f0``), both modes
     - PASS, 11,988 pins, 0 over 60 ps at SS, TT and FF; fails as it must with the limit at 55.5 ps
   * - utilization
     - PASS, 52.59% of the core
   * - Vt share
     - PASS, 1.00% SLVT (646 cells)
   * - floorplan against E1
     - PASS, 21 macros and every special wire of M1 to M9 as on E1
   * - scan shift (``make scan-shift-f0``, E1's stitch record)
     - PASS, every chain shifts its length with 0 mismatches
   * - reset script (``make reset-xcheck-f0``)
     - PASS, 18,063 samples, 0 errors; ``ID`` reads 0x51490403 and ``STATUS`` 0x00000001 after the core reset
   * - views and model check (``make views-f0 check-models-f0``)
     - PASS, 0 of 112 figures over at SS and at FF

The views are written from the released constraints, as for every revision, so their SDC files do not carry F0's clock-path limit.

Mask layers
-----------

``make f0-masks`` compared E1's and F0's GDS layer by layer with a flat XOR of each layer (``eco/e1/mask_layers.py``, table in ``runs/f0_masks.txt``, 14 minutes). 21 of the 44 layers differ::

    10/0 GCut   11/0 Active   16/0 LIG   17/0 LISD   18/0 V0   19/0 M1
    20/0 M2   21/0 V1   25/0 V2   30/0 M3   35/0 V3   40/0 M4   45/0 V4
    50/0 M5   55/0 V5   60/0 M6   65/0 V6   70/0 M7   88/0 SDT
    97/0 SLVT   98/0 LVT

The well, fin, gate, select and boundary layers, V7, M8, V8 and M9 are the same. F0 is a base-layer revision: the new buffers stand where fill stood, so the active, gate cut, local interconnect, contact and M1 layers change under them, and the 21 SLVT swaps move area from the LVT to the SLVT layer (3.62 um2 each way). The top straps and their vias are untouched, as ``frozen`` found for M8 and M9.

The picture ``doc/layout_f0_change.png`` (``make picture-f0``) shows the whole die with the 26 new buffers and the wires of the 38 changed nets.

F0 sign-off
-----------

``signoff run signoff/tilcara_f0.toml --record`` at commit aa608eb (run ``signoff9-f0``, 36 minutes): SIGNOFF PASS, 29 checks. ``frozen`` against E1's final DEF keeps logic (the three ``ID`` read bits excepted, whose logic the field changes by design), placement, pins, pin order, outline and the M8 and M9 wires, with 0 changes each. Its counts: 29 cells added (the 26 buffers and the three tie cells that the field now connects), 3 removed (the three left open), 21 resized (the SLVT swaps), 0 moved, 38 nets routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - E1 (``signoff8-e1``)
     - F0 (``signoff9-f0``)
   * - setup at SS / TT / FF
     - +9.6 / +149.0 / +224.4 ps
     - +10.0 / +143.9 / +218.8 ps
   * - hold at SS / TT / FF
     - +20.2 / +14.0 / +9.2 ps
     - +12.8 / +7.2 / +2.8 ps
   * - clock latency, skew, port register skew
     - 324.5, 21.9, 12.7 ps
     - 354.2, 35.3, 11.8 ps
   * - register clock pin slew at TT
     - 39.8 ps
     - 39.9 ps
   * - power at SS on the workload at 1.0 ns
     - 144.23 mW
     - 144.30 mW
   * - IR drop, VSS / VDD
     - 1.22% / 0.93%
     - 1.22% / 0.93%

Setup at SS is 0.4 ps better than E1's. Its worst path is still ``verdict_ready`` to a verdict entry's clock gate enable, whose gate stands above the new levels (finding F0-5), and the SLVT swaps cleared the paths that the later clock had pushed under the aim. Hold at FF is 6.4 ps lower than E1's, on a scan hop into ``u_verdict.decide_bucket[8]``, because the tree's spread grew (section Arrivals and skew). It meets the limit with 2.8 ps and the round's 2 ps margin. Power grows by 0.07 mW: the clock power by 0.065 mW (3.581 to 3.646 mW), from the new buffers and their wires, and leakage by 0.003 mW, from the SLVT swaps.

Sign-off's electrical check read F0's constraints at SS, TT and FF in both modes, each of whose effective SDCs holds the limit as ``set_max_transition -clock_path 0.060``, and found 0 pins over at each. Its report names the pin of highest slew at each corner (a data pin under Liberty's 320 ps), so it does not show the clock pins' own slack against the 60 ps. The project's clock-slew check gives those figures.

A trial sign-off of ``f0trial4``'s layout at commit 6706382 (run ``signoff9-f0-trial``) passed 26 checks and failed ``frozen``, whose first ``except`` named the tie cells, which the logic check does not count, and ``power`` and ``ir``, which did not take E1's workload setting (``test=workload +period_ns=1.0``) once every bench run applied 1.0 ns. Without the setting, sign-off takes the bench's own workload run. Both were faults of F0's configuration, mended in commit aa608eb.

From a clean checkout
---------------------

In a fresh clone at commit 52598f1 with an empty build folder, ``make full b0 c0-plan c0 d0-synth d0 e0 e1-synth e1 f0-synth f0`` built A0 to F0 in 13 minutes. The final DEFs came out byte for byte those of runs ``route21`` (A0 and B0, md5 ``e1218f8b``), ``c0round1`` (``f56a85b9``), ``d0round1`` (``6f8bb8c4``), ``e0round1`` (``4fb1e8c8``), ``e1round1`` (``d118c463``) and ``f0round2`` (``180a11b2``, the layout of ``signoff9-f0``). The own checks and sign-off runs were not repeated in that clone, and the whole ``make signoff`` of release 1.6 has not been run.

What went unchecked
-------------------

* The plan's sizing aim of 55 ps at SS was judged on the routed and extracted result of each trial, not on an estimate before routing, since a held route and finish take under four minutes. Round 2's worst pin is 56.5 ps at SS, on a net that F0 did not touch.
* The ``clk`` registers' spread grew by 10 to 15 ps, more than the few ps that the plan aimed at. Setup and hold pass at 1.0 ns, and the port groups stay within the clock-tree check's bar, but hold at FF has 2.8 ps left.
* The balance uses the tree builder's four buffer sizes and slows only the earlier group members. A larger size for the latest member, or a delay on a gated root's branch, was not tried.
* The failing proof copy ends without a verdict under the paired job, and gives NOT-EQUIVALENT only under the free-register job. Why the paired job, which decided E0's and E1's copies, leaves this one open was not traced.
* Sign-off's report does not show the clock pins' slack against the SDC limit (section F0 sign-off).
* The fallback that rebuilds the tree (finding F0-4) was not needed and was not run.
* A0 to E1 keep their trees, and their clock-slew checks still fail (the ``clock_slew`` row of ``signoff/pending``).
