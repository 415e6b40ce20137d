D0 functional ECO
=================

D0 adds ``STATUS`` bits 4 and 5 and ``ID`` revision 0x02 to C0 (specification, section D0 revision). The RTL change is ``eco/d0/rtl.patch``. D0's synthesis of the patched copy, with A0's script, is only the reference for the proof: the layout is C0's final database (run ``c0round1``) with a hand-written patch, made by ``eco/d0/round1.tcl`` in D0's own build folder (``build/d0``, ``eco/d0.mk``, ``make d0``), with the shared ECO steps of ``eco/eco.tcl`` (legalizing with C0's cells locked, counting changes, removing the wires of changed nets, routing and the finish checks, the written files). The patch's tables and procedures are in ``eco/d0/d0.tcl``.

Round 1 (run ``d0round1``)
--------------------------

The patch was written from the difference between C0's logic and D0's RTL. C0's netlist already holds the write enable (``perform && access_write``, with both core-side resets folded in by synthesis) and the address decodes that the register port's other writes use, so the patch reads those nets, named in ``d0_c0_nets`` and each checked against the master of its driver before anything is connected. The next-state logic of the two flops is new. The four read-data bits that change (4 and 5 for ``STATUS``, 8 and 9 for ``ID``) keep C0's logic, and one gate in front of each flop's D pin adds the new term: bit 4 and 5 OR in ``perform && STATUS && bit``, bit 8 is cleared and bit 9 set when ``perform && ID``.

.. list-table:: The patch (``build/d0/round1/patch.txt``; places are the lower left corners)
   :header-rows: 1

   * - cell (``u_regs.``)
     - master
     - function
     - placed at (um)
   * - ``eco_perform``
     - AND2x2
     - ``access_pending`` and neither core-side reset
     - 188.08, 6.48
   * - ``eco_status_write_n``
     - NAND2x1
     - not a ``STATUS`` write
     - 186.14, 15.93
   * - ``eco_advance_clear``, ``eco_install_clear``
     - NOR2x1
     - ``STATUS`` write with data bit 4 (5) set
     - 187.27, 7.29; 187.54, 6.48
   * - ``eco_advance_keep``, ``eco_install_keep``
     - NOR2x1
     - the bit is set and not cleared
     - 187.38, 7.56; 187.70, 7.29
   * - ``eco_advance_idle``
     - AND3x1
     - no advance in progress and no memory clear (``advance_step`` 0, ``init_busy`` low)
     - 185.38, 11.88
   * - ``eco_advance_refused``
     - NOR2x1
     - the rate stage refuses ``advance_start``
     - 186.57, 12.69
   * - ``eco_install_busy``
     - INVx1
     - ``install_busy`` from its flop's QN
     - 184.09, 32.13
   * - ``eco_install_refused``
     - AND5x1
     - ``KEY_INSTALL`` write while an install is busy
     - 185.33, 15.93
   * - ``eco_advance_next``, ``eco_install_next``
     - OA21x2
     - next state: (refused or kept) and no core reset
     - 187.16, 9.72; 187.11, 11.34
   * - ``eco_status_read_n``
     - NAND3x1
     - not a ``STATUS`` read being performed
     - 186.08, 14.58
   * - ``eco_advance_read``, ``eco_install_read``
     - NOR2x1
     - ``STATUS`` read with the bit set
     - 186.46, 10.80; 187.27, 10.80
   * - ``eco_id_read``, ``eco_id_read_n``
     - AND4x1, INVx1
     - ``ID`` read being performed, and its inverse
     - 185.22, 14.85; 185.87, 15.12
   * - ``eco_read_bit4``, ``eco_read_bit5``, ``eco_read_bit9``
     - OR2x2
     - C0's next state of ``read_hold`` bit 4, 5 (9) with the new term
     - 184.30, 14.85; 184.03, 16.74; 185.17, 13.77
   * - ``eco_read_bit8``
     - AND2x2
     - C0's next state of ``read_hold`` bit 8 without ``ID``'s 1
     - 183.76, 18.09
   * - ``advance_ignored$_DFFE_PP_``, ``install_ignored$_DFFE_PP_``
     - SDFHx1
     - the two ``STATUS`` flops, named as D0's synthesis names them
     - 188.46, 9.18; 188.41, 10.53

Every cell is LVT, like the register block around it. ``eco_install_busy`` sits next to the token check, 20 um north of the rest, by the flop whose output it inverts.

Placement. Each new cell was put at the mean place of the cells on its nets (nets of more than 20 pins, such as the clock leaf, the scan enable and the reset leaf, left out), and then legalized with every placed cell of C0 locked, after the fill was removed. The fill was placed again after routing. So the new cells took only sites that fill had held: 90 fill cells fewer (807,483 to 807,393), and no cell of C0 moved.

Clock and scan. The flops are on ``clknet_leaf_117_clk``, the ungated ``clk`` leaf of ``u_regs.reset_seen``, which had 19 sinks, and on that flop's scan enable net. Each went into a different chain of 746 flops, after the member nearest to it: ``advance_ignored`` into chain 10 between ``u_regs.access_data[1]`` and ``u_regs.access_address[5]`` (1.6 um away), ``install_ignored`` into chain 9 between two verdict queue flops (10.1 um away). Chains 0 to 14 now hold 746 or 747 flops, and the stitch record (``build/d0/logs/scan_stitch.log``) is written from the chains as the round traced them in the database, in the form that the stitch stage writes.

.. image:: ../doc/layout_d0_patch.png
   :alt: the register block's cells in grey with the patch's 23 cells in red

The window x = 172 to 200 um, y = 2 to 36 um of D0's final DEF, with the south edge at the bottom: the register block's and its neighbours' cells in grey (fill and taps left out) and the patch's 23 cells in red, the two flops the widest. The lone cell at the top is ``eco_install_busy`` by the token check. Drawn by ``flow/picture_cells.py`` (``make picture-d0``).

Routing. Every net on a new cell lost its wires, the clock leaf too, and the router routed them again: 25 nets (the new cells' own 23 nets were routed for the first time). None of them lies in the meter band. The router left 0 markers and no antenna violation. Four nets that the patch does not touch were routed again as well: ``net2268``, ``net2277``, ``net3058`` and ``u_regs._0712_``, whose M2 wires ran over the fill sites that the new flops took. With their C0 wires put back into D0's DEF, the router's check finds 4 shorts between those wires and the flops, so moving them was needed.

Repair. After the patch was routed and extracted, no end missed the 5 ps setup aim or the 2 ps hold margin, so the round's repair step did nothing and added no cell. The paths that end at the new flops, at the four read-data flops and at the two chain stages after the new flops have 856.5 ps of setup slack at SS and at least 13.9 ps of hold slack at FF.

.. list-table:: Before and after round 1, the flow's timing at 1.0 ns (the round's ``summary.txt``)
   :header-rows: 1

   * - figure
     - before (C0)
     - after (D0)
   * - setup WNS / TNS, SS, functional
     - +5.1 / 0 ps
     - +5.1 / 0 ps
   * - setup WNS, TT / FF, functional
     - +150.5 / +226.2 ps
     - +150.5 / +226.2 ps
   * - hold WNS, SS / TT / FF, functional
     - +21.6 / +15.1 / +9.7 ps
     - +21.6 / +15.1 / +9.7 ps
   * - hold WNS, SS / TT / FF, scan shift
     - +21.6 / +15.1 / +9.7 ps
     - +21.6 / +15.1 / +9.7 ps
   * - paths through the patch: setup at SS, hold at FF
     -
     - +856.5 ps, +13.9 ps
   * - cells added, removed, resized, swapped, moved
     -
     - 23, 0, 0, 0, 0 (0.04% of C0's 64,250)
   * - fill cells removed
     -
     - 90
   * - nets routed again (in the meter band)
     -
     - 25 with changed pins (0), and 4 neighbours
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

Proof. ``make d0-equivalence`` proves the round's netlist equal to D0's synthesis, registers paired by name, with ``scan_en`` held at 0 and the scan outputs taken off both sides (the flow's equivalence script writes both netlists): EQUIVALENT in 7 s, 21 macros compared at their pins. The same proof with one input of ``eco_read_bit9`` moved from ``id_read`` to ``id_read_n`` in the netlist failed (NOT-EQUIVALENT, with ``read_hold[9]``'s data named as the suspect), so the proof sees a wrong patch.

Own checks on D0's layout: macros and every M7 to M9 special wire as in C0 (``make check-floorplan-d0``), 625 SLVT cells, 0.97% (``check-vt-share-d0``), utilization and outline (``check-utilization-d0``), the chains in the DEF (``check-chains-d0``: 16 chains, 746 to 747 ``clk`` flops each, 82 ``reg_clk`` flops), the clock tree and port-register skew (``check-clock-tree-d0``), the views' model check at SS and FF (0 of 112 figures over), and the reset and scan scripts on D0's netlist with its package and stitch record (``make reset-xcheck-d0 scan-shift-d0``: 18,063 samples with 0 errors; 16 chains shifted with 0 mismatches). The chain check failed, as it should, on a copy of D0's DEF with one ``SI`` connection removed (chain 10 ends early, 29 flops in no chain), and the scan script failed on D0's netlist read with A0's stitch record (11,279 scan flops against 11,277 in the chains).

Unchecked: the patch's gates were sized by hand and not by the repair, which found nothing to mend. The neighbours' new M2 wires were checked by the router, the DRC deck and extraction, not compared with their old length.

Sign-off
--------

``signoff run signoff/tilcara_d0.toml --record`` on the layout of round 1 (run ``signoff6-d0``) gave SIGNOFF PASS with 29 checks, and wrote D0's figures to ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS tilcara_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held placement, pins, pin order, outline and the M8 and M9 wires to C0's final DEF with 0 changes each, and counted 23 cells added, 0 removed, 0 resized, 0 moved and 52 nets routed again (the 23 new nets, the 25 with new pins and the 4 neighbours). ``equiv`` proved the final netlist against D0's synthesis, and ``rtl`` against the patched RTL.

.. list-table:: D0 at sign-off against C0's (``signoff5-c0``)
   :header-rows: 1

   * - figure
     - C0
     - D0
   * - setup at 1.0 ns, SS / TT / FF
     - +10.5 / +152.1 / +225.8 ps
     - +10.5 / +151.8 / +226.5 ps
   * - hold, SS / TT / FF, both modes
     - +20.2 / +14.0 / +9.2 ps
     - +20.2 / +14.0 / +9.2 ps
   * - power on the workload at 1 GHz
     - 144.2 mW
     - 144.2 mW
   * - static IR drop, VSS / VDD
     - 1.22% / 0.93%
     - 1.22% / 0.93%
   * - cell area, wire length
     - 9,841 um2, 850,851 um
     - 9,844 um2, 851,030 um
   * - coverage, lines / branches
     - 98.9% / 97.3%
     - 98.9% / 97.4%
   * - mutants, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC, LVS
     - 0 judged markers, 7 of 7
     - 0 judged markers, 7 of 7

The worst paths are C0's: setup at SS from an HKDF engine's step counter into its message schedule, hold at FF into a parser scan input. The patch's own paths have hundreds of ps of setup slack and at least 13.9 ps of hold slack at FF in the flow's timing, so they lie nowhere near either.
