E0 spare cells and revision field
=================================

E0 is D0 with 62 spare clusters and a revision field for ``ID`` bits 15:8 (specification, section E0 revision). It is made from D0's final database (run ``d0round1``) in E0's own build folder (``build/e0``, ``eco/e0.mk``, ``make e0``) by four steps, with the shared ECO steps of ``eco/eco.tcl`` and the settings and procedures of ``eco/e0/e0.tcl``. E0 has no RTL change, so its design file, synthesis and function checks are D0's.

Round 1 (run ``e0round1``)
--------------------------

Placement (``eco/e0/place.tcl``). The cluster plan is found from the database's rows, macros, halos and hard blockages, the 25 um bound and the meter band's limits (``e0_plan``): 30 clusters on the staggered grid, 11 at the ends of the macro channels, 15 along the band's edges and 6 beside cells left more than 30 um away, 62 in all. Each cluster got a ``TIELO`` and its eleven spares, every input on the ``TIELO``'s net, and the field got its eight AO22 gates and eight ``TIEHI``/``TIELO`` pairs, each AO22 put in front of its ``read_hold`` flop's D pin and placed at the mean place of its neighbours. The new cells were then legalized with every cell of D0 locked and the band blocked. A new cell that landed where D0's routed M2 left one of its pins without a free stretch three spacings tall, or a scan flop or XOR2 under any M2 (their own M2 shapes would touch it), was sent back to its point and its site blocked. That took 106 passes, and the largest move from a cluster's point was 31 um (``spare_47_xor``, where every nearer site was under M2).

The first try had no such rule, and its held route stopped on 33 pins with no access point (DRT-0073). With the pin rule alone it left 27 router markers, nearly all shorts and spacing markers between held M2 wires and the scan flops' own M2 shapes and pins. The rule on whole outlines for the scan flop and the XOR2 left two end-of-line keep-out markers at one spacing from a flop, and none at three.

Held route (``eco/e0/route_held.tcl``). In a session that reads the placed DEF, every other signal and clock net (68,734 nets, 1,575,206 wire shapes and vias) was turned into special wiring of the same shapes, so that the router could not move it. The 88 new and changed nets were routed globally and in detail in 14 s with 0 router markers. ``eco/e0/splice_def.py`` then put those 88 nets' routing into the placed DEF, which keeps every other net's own wires. No net was routed again other than the 88: the 62 cluster tie nets, the 8 field tie nets and the 8 AO22 outputs (all new), the 8 read-data nets that now end at an AO22 instead of a flop, and D0's ``eco_net_id_read`` and ``eco_net_id_read_n``. None of them has a pin in the meter band.

Finish (``eco/e0/finish.tcl``). The spliced DEF was read, filled, and checked: placement, supply pins, both grids, the router's DRC (0 markers) and antennas (the kit has no antenna rules). The 682 cells that are unused spares by their connections were set ``dont_touch``, and the tie cells are no spares. The layout was extracted and timed in both modes at SS, TT and FF at 1.0 ns.

Timing. D0 was read from its final DEF and timed the same way (``eco/e0/d0_timing.tcl``), so that E0 is compared with D0 on one footing. Both steps set the layer resistances of the platform's ``setRC.tcl`` only after the libraries are read, because the values are taken in the libraries' units. The first version of the finish step set them before, so every via was extracted at a thousandth of its resistance. That read D0's own DEF 2 ps better at SS (+7.1 ps) and its clock tree about 7 ps earlier than D0's round did, and a clock net's resistance in the SPEF was 3,111 ohm where D0's SPEF gives 4,366. With the order fixed, the DEF reads exactly D0's round figures:

.. list-table:: Flow timing at 1.0 ns (ps; TNS 0 everywhere)
   :header-rows: 1

   * - figure
     - D0 (round's own database, and its DEF read again)
     - E0
   * - setup WNS, functional, SS / TT / FF
     - +5.1 / +150.5 / +226.2
     - +5.1 / +150.5 / +226.2
   * - hold WNS, functional, SS / TT / FF
     - +21.6 / +15.1 / +9.7
     - +21.6 / +15.1 / +9.7
   * - setup WNS, shift, SS
     - +4513.3
     - +4513.3
   * - hold WNS, shift, SS / TT / FF
     - +21.6 / +15.1 / +9.7
     - +21.6 / +15.1 / +9.7

No end failed in any mode or corner, so the round has no repair step and added no repair cell. The field's paths (every input of ``read_hold[8]`` to ``[15]``) have +433.2 ps of setup at SS and +20.2 ps of hold at FF.

Clock arrivals. The rise arrival at every one of the 11,300 register clock pins was compared with D0's at SS and FF. The largest change is +0.21 ps at SS (``u_meter.east_stage[228]``) and +0.10 ps at FF (``u_meter.east_stage[359]``), which is the coupling of the new wires. The tree's own wires did not move, because they were held.

.. list-table:: E0 against D0
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 768: 124 INVx1, 124 NAND2x1, 124 NOR2x1, 62 AOI22x1, 62 OAI22x1, 62 XOR2x1, 62 BUFx4, 62 SDFHx1, 62 TIELOx1 (clusters); 8 AO22x1, 8 TIEHIx1, 8 TIELOx1 (field)
   * - cells of D0 removed, resized, moved
     - 0, 0, 0
   * - fill cells
     - 807,393 to 804,372 (3,021 fewer)
   * - nets routed again
     - 88 (78 new, 10 with changed pins), 0 in the meter band; every other net's wires unchanged
   * - router markers, antenna violations
     - 0, 0
   * - unused spares
     - 682, all ``dont_touch``; 0.77 uW of leakage at TT with every input held (``round1/reports/spare_power.txt``)
   * - largest clock arrival change
     - +0.21 ps at SS, +0.10 ps at FF

Distances. From every standard cell of D0 to the centre of its nearest cluster, as placed: at most 29.7 um in the south rows, 29.9 um in the meter band and 29.6 um in the north rows, with 62,242 of 63,927 cells (97.4%) within 25 um (``build/e0/place/summary.txt``). The spare map ``runs/e0_spares.txt`` is written from the final DEF by ``eco/e0/spare_map.py`` (``make e0-spares``), and the picture shows the clusters in red over the placed cells:

.. image:: ../doc/layout_e0_spares.png
   :alt: E0's spare clusters over the layout

Proof. ``make e0-equivalence`` proves the round's netlist equal to D0's synthesis, registers paired by name, with ``scan_en`` held at 0 and the scan outputs taken off both sides: EQUIVALENT in 6 s. The 62 spare flops drive nothing and have no partner. ``make e0-equivalence-moved-bit`` runs the same proof on a copy of the netlist in which bit 8's ``A2`` is moved from its ``TIELO`` to its ``TIEHI`` (``ID`` bits 15:8 reading 0x03): NOT-EQUIVALENT, with ``read_hold[8]``'s data named as the suspect, so the proof sees the field.

Own checks on E0
----------------

The project's own checks find unused spares from their connections alone: a standard cell whose every input is on a net driven by a tie cell and whose outputs drive nothing (``flow/check_floorplan.py``, ``signoff/scripts/spare_cells.tcl``, ``signoff/scripts/scan_chains.tcl``). Each prints how many it left out. On E0 every one of them passes but the clock-slew check, which fails on D0's tree exactly as on D0:

.. list-table::
   :header-rows: 1

   * - check (make target)
     - E0
   * - chains in the DEF (``check-chains-e0``)
     - PASS: 16 chains, 746 to 747 ``clk`` flops each, 82 ``reg_clk`` flops in chain 15; 682 unused spares left out
   * - clock tree (``check-clock-tree-e0``)
     - PASS: 11,197 flops on ``clk`` and 82 on ``reg_clk``, 17 clock gates, 0 clock pins on neither, insertion at SS 315.5 to 338.7 ps as D0's; 682 spares left out
   * - clock slew at TT (``check-clock-slew-e0``)
     - FAIL, as on A0 to D0: 11,961 pins read; register clock pins 40.4 ps, clock gates 36.1 ps, macros 29.4 ps, but 13 tree buffer inputs over the tree builder's 60 ps, worst 67.1 ps (``clkbuf_leaf_12_u_verdict__0778_/A``); a listed miss
   * - utilization (``check-utilization-e0``)
     - PASS: 64,359 cells, 52.58% of the core; 682 spares (84.97 um2, 0.16% of the core) left out
   * - Vt share (``check-vt-share-e0``)
     - PASS: 625 SLVT cells, 0.97%
   * - floorplan against D0 (``check-floorplan-e0``)
     - PASS: 21 macros, every special wire on M1 to M9 as in D0
   * - reset and scan scripts (``reset-xcheck-e0``, ``scan-shift-e0``)
     - PASS: 18,063 samples with 0 errors; 16 chains shifted with 0 mismatches, 62 spare flops left out
   * - views' model check (``check-models-e0``)
     - PASS: 0 of 112 figures over the tolerance at SS and at FF

A connected spare is taken in. ``tests/signoff/spare_checks.py`` writes copies of E0's final DEF and netlist with ``signoff/scripts/connect_spare.py``, in which ``spare_00_flop`` takes its ``CLK`` from a ``clk`` leaf (``clknet_leaf_3_u_verdict__0779_``, a gated leaf), its ``SE`` from its neighbour and sits in a chain in front of ``u_verdict.g_entry[3].value[35]``, and runs each check on them. On E0's final layout with its parasitics as fixed at commit 0b0f057, it gave 16 passed, 0 failed in 15 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - on the copy with ``spare_00_flop`` taken into use
     - on a broken copy (must fail)
   * - chains
     - 682 to 681 spares left out; the flop is traced in front of its neighbour, and the chain is one longer
     - the flop on its leaf but in no chain: "1 scan flops are in no chain, such as spare_00_flop"
   * - clock tree
     - 11,197 to 11,198 flops on ``clk``, in the insertion spread too
     - the neighbour's ``CLK`` taken off its leaf: "1 clock pins are on neither clk nor reg_clk", FAIL
   * - clock slew
     - 11,279 to 11,280 register clock pins read
     - the bar 1 ps under the worst (66.1 ps): FAIL; 1 ps over (68.1 ps): PASS
   * - utilization, Vt share (DEF and netlist)
     - 64,359 to 64,360 cells
     - a square die fails utilization; every LVT cell made SLVT fails the Vt share

The run is ``python3 tests/signoff/spare_checks.py build/e0/final/tilcara.def --work build/spare_checks``. The scan script, run by hand on the connected netlist with E0's stitch record, counts the flop too and fails, as it must until the record is written again (``scan_chains: build/e0/connected/tilcara.v has 11280 scan flops, and the chains hold 11279``, with 61 spares left out).

What failed or went unchecked
-----------------------------

* The clock-slew check fails on E0, A0, C0 and D0 alike (``make check-clock-slew-d0`` and its twins), on 13 inputs of tree buffers that the builder's 60 ps target does not hold once the tree is extracted: 67.1 ps at TT and 78.0 ps at SS at ``clkbuf_leaf_12_u_verdict__0778_/A``, the buffer after the verdict clock gate. The register clock pins, where a spare flop would join, stay at 40.4 ps. The 60 ps is a build target, not a limit of the specification, and sign-off's slack and slew checks pass. E0 keeps D0's tree, as its ``frozen`` table requires, so the miss stays open.
* A pin added to an already extracted net gets no wire in the checks' timer, so a connected spare's clock pin shows its leaf buffer's arrival and slew until the copy is extracted again.
* Finding E0-3 (only unused spares carry ``dont_touch``) is exercised only when E1 takes a spare into use.
* 62 clusters are more than the 35 to 50 that the plan expected, and the worst distances (29.6 to 29.9 um) are above the 25 um aim, at the die's edges and beside the macros.

Sign-off (run ``signoff7-e0``)
------------------------------

``signoff run signoff/tilcara_e0.toml --record`` at commit b711755 (later commits during the run changed none of its inputs) gave SIGNOFF PASS. Its figures against D0's (run ``signoff6-d0``):

.. list-table::
   :header-rows: 1

   * - figure
     - D0
     - E0
   * - setup at 1.0 ns, SS / TT / FF
     - +10.5 / +151.8 / +226.5 ps
     - +10.5 / +151.7 / +226.9 ps
   * - hold, SS / TT / FF
     - +20.2 / +14.0 / +9.2 ps
     - +20.2 / +14.0 / +9.2 ps
   * - power (workload at 1.0 ns), leakage
     - 144.23 mW, 3.549 mW
     - 144.23 mW, 3.556 mW
   * - static IR drop (VSS)
     - 1.22%
     - 1.22% (VDD 0.93%)

The figures are D0's within noise: setup at SS and hold at FF are equal to 0.1 ps, the IR drop is equal, and the power rises by 0.008 mW, of which 0.007 mW is leakage (the spares and the field's gates at SS, the power corner). ``frozen`` held placement, clock tree, pins, pin order, outline and the M8 and M9 wires to D0's final DEF. It counted 0 changes in every kept item, the 62 excepted spare flops aside, with 760 cells added, 0 removed, 0 resized, 0 moved and 88 nets routed again, exactly the round's 88. The first run, without the exception, failed ``frozen`` on those 62 flops alone (``fail clock_tree: 62 changes: spare_00_flop (added) ...``), because the check counts an added flop as a change of the tree whether or not a clock reaches it. The spare flops are therefore named under ``except`` in ``signoff/tilcara_e0.toml``, with the reason that their clock pins are tied low. Sign-off counts 760 cells added where the layout holds 768 new instances. The difference, 8, equals the number of the field's tie cells that have no connection, but the cause was not traced further.
