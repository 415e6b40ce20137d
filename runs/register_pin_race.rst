Register port pins seen late in simulation
==========================================

The first whole sign-off run (``first_signoff.rst``) failed runs ``core_reset`` and ``reg_reset`` on the final netlist and on the RTL as the mutant check reads it, at the read made in the first cycle after a reset ends. The bench counted that read as open during the reset, so it expected an acknowledge with zero data, and got the ID value instead::

   [53328000] ERROR cycle 42663: reg_ack of a request open during a reset carries read data 51490103
   BENCH FAIL: 1 errors in test core_reset

Cause
-----

We rebuilt the mutant check's unmutated bench with probes on the register port's front end. At the second ``reg_clk`` edge after ``rst_n`` rose, the port was still in reset and ``reg_req`` was high, so the cancel flag's input was 1 by its own equation, but the flag loaded 0. The simulator's generated code showed why. The bench's register master is a class task, and Verilator 5.046 turns a nonblocking assignment made in a class method into a forked process that writes the variable after the region where continuous logic is evaluated. The logic that read ``reg_req`` (here the cancel flag's input mux, a separate net in the Yosys form) was evaluated again only at the next ``reg_clk`` edge, so the flag sampled the value from before the request. Which paths were hit depended on how the form of the design splits its logic into nets, so the RTL and the synthesized netlist passed and the other two forms did not. The RTL runs were affected too, on paths that were harmless: run ``core_reset`` took 63,770 cycles before the fix and takes 59,746 after it.

The design was right in every form. The equivalence checks had already proved the netlists equal to the RTL.

Fix
---

The bench now keeps the request fields that its tasks set in variables of its own, and a static process drives the port's pins from them at the falling edge of ``reg_clk``, half a cycle before the edge that samples them (commit 029a3ee). The tasks still raise a request at a rising edge, and the run that places a reset in each cycle of a transfer now counts its steps from that request. No RTL changed.

.. list-table:: Before and after, layout of commit ddb53cd
   :header-rows: 1

   * - check
     - before (build/signoff-full2)
     - after (build/sg-func)
   * - bench on RTL, ten runs
     - pass
     - pass
   * - netlist runs, synthesized and final, four starts each
     - 18 of 20 pass (final ``core_reset`` and ``reg_reset`` fail)
     - 20 of 20 pass
   * - mutants, all / control
     - not drawn (unmutated bench fails)
     - 26 of 30 / 18 of 20 caught
   * - coverage, lines / branches
     - 98.9% / 97.1%
     - 98.9% / 97.1%
   * - reads of ID performed 1, 2 and 3 cycles after a core reset
     - 0, 1, 1
     - 0, 1, 1

The run ``build/sg-func`` was ``signoff run signoff/tilcara.toml --only bench,gatesim,coverage,mutants -D layout=build/fullpass2``. It still reported gatesim and mutants as failed, only because their pending rows had nothing left to cover, and the rows were removed. The six mutant survivors of that run are listed in the README and answered in a later record. The header, verdict and meter pins were already driven from static processes and are unchanged. The reset pins are still written by class tasks with blocking assignments between clock edges, which the simulator evaluates at once, and every run passes from every start with them.

Later, the reset pins were moved to static processes as well. The tasks set ``rst_n_next`` and ``reg_rst_n_next``, and a process for each pin copies the new value as soon as it changes, so every reset keeps its place between the clock edges. Runs ``core_reset``, ``reg_reset`` and ``stress`` print the same lines and take the same cycles as before, and ``signoff run signoff/tilcara.toml --only design,gatesim`` (``build/signoff-T1-gates``) passed all twelve runs on the synthesized and final netlists from every start.
