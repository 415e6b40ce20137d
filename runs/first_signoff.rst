First whole sign-off run
========================

The sign-off command ran whole on a copy of the routed A0 layout of commit ddb53cd (``make full``), in both modes at SS, TT and FF, as ``signoff run signoff/tilcara.toml -D layout=build/fullpass2 --out build/signoff-full2 -j 8``, in 26 minutes. An earlier whole run on the layout before the last routing changes was stopped once this layout was ready; it had found the register port's crossings unlisted, which are now listed.

::

   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      18 of 20 items passed
   ERROR mutants      0 of 1 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL tilcara (not signed off): 26 passed; failed: mutants, gatesim, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack at 1.25 ns, func, SS / TT / FF
     - +143.6 / +274.3 / +345.4 ps
   * - hold slack, func and shift, SS / TT / FF
     - +0.7 / +3.4 / +2.6 ps
   * - clock latency, skew, clock-pin slew at TT
     - 301.5 ps, 18.9 ps, 37.7 ps
   * - register-to-port skew
     - 8.4 ps
   * - router markers, DRC markers judged
     - 0, 0 (116 of 578 windows; 111,799 markers in the 13 rules that stock blocks also break)
   * - static IR drop
     - 0.49% (3.06 mV), fed over all the M9 pin shapes
   * - power on the workload
     - 128.6 mW, of which the macros 111.1 mW
   * - cells placed, logic cells, utilization
     - 63,740, 50,926, 52.6%
   * - throughput goal
     - 3 x 220.66 = 661.98, limit 672

The failures, by class:

* **Testbench on netlist forms.** Runs ``core_reset`` and ``reg_reset`` fail on the final netlist from every start, and on the form of the RTL that the mutant check simulates, at the check of a register read made in the first cycle after a core reset ends: the bench counts the request as open during the reset and so expects it acknowledged without being performed, but it is performed (``reg_ack`` with ID 0x51490103). Both runs pass on the RTL in Verilator and in the team's simulator and on the synthesized netlist, and the equivalence checks prove the final netlist equal to the RTL. The mutant check stops at this baseline, so no mutant is drawn. The cause is not found. The interface document lets a request that begins within three ``reg_clk`` cycles of the reset's end be performed or not, so the bench's check is stricter than the specification there, but the run has not been changed. Pending.
* **record.** ``runs/signoff.csv`` does not exist yet; the run was not made with ``--record``. Pending.

Not covered by this run: the IR drop was taken with every M9 pin shape as a supply, not with the bumps as 16 um pads every 50 um that the plan asks for (review finding 7), and not with B0's power. The macros' views are typical only, so every figure that touches them is an estimate.
