Model check: the header inputs traced
======================================

Release 1.0's ``make check-models`` and ``check-models-b0`` failed on five of 224 figures, all on ``header_valid`` and ``header_last``: the Liberty models were 5.2 to 10.9 ps tighter than the block (tolerance 5 ps or 2.5%). This record gives the trace, the cause and the fix. Layout: A0's final database, run ``route21`` (final DEF md5 ``e1218f8b``); B0's is the same layout.

What was run
------------

``signoff/scripts/model_trace.tcl`` times the block at one corner exactly as the model check's block step does (DEF or database, SPEF, the functional SDC without its driving cell, no uncertainty, zero input delay) and reports the worst setup and hold path of both inputs on each edge, stage by stage. It was run at SS twice: in OpenROAD from the DEF, as the model check and the sign-off command time the block, and in the layout tool's shell from the database, the session in which the views are written. The stage where the two parted was then read with ``report_dcalc`` in both.

Findings
--------

1. The layout tool's own timing of the block gave the model's figures to 0.05 ps (for example the hold time of ``header_last`` falling: 197.77 ps in both). The model writer represents its session's timing faithfully; the gap lies between the two timers.
2. The paths are the same in both timers up to one gate, where the delays part; clock paths, slews into that gate and loads agree to 0.1 ps.

.. list-table:: SS, A0, where the two timers part
   :header-rows: 1

   * - figure
     - gate (cell), arc
     - inputs on one signal
     - layout session
     - OpenROAD
   * - ``header_last`` hold, falling
     - ``u_parser._6214_`` (AO32x1), B1 to Y falling
     - B1 and B2 on one net
     - 12.26 ps
     - 22.40 ps
   * - ``header_valid`` hold, rising
     - ``u_parser._5368_`` (AO32x1), B2 to Y falling
     - B1 and B2 both follow ``header_valid``
     - 19.30 ps
     - 24.40 ps
   * - ``header_valid`` setup, falling; ``header_last`` setup, rising
     - ``u_parser._6183_`` (AO331x1), A1 to Y falling
     - A1 and B1 on one net
     - 51.68 ps
     - 45.31 ps

3. The layout session's delay report names the difference on every such arc as "inputs that switch together", for example -10.68 ps of delay and -2.62 ps of slew on the first arc at its fastest condition, and +6.1 to +6.7 ps on the third. By its documentation, the place-and-route tool's timer by default times the inputs of a gate that carry one signal as switching together; the setting that turns this off is given in ``tools/README.rst``. OpenROAD and OpenSTA, and so the sign-off command and the model check, take each Liberty arc with the other inputs at rest. The correction makes early arcs earlier and late arcs later, so the model came out tighter than the block on both sides.
4. In A0's netlist 10,629 cells have two inputs on one net (6,485 of them AO32x1, where synthesis ties B1 to B2). The other inputs of the model have no such gate on their worst path, or the correction stays under the tolerance.

Cause: the hand-off views were written in a session that times gates with inputs on one signal as switching together, while the block is signed off, and the model checked, by a timer that does not.

Fix
---

The views stage now writes the models with that correction off (``tools/pnr_views.tcl``), so the models state the block as it is signed off. The flow's own stages keep the tool's default; their slack differs from sign-off's by up to a few ps on such gates (``route21``: +111.9 ps at 1.2 ns against sign-off's +114.3). The model check's tolerance and its figures are unchanged.

.. list-table:: Model against block, largest difference over the 112 figures of each corner, A0 (``route21``)
   :header-rows: 1

   * - corner
     - before (release 1.0)
     - after
   * - SS
     - 10.88 ps tighter (``header_last`` hold, falling); 4 figures over
     - 0.79 ps (``verdict_valid`` late, falling); none over
   * - FF
     - 5.96 ps tighter (``header_last`` hold, falling); 1 figure over
     - 0.54 ps (``verdict_data[63]`` late, rising); none over

The five figures after the fix, at SS: ``header_valid`` hold rising 177.23 against 177.29, setup falling 184.63 against 184.58; ``header_last`` setup rising 181.27 against 181.15, hold falling 186.89 against 186.82 ps (block against model); at FF ``header_last`` hold falling 125.92 against 125.93 ps.

The check still fails on a bad input: the FF model of the same run compared with the block at SS put 111 of 112 figures over the tolerance.

The figures above come from views written by hand with the fixed stage on ``route21``'s database; the release run's own figures are in ``runs/release.rst``.
