E1 metal-only change
====================

E1 is E0 with ``STATUS`` bit 6 for held verdicts and revision 0x03 in ``ID`` (specification, section E1 revision). It is made from E0's final database (run ``e0round1``) in E1's own build folder (``build/e1``, ``eco/e1.mk``, ``make e1``) by three steps, with the settings and procedures of ``eco/e1/e1.tcl`` and E0's. No cell is added, removed, moved or resized, fill included. E1's synthesis of the patched RTL (``make e1-synth``) is the reference of the proof. The function checks of the patched copy are in ``runs/e1_function.rst``.

Round 1 (run ``e1round1``)
--------------------------

Connections (``eco/e1/connect.tcl``). The script finds each cut point from a port, a register or a gate of D0's patch, and the spares by their connections (every input on a cluster's tie net, every output open), 682 of them on E0. The register side's cluster is the one nearest the centre of the register-side cut cells that still has the gates it needs (``spare_57``, 17.0 um), the port side's cluster is the one that lies on the shortest way from the ``verdict_ready`` buffer to it (``spare_01``, 51.6 um in all), and the flop is the unused spare flop nearest that centre (``spare_57_flop``, 13.0 um, which E0's legalization had put inside the register block). Each used spare had its ``dont_touch`` cleared and every input taken off its tie net before anything was connected (finding E0-3). The table, as the script writes it (``build/e1/connect/spares.txt``)::

    spare_01_inverter_0  INVx1   valid_n      A=net2066 Y=u_regs.verdict_held_net_valid_n
    spare_01_nor_0       NOR2x1  set          A=u_regs.verdict_held_net_valid_n B=net6169 Y=u_regs.verdict_held_net_set
    spare_57_nor_0       NOR2x1  clear        A=u_regs.eco_net_status_write_n B=u_regs._0135_ Y=u_regs.verdict_held_net_clear
    spare_57_nor_1       NOR2x1  keep         A=u_regs.verdict_held_net_held_n B=u_regs.verdict_held_net_clear
                                              Y=u_regs.verdict_held_net_keep
    spare_57_aoi         AOI22x1 next_n       A1=net3365 A2=u_regs.verdict_held_net_set B1=net3365
                                              B2=u_regs.verdict_held_net_keep Y=u_regs.verdict_held_net_next_n
    spare_57_inverter_0  INVx1   next         A=u_regs.verdict_held_net_next_n Y=u_regs.verdict_held_net_next
    spare_57_inverter_1  INVx1   read_6_n     A=u_regs._0982_ Y=u_regs.verdict_held_net_read_6_n
    spare_57_oai         OAI22x1 read_6_new   A1=u_regs.eco_net_status_read_n A2=u_regs.verdict_held_net_held_n
                                              B1=u_regs.verdict_held_net_read_6_n B2=u_regs.verdict_held_net_read_6_n
                                              Y=u_regs.verdict_held_net_read_6_new
    spare_57_flop        SDFHx1  verdict_held CLK=clknet_leaf_118_clk QN=u_regs.verdict_held_net_held_n
                                              D=u_regs.verdict_held_net_next SE=net3057 SI=u_regs._0082_
    u_regs.revision_8_high TIEHIx1 revision_8 H=u_regs.revision_net_8_tie
    u_regs.revision_8_low  TIELOx1 revision_8 L=open

The cut nets are ``net2066`` (into ``verdict_valid``'s port buffer), ``net6169`` (out of ``verdict_ready``'s port buffer), D0's ``eco_net_status_write_n`` and ``eco_net_status_read_n``, ``access_data[6]``'s ``QN`` (``u_regs._0135_``), the core reset leaf of D0's ``eco_advance_next`` (``net3365``, 49 pins) and E0's D net of ``read_hold[6]`` (``u_regs._0982_``), which now feeds ``read_6_n`` while ``read_hold[6]`` takes ``read_6_new``. The flop takes the clock and scan enable of ``u_regs.count_retry[17]``, the nearest member of a ``clk`` chain on an ungated leaf (``clknet_leaf_118_clk``, 19 sinks before, beside leaf 117 of bits 4 and 5), and goes between it and ``count_retry[22]`` in chain 11 (3.2 um from the flop to both). Chain 11 grows from 747 to 748 flops. Bit 8 of the revision field moved by one connection: the field's net ``u_regs.revision_net_8_tie`` lost its ``TIELO`` and took its ``TIEHI``, which E0 left open. All 877,172 instances kept master, place and orientation, and every instance kept its name. The spare map is written again with the nine used spares marked (``runs/e1_spares.txt``, ``make e1-spares``: 62 clusters, 673 unused, 9 used).

Held route (``eco/e1/route_held.tcl``). As for E0, every other signal and clock net (68,809 nets, 1,579,712 shapes and vias) was held as special wiring while the 22 nets whose pins changed were routed, and ``eco/e0/splice_def.py`` put those nets' routing back into the connected DEF. The router left 0 markers. The nets are the 12 new ones (the eight gate outputs, ``held_n``, ``valid_n`` and ``set`` among them), the cut nets above, the clock leaf and the scan enable net that gained the flop, the chain net that now ends at the flop, the two clusters' tie nets and the field's net.

Finish (``eco/e1/finish.tcl``). The spliced DEF was read and checked without new fill: placement, supply pins, both grids, the router's DRC (0 markers) and antennas. The 673 spares still unused were set ``dont_touch``, and the fill count is E0's (804,372). The layout was extracted and timed in both modes at SS, TT and FF at 1.0 ns. E0's final DEF was read and timed the same way (``eco/e1/e0_timing.tcl``).

.. list-table:: Flow timing at 1.0 ns (ps; TNS 0 everywhere)
   :header-rows: 1

   * - figure
     - E0
     - E1
   * - setup WNS, functional, SS / TT / FF
     - +5.1 / +150.5 / +226.2
     - +5.1 / +147.3 / +223.9
   * - hold WNS, functional, SS / TT / FF
     - +21.6 / +15.1 / +9.7
     - +21.6 / +15.1 / +9.7
   * - setup WNS, shift, SS
     - +4513.3
     - +4508.2
   * - hold WNS, shift, SS / TT / FF
     - +21.6 / +15.1 / +9.7
     - +21.6 / +15.1 / +9.7
   * - from ``verdict_ready``, setup SS / TT / FF
     - +13.3 / +150.5 / +226.2
     - +8.2 / +147.3 / +223.9
   * - from ``verdict_ready``, hold SS / TT / FF
     - +75.3 / +45.3 / +30.1
     - +66.5 / +43.7 / +27.6
   * - into ``verdict_valid``, setup SS / TT / FF
     - +170.1 / +255.6 / +303.5
     - +160.3 / +248.6 / +298.8

The only path group that moved is the one through the cut port nets. The worst path at TT and FF starts at ``verdict_ready`` and ends at a verdict entry's clock gate enable (``u_verdict.g_entry[1].u_entry_gate``). Its buffer's net now also runs about 20 um to ``spare_01_nor_0`` and was routed again, which costs 3.2 ps at TT and 5.1 ps at SS. At SS that path stays 3.1 ps above the worst path of the block (+8.2 against +5.1 ps, an HKDF engine path that E1 does not touch), so the block's WNS is unchanged, and no end misses the 5 ps setup aim or the 2 ps hold margin. The round has no repair step and used no spare as delay.

.. list-table:: The change's own paths (ps)
   :header-rows: 1

   * - ends
     - setup, functional, SS
     - hold, functional, FF
     - hold, shift, FF
   * - every input of ``spare_57_flop`` (``D``, ``SE``, ``SI``)
     - +228.9
     - +23.0
     - +23.0
   * - ``read_hold[6]``'s ``D``
     - +386.8
     - +42.5
     - +42.5
   * - scan hop ``count_retry[17]`` to the flop's ``SI``
     - 
     - 
     - +23.0
   * - scan hop from the flop's ``QN`` to ``count_retry[22]``'s ``SI``
     - 
     - 
     - +29.3

Both new scan hops meet hold in shift mode at FF with more than ten times the 2 ps margin, so no spare buffer went in as delay (finding E1-2).

Clock arrivals. The rise arrival at each of E0's 11,300 clocked register pins was compared with E0's at SS and FF (``build/e1/round1/arrivals.txt``). The 18 sinks of leaf 118, whose net was routed again to reach the flop, moved by +0.68 to +0.86 ps at SS and +0.37 to +0.57 ps at FF. No other sink moved by more than 0.32 ps at SS, and 11,162 of them by 0.05 ps or less. The new sink, ``spare_57_flop/CLK``, has its clock at 323.7 ps at SS and 189.7 ps at FF, against a mean of 324.6 and 182.2 ps over the ``clk`` registers (clock-tree check).

Proofs. ``make e1-equivalence``: the round's netlist, with ``spare_57_flop`` renamed ``u_regs.verdict_held$_DFFE_PP_`` in the proof's copy alone (finding E1-3), against E1's synthesis, registers paired by name, ``scan_en`` at 0::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register,
    assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 21

``make e1-equivalence-set-off`` (finding E1-5): the same proof on a copy in which ``spare_57_aoi``'s ``A2`` (the set term) is on ``spare_57_tie_net``. The target passes only when the proof fails and names the bit's register::

    Found difference for PO: u_regs.verdict_held$_DFFE_PP_:data (index 0)
    diagnosis: suspect: u_regs.verdict_held$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) net at its data, ...
    Verdict: NOT-EQUIVALENT (exit 1)

Netlist runs. The new logic is wired by hand, so ``make e1-netlist-bench`` runs the testbench's ``backpressure``, ``core_reset`` and ``reg_reset`` runs on E1's routed netlist at 1.0 ns in the four-state simulator, from x and without delays. All three print ``BENCH PASS``, about 20 s each. In ``backpressure`` the hold sweep found reads seeing holds up to 7 cycles after ``reg_req`` and clears keeping them from 8 on, and 73 ``STATUS`` reads were checked on bit 6. ``core_reset`` and ``reg_reset`` checked 128 and 357 reads, among them the first access after each reset. The same ``backpressure`` run on a copy of the netlist with the set term on the tie net fails at its first decided read (``STATUS 00000000: bit 6 reads 0, the model gives 1``), and on E0's netlist it fails at ``ID`` (``51490203``). The reset script on E1's netlist (``make reset-xcheck-e1``) reads ``STATUS`` as 0x00000001 and ``ID`` as 0x51490303 after the core reset, 18,063 samples with 0 errors, so the flop, which has no reset pin and starts at x, holds no unknown value once the core reset has gone through its data input.

Own checks on E1. Each takes in the used flop and leaves out 673 unused spares (E0: 682):

.. list-table::
   :header-rows: 1

   * - check
     - E1
   * - chains (``make check-chains-e1``, spread of two flops)
     - PASS: 16 chains, 746 to 748 ``clk`` flops, 82 ``reg_clk`` flops; with E0's spread of one it fails (746 to 748)
   * - clock tree (``make check-clock-tree-e1``)
     - PASS: 11,198 ``clk`` sinks (E0 11,197), skew and port-register insertion as E0's within 0.1 ps
   * - clock slew (``make check-clock-slew-e1``)
     - FAIL, the listed miss: 11,962 pins read, 11,280 register clock pins among them (E0 11,279), the same 13 tree buffer inputs over 60 ps at TT (67.1 ps)
   * - utilization, Vt share
     - PASS: 52.58% of the core, 64,368 cells counted; SLVT 625 cells, 0.97%
   * - floorplan against E0 (``make check-floorplan-e1``)
     - PASS: 21 macros and every special wire of M1 to M9 as E0's
   * - scan shift (``make scan-shift-e1``, new stitch record)
     - PASS: 16 chains, 11,280 flops, chain 11 with 748 shifts, 0 mismatches
   * - reset script (``make reset-xcheck-e1``)
     - PASS: 18,063 samples, 0 errors
   * - views and their model check (``make check-models-e1``)
     - PASS: 0 of 112 figures over the tolerance at SS and at FF

Mask layers. ``make e1-masks`` compared E0's and E1's GDS layer by layer with a flat XOR of each layer (``eco/e1/mask_layers.py``, table in ``runs/e1_masks.txt``, 19 minutes). The same comparison of E0's GDS with itself, run once by hand, found no layer that differs (44 layers, 16 minutes). Between E0 and E1, 12 of the 44 layers differ, all of them metal and via layers from V1 to M7::

    20/0 M2 drawing differs    21/0 V1 drawing differs    25/0 V2 drawing differs    30/0 M3 drawing differs
    35/0 V3 drawing differs    40/0 M4 drawing differs    45/0 V4 drawing differs    50/0 M5 drawing differs
    55/0 V5 drawing differs    60/0 M6 drawing differs    65/0 V6 drawing differs    70/0 M7 drawing differs

The well, fin, gate, active, contact layers, V0 and M1, and V7, M8 and M9 are the same, so a foundry would remake the twelve masks of V1 to M7 alone. M1 is unchanged because every new connection reaches its cell pin through V1.

.. figure:: ../doc/layout_e1_change.png

   The used spares (red) and the wires of the 22 nets routed again, one colour a layer, over the register block and the verdict port, x = 138 to 206 um and y = 0 to 26 um (``make picture-e1``). The long M6 wire under the macro column carries ``set`` from ``spare_01`` to ``spare_57``.

The clock-slew miss
-------------------

The project's clock-slew check fails on the same 13 tree buffer inputs in every revision. ``make e1-slew-cause`` (``eco/e1/slew_cause.tcl``) reads them on E0's layout with its SPEF, and its table and estimate are in ``runs/e1_slew_cause.txt``. All 13 inputs hang on four long nets, each driven by a ``BUFx12f``, the largest buffer that the tree builder may use:

.. list-table::
   :header-rows: 1

   * - net and driver
     - inputs over 60 ps at TT (worst)
     - routed length, layers
     - load (pins + wire)
   * - ``clknet_0_u_verdict__0778_``, root buffer behind a verdict entry's clock gate (``ICGx2``)
     - 6 (67.1 ps)
     - 251 um, nearly all M6 and M7
     - 13 leaf buffers, 12.1 + 32.7 fF
   * - ``clknet_0_u_verdict__0776_``, root buffer behind another entry's clock gate
     - 4 (62.2 ps)
     - 242 um, M5 to M7
     - 8 leaf buffers, 5.8 + 34.0 fF
   * - ``clknet_2_2_0_clk``, a level-2 span of the main tree
     - 2 (66.6 ps)
     - 212 um, M6 and M7
     - 5 buffers, 7.1 + 30.5 fF
   * - ``clknet_1_0__f_clk``, a level-1 span of the main tree
     - 1 (60.2 ps)
     - 226 um, M6 and M7
     - 4 buffers, 8.6 + 32.8 fF

The cause is wire length, not the clock gates or thin metal. Each gate drives only its root buffer beside it (13 to 17 ps), but the 64 registers of each verdict entry are spread from x = 79 to 179 um, so one root buffer feeds 8 to 13 leaf buffers across the die, and every failing leaf is in the east group near x = 177 um. The nets run on M6 and M7, carry three to five times more wire than pin capacitance, and the failing pins lie 77 to 106 um from their drivers. The drivers' own output slews are 34 to 40 ps, and the wire's RC adds the rest.

A base-layer revision would take one of two fixes, estimated in a scratch session on E0's extracted wires (nothing written back):

.. list-table::
   :header-rows: 1

   * - driver
     - fix
     - worst slew TT / SS / FF (ps)
     - arrival change at the registers behind it, TT / SS / FF (ps)
   * - ``clkbuf_1_0__f_clk``
     - resize to ``BUFx16f``
     - 60.2 to 56.7 / 71.5 to 65.2 / 55.6 to 53.6
     - +1.1 / +0.2 / +1.3 (all 11,197)
   * - ``clkbuf_0_u_verdict__0776_``
     - resize to ``BUFx16f``
     - 62.2 to 58.9 / 72.7 to 66.6 / 58.1 to 56.1
     - +0.4 / -2.2 / +1.5
   * - ``clkbuf_2_2_0_clk``
     - a new ``BUFx12f`` at the branch to the two failing loads
     - 66.6 to 37.2 / 75.6 to 45.7 / 63.3 to 33.6
     - 956 registers behind it +7.1 / +10.8 / +4.7, the other 800 -3.4 / -6.1 / -2.2
   * - ``clkbuf_0_u_verdict__0778_``
     - a new ``BUFx12f`` beside the east leaf group, feeding leaves 7 to 12
     - 67.1 to 52.4 / 78.0 to 62.6 / 63.3 to 48.3
     - the gated branch's 32 registers behind it +7.6 / +11.3 / +5.2, the other 32 -2.1 / -4.7 / -1.2

Upsizing alone falls short on the two longest nets (``BUFx24`` reaches 61.3 and 62.1 ps), so those need the extra buffer. In the builder's terms, ``BUFx16f`` would join the tree buffers that it may use, and the long spans would get one more level. With all four fixes every tree buffer input is under 60 ps at TT (worst 58.9 ps), and the ``clk`` arrival spread at TT grows from 16.2 to 20.4 ps, which the tree builder would then balance again. The resizes rest on the extracted wires unchanged. For the two new buffers, each net's extracted RC tree was cut at the node that holds the far loads, with a 20 ohm via stack assumed at each side of the cut. The new places were not legalized, no wire was routed, and setup and hold after the fix were not timed. E1 can change no cell, so the miss stays listed, as for A0 to E0. ``make signoff`` runs the check on every revision.

E1 sign-off
-----------

``signoff run signoff/tilcara_e1.toml --record`` at commit 6625eaf, on E1's final DEF (md5 ``d118c463``) (run ``signoff8-e1``, 41 minutes at ``-j 8``)::

    PASS  frozen       8 of 8 items passed, 436 s
    PASS  slack        36 of 36 items passed, 740 s
    PASS  gatesim      24 of 24 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1750 s
    PASS  drc          3 of 3 items passed, 1940 s
    PASS  routing      5 of 5 items passed, 2288 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tilcara_e1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` against E0's final DEF: ``base_layers``, ``clock_tree`` (with ``spare_57_flop`` excepted, and the exception used), pins, pin order, outline and the M8 and M9 wires show 0 changes. Its figures are 1 cell added and 1 removed, 0 resized and 0 moved, and 22 nets routed again. The cell added is bit 8's ``TIEHI`` and the cell removed its ``TIELO``, because sign-off counts only connected cells (finding E1-4). The same rule gives E0's 760 cells added against its 768 new instances: E0's eight ``TIEHI`` cells were left open and so were not counted. The unchanged ``base_layers`` is what shows that E1 changes metal and vias alone.

.. list-table:: E1 at sign-off against E0's (``signoff7-e0``)
   :header-rows: 1

   * - figure
     - E0
     - E1
   * - setup at 1.0 ns, SS / TT / FF
     - +10.5 / +151.7 / +226.9 ps
     - +9.6 / +149.0 / +224.4 ps
   * - worst setup path at SS
     - inside an HKDF engine
     - ``verdict_ready`` to ``u_verdict.g_entry[1]``'s clock gate enable
   * - hold, SS / TT / FF, both modes
     - +20.2 / +14.0 / +9.2 ps
     - +20.2 / +14.0 / +9.2 ps
   * - power on the workload at 1 GHz
     - 144.23 mW
     - 144.23 mW
   * - static IR drop, VSS / VDD
     - 1.22% / 0.93%
     - 1.22% / 0.93%
   * - cells synthesized, timed ends
     - 50,983 (D0's synthesis), 50,608
     - 51,029 (E1's), 50,611
   * - DRC, LVS
     - 0 judged markers, 7 of 7
     - 0 judged markers, 7 of 7

Hold, power and IR drop are E0's. Setup at SS is 0.9 ps lower, because the worst path is now the one through ``verdict_ready``'s buffer net, which the change loads and routed again, as the round's own timing showed (flow: +13.3 to +8.2 ps on that path). It still meets the limit with 9.6 ps to spare, and every other path keeps E0's slack. The new logic's own paths are far from the limit, and hold is unchanged at every corner.

Own checks of every revision from a clean checkout
--------------------------------------------------

In a fresh clone with an empty build folder, ``make e1 views-e1 e1-equivalence e1-netlist-bench check-chains-e1`` built A0 to E1 at commit 7936906. At commit 58f0658 (whose changes since touch only records and the mask table's target), one make call in the same clone then built the rest of what ``make signoff`` builds before its sign-off runs and ran every target of ``OWN_CHECKS`` in turn, as ``make signoff`` does. Later commits change only records, documents and ``eco/e1/slew_cause.tcl``. The sign-off command itself was not run. The final DEFs of A0, C0, D0, E0 and E1 came out byte for byte those of runs ``route21``, ``c0round1``, ``d0round1``, ``e0round1`` and ``e1round1`` (md5 ``e1218f8b``, ``f56a85b9``, ``6f8bb8c4``, ``4fb1e8c8`` and ``d118c463``). Of the 52 own checks, 46 passed, and the six clock-slew checks failed, each on the same 13 tree buffer inputs (worst 67.1 ps at TT), the listed miss above. Release 1.5 then ran the whole ``make signoff``, sign-off runs of A0 to E1 included, from another clean checkout at commit c8a8bc8, with the same DEFs and the same 46 of 52 own checks passing (run ``release-1.5``, ``runs/release.rst``).

What went unchecked
-------------------

* The ``verdict_ready`` path was not made faster again: a closer tap (cluster ``spare_58``, 13 um from the port buffer instead of about 20 um) was not tried, because the path keeps 3.1 ps over the block's worst path in the flow's timing.
* The netlist runs are zero-delay. Timing of the new logic rests on the round's timing and on sign-off.
* The fix for the clock-slew miss is an estimate in memory (placement, routing and timing after it not checked).
* The same-cycle clear case is checked by the bench's sweep on the RTL and on the netlist, where the two clocks keep a fixed phase. The interface does not promise that phase.
