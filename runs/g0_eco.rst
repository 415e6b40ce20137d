G0 layout
=========

G0 is F0's function with the replay window judged on each token's whole epoch and ``ID`` 0x51490503 (specification, section G0 revision, and ``runs/g0_function.rst``). The change adds state to three units: the key epochs of sixteen slots in the token check, the read and write-back of the token's context row in the context store, and a 16-bit comparison in the decision stage. A functional ECO of that size on F0's routed database would have meant about 200 new scan flops and several hundred gates placed into fill sites, stitched into the chains and routed with every other net held, so G0 is a new layout of the patched RTL instead. A0's flow runs on G0's copy in ``build/g0/flow`` with the settings of ``flow/g0.tcl`` and the tree options of ``tools/``, then C0's timing round takes it to 1.0 ns (``build/g0/c0``), and then F0's clock-tree steps bring every clock pin under F0's 60 ps limit (``build/g0/tree``). ``make g0`` runs the three and copies the result to ``build/g0/final``. The earlier revisions' ECO scripts are unchanged for them: F0's tree steps take three settings from the environment, which ``eco/g0.mk`` sets, to leave out the revision field that G0 does not have, to leave out the balance of new buffers, and to let the hold repair move and size cells, whose nets are then routed again. With the settings unset, A0 to F0 build to the recorded DEFs byte for byte.

Why the epoch went into the context row
---------------------------------------

The first version kept a table of the 64 contexts' epochs (12 bits each) in flops in the verdict queue. Synthesis gave the verdict queue 6,847 cells against F0's 3,874, and the layout could not hold them.

.. list-table:: Trials, all stopped at global routing except where a later stage is named
   :header-rows: 1

   * - run
     - RTL and settings
     - outline
     - gcell edges over capacity
   * - ``g0table``
     - epochs in a table of flops
     - grown by the flow to 336.5 x 169.3 um
     - 603
   * - ``g0table-d60``, ``g0table-d65``, ``g0table-d70``
     - the same, placement density 0.60, 0.65 and 0.70
     - A0's
     - 1,444, 1,423 and 1,281
   * - ``g0nofix``
     - F0's RTL, no G0 change
     - A0's
     - 696
   * - ``g0row``
     - epoch in the context row, A0's tree options
     - A0's
     - 777; after C0's round, worst clock pin 98.1 ps at SS, 28 pins over 60 ps
   * - ``g0lr40``, ``g0ms45``
     - tree slew aim 40 ps, tree ``-max_slew 45``
     - A0's
     - 1,143 and 1,611
   * - ``g0ndr``
     - non-default rule on every tree level
     - A0's
     - the DEF of ``g0row``, byte for byte
   * - ``g0w70``, ``g0w100``
     - longest tree wire 70 um, 100 um
     - A0's
     - 1,111, and 712; after C0's round, worst clock pin 83.9 ps at SS, 18 pins over

The limits fix the die at A0's 332.64 x 167.40 um, so G0 keeps A0's outline (``core_outline`` in ``flow/g0.tcl``). The flow's own floorplan would have grown it with the cells. F0's RTL alone, through the same flow, ends 696 edges over, against A0's 306, which is the spread that A0's trials of the context row's place showed (330 to 1,400, ``runs/a0_closure.rst``). The table added about 600 edges on top of that, and no density helped. With the epoch in the context row the change costs about 900 cells (the key epochs, the macro row's write-back multiplexer and the comparison), and the routes end 712 edges over. ``flow/g0.tcl`` sets G0's overflow limit to 800, and the detailed router routes the result clean.

F0's tree steps on ``g0row``'s round left five pins over the limit (83.3 ps at SS), because its worst nets fan out to far groups. With the tree builder's wires held to 100 um, the steps found four nets and 18 pins over the limit, and every pin came under it.

The steps
---------

.. list-table:: ``make g0`` at commit c4ff0b8 (flow timer, ps; setup at SS, hold at FF; SS at 1.0 ns from the round on)
   :header-rows: 1

   * - step
     - what it did
     - setup
     - hold
     - worst clock pin, SS
   * - flow (``build/g0/flow``)
     - 52,055 cells synthesized, the flow at 1.2 ns, 712 gcell edges over after global routing, 0 router markers
     - +84.3 (1.2 ns)
     - +8.1
     - (not read)
   * - C0's round (``build/g0/c0``)
     - 652 LVT stages on failing paths swapped to SLVT (0.97%)
     - +5.0
     - +8.1
     - 83.9, 18 pins over
   * - F0's tree step and held route
     - 9 ``BUFx12f`` added on 4 nets, 13 nets routed, every other net held, 0 markers
     - -21.8
     - -7.7
     - 55.4
   * - F0's repair and held route (final)
     - 35 cells swapped to SLVT, 7 hold buffers, 1 cell sized and 7 moved by the hold repair, 33 nets routed, 0 markers
     - +5.0
     - +2.4
     - 55.4, 0 pins over

The tree step's table is ``build/g0/tree/tree/changes.txt``. Its four nets were ``clknet_5_0__f_clk`` (84.0 ps at SS, two groups of four leaf buffers), ``clknet_5_2__f_clk`` (66.3 ps), ``clknet_leaf_18_clk`` (61.5 ps, three groups, two of them the parser's sample and token clock gates) and ``clknet_0_u_verdict__0779_`` (61.7 ps). The registers' clock arrivals moved by -3.6 to +26.5 ps at SS (mean +2.3) against the round's. The worst clock pin after the repair is a register's, ``u_rate.handle[0]``, at 55.4 ps at SS, 47.0 at TT and 46.5 at FF, alike in both modes. The SLVT share is 687 cells (1.02%), and the starting utilization 53.26%.

F0's repair first sizes the new buffers of each net so that its arms' arrivals match the slowest arm. On G0 that slowed the arm of ``clknet_leaf_18_clk`` that feeds ``clkbuf_7_7__f_clk`` and ``clkbuf_7_8__f_clk`` (``f0_clkbuf_06`` to ``BUFx8``, +24.2 ps), behind which five registers of the header port group sit (``u_context.free_any``, ``u_context.queue_full``, ``u_rate.init_busy``, ``u_parser.early_valid``). The header group then spread over 31.8 ps at SS, against the clock-tree check's 30 ps, and that layout (run ``g0balanced``, DEF MD5 48890526f9c9225792d2a31da5143edd) failed the check. Without the balance, the header group spreads over 21.0 ps at SS and 19.2 at FF, and the arms of that net differ by about 13 ps, which the timing repair and sign-off judge like any skew.

The final DEF is ``build/g0/final/tilcara.def`` (MD5 baa0c5cc50078bfa70f7068f1c5ddc3c). The picture ``doc/layout_g0.png`` (``make picture-g0``) shows G0's 619 routed clock nets over its cells, with the nine new tree buffers in red.

The scan-chain check first stopped G0's chains after 2,253 flops: repair had put pairs of inverters on data nets that also carry the chains, one of them a clock inverter (``CKINVDCx20``), which the check did not pass through. The check now passes ``CKINVDC`` cells like other inverters, and it still fails a copy of G0's DEF with one ``SI`` pin cut (152 flops in no chain).

Checks
------

``signoff run signoff/tilcara_g0.toml --record`` at commit c4ff0b8 (run ``signoff11-g0``, 46 minutes, beside other runs): SIGNOFF PASS, 28 checks; ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` do not apply to G0's configuration. A trial on the balanced layout (run ``signoff10-g0-trial``, commit d92bb84) also passed, with hold +1.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - F0 (``signoff9-f0``)
     - G0 (``signoff11-g0``)
   * - setup at SS / TT / FF
     - +10.0 / +143.9 / +218.8 ps
     - +10.5 / +144.1 / +211.0 ps
   * - hold at SS / TT / FF
     - +12.8 / +7.2 / +2.8 ps
     - +22.5 / +11.4 / +2.2 ps
   * - clock latency, skew, port register skew (SS)
     - 354.2, 35.3, 11.8 ps
     - 339.1, 37.9, 12.6 ps
   * - register clock pin slew at TT
     - 39.9 ps
     - 44.4 ps
   * - cells synthesized, placed utilization
     - 51,148
     - 52,034, 54.3%
   * - power at SS on the workload at 1.0 ns
     - 144.30 mW
     - 144.66 mW
   * - IR drop
     - 1.22%
     - 1.22% (7.7 mV)

The project's own checks, run by ``make signoff`` and here one by one at commit c4ff0b8 in a second build folder, all pass: ``g0-equivalence`` (the RTL against G0's synthesis, and the final netlist against that synthesis with registers paired by name, EQUIVALENT), ``g0-bench-unmended``, ``check-floorplan-g0`` (macros and every power-grid layer as A0's), ``check-vt-share-g0`` (687 SLVT cells, 1.02%), ``check-utilization-g0`` (53.26% at the start), ``check-chains-g0`` (16 chains, 761 flops on each ``clk`` chain, 82 on ``reg_clk``), ``check-clock-tree-g0`` (header 21.0 ps, verdict 8.5, meter input 5.3, meter output 5.9 ps at SS), ``check-clock-slew-g0`` (worst 55.5 ps at SS, 47.0 at TT, 46.5 at FF, both modes), ``views-g0`` and ``check-models-g0`` (the SDC carries ``set_max_transition -clock_path 60``, models within tolerance at SS and FF), ``reset-xcheck-g0`` (18,063 samples, 0 errors) and ``scan-shift-g0`` (0 mismatches). The chain checks of D0 to F0 pass with the amended check too.

What was not done
-----------------

* G0 has no spare clusters and no metal revision field. E0's field selects between tie cells and the read data with nets that D0's hand-made patch created, and a synthesized netlist has no such nets, so ``ID`` bits 15:8 are set by the RTL. A later metal-only change to G0 would have no spares to use.
* The global routes end 712 gcell edges over the derated capacity, more than A0's 306 (``route_overflow`` in ``signoff/pending``).
* Hold at FF is +2.2 ps in the flow's timer, as thin as F0's.
* The table of flops was not tried with a clock gate for each context, which would have saved its 768 enable multiplexers but added 64 gated clocks to the tree.
