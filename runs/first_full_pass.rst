First full pass to GDS
======================

The placed block was taken through the clock tree, global and detailed routing, fill and GDS (``make full``), from the netlist of commit ecb7cfb. Every stage after placement times SS for setup and FF for hold in one session, with the macros' typical views in both, and repairs against 1.2 ns. The final database meets 1.2 ns at both corners after extraction, the router's check on the filled design finds no marker, and the sign-off command's slack, electrical and clock checks pass at 1.25 ns. Each run of this pass is a row of ``runs.csv``, in order, with the area of cells and macros as in the rows before them.

Clock tree
----------

The tree builder balances a macro's clock pin against the clock tree path of its view, so the clock tree stage reads run-time copies of the three fakeram views with a clock tree path of 80 ps. The builder balances at SS, where those branches clock the macros 65 to 77 ps ahead of the register leaves, and 37 to 48 ps ahead at FF, as the Tilcara-QIV architecture asks (section Floorplan). The timer reads no clock tree path, so timing in that stage is not changed by the copies. Two earlier tries hung the macros on the tree by hand after it was built, each through a buffer of its own. Taps near the macros did not bring them far enough ahead, and taps higher up the tree loaded its trunk with long wires, so that the registers' mean arrival at FF rose from 165 to 248 ps.

The tree builder's skew limit is 20 ps. After extraction the registers of ``clk`` are clocked between 290 and 312 ps at SS and between 170 and 187 ps at FF, and the worst clock pin slew at TT is 39 ps, against the limit of 60. Hold is repaired at both corners with 10 ps in hand, which took 4,720 hold buffers. They end on 2,001 scan inputs, 879 data inputs and 212 port input buffers, and none on a macro input, whose 50 ps hold is met with 24 ps to spare at FF.

Routing
-------

The first detailed route closed its own wires in six passes, but the router's check then found 4,511 markers, all of them M1 and M2 supply rails that ended 14 nm short of a macro's obstruction on its pin side, where the rows ran up to the macro. The floorplan now keeps rows 0.216 um away from a macro's pin side, and the check has been clean since.

The first global route overflowed 1,561 gcell edges by 1,638 tracks, with a quarter of each layer's tracks held back as the platform does. The congestion map put nearly all of it in the meter band below the west context pair and under that pair's channel mouth. The 576 meter wires cross the die between the macro rows on M4 and M6 and take most of the horizontal tracks there, and the 1,042 wires of each context pair leave its channel through the mouth into the same band. Two floorplan changes take logic away from those places: a soft blockage 15 um wide under each context mouth, and soft strips 0.5 um wide every 2 um across the band, which hold logic there near half density. A partial blockage would have done the same, but it reaches the DEF as both soft and partial, which OpenROAD's and the sign-off command's DEF reader refuse. With both changes the overflow fell to 354 edges by 359 tracks, nearly all where the parser's wires cross the inner context macros on M6, and setup slack on the global routes rose from 32 to 85 ps.

Holding back less of the upper layers was tried and dropped. With a tenth held back on M4 to M7 the overflow fell to 59 edges, and to 8 with the mouth blockages, but the router then reckoned 5 to 6% of the die above what detailed routing can fill, and with 15% held back the detailed route needed nine passes where a quarter needed six. The remaining overflow is therefore allowed up to 500 edges in the settings, and the detailed router routes it clean in eight passes (11 s). A lower limit needs the context store laid out so that the parser does not reach the channels across the inner macros.

Hold is not repaired on global routes. There the clock nets read up to 40 ps later than after extraction (FF arrivals of 187 to 227 ps against 170 to 187 ps), and the first pass, which did repair hold there, added 4,006 buffers. The final pass leaves them out and shows hold at FF at -12.5 ps on global routes and +3.0 ps after extraction.

Results
-------

.. list-table:: Figures at 1.2 ns unless given, setup at SS and hold at both corners
   :header-rows: 1

   * - figure
     - first pass (run route03)
     - final pass (run route19)
   * - global route overflow
     - 1,561 edges, 1,638 tracks
     - 354 edges, 359 tracks
   * - router markers after the detailed route
     - 4,511 (rails at macro pin sides)
     - 0
   * - setup WNS on global routes
     - 31.8 ps
     - 84.5 ps
   * - setup WNS extracted, 1.2 ns
     - 46.1 ps
     - 103.5 ps
   * - setup WNS extracted, 1.25 ns
     - not timed
     - 143.8 ps
   * - setup TNS extracted, both corners
     - 0
     - 0
   * - hold WNS extracted, SS and FF
     - 26.1 ps, 8.9 ps
     - 2.7 ps, 3.0 ps
   * - shift mode, setup SS and hold FF
     - not timed
     - 4,519 ps, 3.0 ps
   * - macro clock pins ahead of the registers at FF
     - 34 to 45 ps (placement estimate)
     - 37 to 48 ps
   * - cell area without macros, taps and fill
     - 10,625 um2
     - 9,640 um2 (63,740 cells)
   * - hold buffers
     - 8,713
     - 4,720
   * - run time from the placed database
     - about 1.5 minutes, to the detailed route
     - 1 minute 40 seconds, to GDS

The sign-off command (``--only slack,electrical,clocks``) read the final DEF with the synthesized netlist and passed all three groups. Its figures and ours agree within 2 ps:

.. list-table:: Sign-off against the flow's own report, final pass
   :header-rows: 1

   * - figure
     - sign-off
     - flow
   * - setup WNS at SS, 1.25 ns
     - 143.6 ps
     - 143.8 ps
   * - hold WNS at SS, FF and TT
     - 0.7, 2.6, 3.4 ps
     - 2.7, 3.0 ps, TT not timed
   * - mean clock arrival at SS, FF and TT
     - 301.5, 178.2, 222.1 ps
     - 300.5, 176.7, 220.8 ps
   * - clock pin slew at TT
     - 37.7 ps
     - 39.1 ps
   * - clock skew, port register skew
     - 18.9 ps, 8.4 ps
     - not reported

Slack passed 36 items, electrical 13 and clocks 16. The run took 24 minutes, most of it in the clocks check, against the 3 to 10 minutes expected for these groups. The final DEF holds 814,533 filler cells, and their count may be the reason. Lines from the reports of the final pass:

.. code-block:: text

   route_global: 315 gcell edges over capacity
   [INFO GRT-9011] Tightest area (158.5, 155.0) (160.7, 157.3) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   finish: 0 router markers, 0 antenna violations
   setup_wns_slow_ps 103.5
   hold_wns_fast_ps 3.0
   macro_input_hold_fast_ps 24.0
   clock_pin_slew_typical_ps 39.1 u_context.g_queue[0].entry[13][4]$_DFFE_PP_/CLK
   PASS  slack        36 of 36 items passed, 441 s

The flow counts the entries of the congestion report (315), which merges some edges that the router counts apart (354).

Open points
-----------

- The global routes still overflow, by the limit described above, and detailed routing starts from them.
- Hold is met with little in hand: 0.7 ps at SS by the sign-off command. No repair runs on extracted wires, so a change that costs a few picoseconds of hold will need one.
- The kit has no antenna rules and no diode cell, so the antenna check only confirms that none is broken.
- The fakerams have no layout, so their cells are empty in the GDS. The block's pins are copied from the pin datatype (251) to the drawn one (0), the datatype that the kit's layout check reads. The platform's KLayout deck was run on four windows of 12 um only (the core, a rate macro's pin side, a context channel and the meter band), and found nothing more than 1 um inside them beyond the markers that stock blocks show. LVS, IR drop (Design review of the Tilcara-QIV plan, finding 7), power and the full sign-off run were not run in this pass.
- Fill is plain filler cells, 814,533 of them in the widths of one and two sites, which makes the DEF and GDS 170 MB each. No decap cells are placed. Decap cells placed ahead of the detailed route would cut the count.
- The final netlist was proved equal to the synthesized one (by the equivalence checker, registers paired, scan_en held at 0), and it passes the scan shift through all 16 chains and the four-state reset run, both without delays. These were run by hand, not by a make target.
