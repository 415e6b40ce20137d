A0 and B0 with the mended replay window
=======================================

Up to release 1.6 the decision judged a token's epoch window from its 4-bit key slot and the low four bits of the live epoch, so a token whose token check and decision straddled the advance into its slot's next epoch, sixteen epochs on, was forwarded as new a second time. G0 carried the mend in its patches. This record covers the mend in the released RTL, model and testbench, and the new layout of A0 and B0 from it. C0 to F0 are made from the A0 database of release 1.6 and keep the fault, and they run at commit 04c7a64.

Function
--------

The mend is G0's (specification, section Decision stage): each key slot keeps the high twelve bits of its key's epoch, the token check's report writes them into the token's context row, and the decision compares the whole epoch with ``E`` and ``E - 1``. ``ID`` reads 0x51490113. Revision 0x06 was tried first and dropped, because the interface tells drivers to use ``STATUS`` bits 4 to 6 when bits 15:8 read 0x02 or more, and those bits read 0 on A0's function. Bits 7:4 read 0 on every earlier revision, so they now mark the mend.

The testbench gained the runs ``epoch_stall``, ``epoch_lifetime`` and ``epoch_backlog`` (the fault's three inputs), which the ``advance`` run also goes on with, and the ``memories`` run now expects ``EPOCH`` for a token of epoch 0 in epoch 16 under its old key. The simulator at 1.25 ns:

.. list-table::
   :header-rows: 1

   * - run (seed)
     - mended RTL
     - RTL of commit 04c7a64
   * - ``memories`` (4)
     - pass, 6,341 verdicts
     - fail, 2 errors, the first ``expected ... reason 12 ..., seen ... reason 0``
   * - ``advance`` (5)
     - pass, 181 verdicts
     - fail, 12 errors, the copy of the token of epoch 1 seen ``TOKEN_NEW``
   * - ``epoch_stall`` (12)
     - pass, 65 verdicts
     - fail, 4 errors, the same
   * - ``epoch_lifetime`` (13)
     - pass, 15 verdicts
     - fail, 4 errors, the same
   * - ``epoch_backlog`` (14)
     - pass, 62 verdicts
     - fail, 4 errors, the same
   * - ``workload``
     - pass, 220.66 cycles per Initial with 3 engines (662.0)
     - (not run)

``make window-unmended`` keeps the right-hand column as a check: it applies ``tests/unmended/rtl.patch`` (the mend's RTL part reversed) to a copy and wants each run to fail on the window's verdict and on none of the bench's own stimulus checks. Given a patch that only sets ``ID`` back to 0x01, it failed with every run "passed on the RTL from before the mend".

The unit tests follow the new ports. The token check's bench answers each epoch write in the next cycle and checks the epoch written for each job's key slot, the verdict queue's bench checks the epoch taken from the row, and the decision stage's bench gives each request its key's epoch and adds two tokens in the current and previous slot under keys sixteen epochs older, which must get ``EPOCH``. Each new check was seen to fail on a copy of the RTL with one fault put in (key epoch from ``slot <= epoch[3:0]``, the row's epoch bits read one bit off, the window judged by the slot alone). The first CI run after the mend (commit e836941) failed its units step, because the token check's bench still left the new handshake low. The ``ID`` checks of the register port's and the model's unit tests read 0x51490113.

G0's patches were written again against the mended sources (``diff -ruN`` from the mended ``rtl/``, ``model/`` and ``tb/`` to G0's files of commit 04c7a64). ``make g0-src`` gives G0's files byte for byte, and ``make g0`` in a build folder of its own rebuilt G0's DEF byte for byte (MD5 baa0c5cc) at commits eb63eab and 729bc0a.

Layout
------

A0 is laid out again by its own flow. The layouts were judged at global route, and each one went on to detailed routing only to see whether it routed clean.

.. list-table:: Attempts (report entries of the global router's congestion report, which the flow's limit counts; gcell edges over the derated capacity after setup repair in brackets)
   :header-rows: 1

   * - attempt
     - change
     - overflow
     - cells at the end
     - setup at 1.2 ns, SS, extracted
     - result
   * - 1
     - the mended RTL with ``ID`` revision 0x06, A0's settings
     - 630 (760)
     - 65,981
     - +81.6 ps
     - 0 router markers, but the floorplan's estimate grew the die to 333.72 x 167.94 um, over the outline that the limits hold
   * - 2
     - the outline of RTL freeze kept (``core_outline`` in ``flow/settings.tcl``)
     - 690 (744)
     - 65,791
     - +90.7 ps
     - 0 router markers; dropped with the ``ID`` value
   * - 3
     - ``ID`` 0x51490113
     - 2,585 (2,962)
     - 83,985
     - +65.5 ps
     - 0 router markers; setup repair at the tree added 18,212 buffers
   * - 4 (kept)
     - setup repair at the tree and on global routes with the layout tool's ``-few_cells``
     - 2,914 (3,229)
     - 67,831
     - +70.6 ps
     - 0 router markers, 0 antenna violations

Attempt 3 differs from attempt 2 in two tie cells, and the overflow grew fourfold. In its tree stage the setup repair found every end met by 295 ps, then sized 17,685 cells at once for slack and area, broke two ends and buffered its way back with 18,212 buffers. The layout tool names ``-few_cells`` for repairs that should change the cells of failing paths alone, and attempt 4 uses it at the tree and on global routes: the tree stage then resized 6 cells. That took 17,000 cells out, but the overflow did not fall, so the buffers were not its cause.

The map of attempt 4 (overflowing gcell edges per 5 x 6 um bin) shows where the edges are. Most lie in a column at x = 150 to 182 um, from the south edge to the gap between the two context pairs. In the south band the key store stands in that column, and HKDF engine 1 was placed on both of its sides (3,310 of its cells within 8 um of the macro's edges), so its wires cross the macro on the few horizontal tracks above it. North of the key store, the parser (3,080 cells) and engine 2 (1,608) fill the column. The rest lies in the meter band as on A0 of release 1.6.

::

    2914 entries; a digit is the count in its bin, # ten or more; north at the top, rows by their south edge in um
      161 |                             ##                1                   |
      155 |                             ##8##91                               |
      149 |                            1##4#863                               |
      143 |                       1   1 ## 1  1                               |
      138 |                       1    29#  1                                 |
      132 |            11         3    1##                                    |
      126 |            1               29#     3                              |
      120 |            1              32##13 213                              |
      114 |            5      1       5###37 7161     1      1                |
      108 |          3 84             ###61#76764 2                           |
      102 |          1 3              ###59####71 2                           |
       96 |           1          3    99#38####5                              |
       90 |                           3143#####                               |
       84 |                              1#####                               |
       78 |                               #####                               |
       72 |                               #####                               |
       66 |                               #####                               |
       60 |                               #####                               |
       54 |                               #####                               |
       48 |                               5####                               |
       42 |                                ###6                               |
       36 |                               3###8                               |
       30 |                               2####                               |
       24 |                                ####                               |
       18 |                               ####6                               |
       12 |                               ####8                               |
        6 |                               #####                               |
        0 |                               #####                               |

Moving the key store east against the replay filter would join the two halves of the south band, but the register port's pins stand east of the key store and would have to move, which changes the block's pins for the chip. It was tried no further than the pin step. The HKDF engines were held in the corners once before, in A0's closure, and the tree then missed setup by over 1 ns, so that was not repeated. The flow's limit is now 3,000 entries, and ``route_overflow`` in ``signoff/pending`` gives the new figure.

The final DEF has MD5 76a80897, the same in two build folders (``build/flow`` and a trial folder). Flow timing on extracted wires: setup +95.6 ps at 1.25 ns and +70.6 ps at 1.2 ns at SS, hold +28.4 ps at SS and +9.8 ps at FF, 67,831 cells with 1,741 changed by the hold repair on routed wires. The pin placement is A0's of release 1.6, since the pin step reads only the floorplan.

B0
--

B0's round 1 timed A0's database at 1.2 ns and found no end to repair (``round1: no end fails at SS, FF or TT, nothing is changed``), so B0's DEF equals A0's and ``make b0-equivalence`` proves the round's netlist equal to A0's.

.. list-table:: B0 rounds, slack in ps at 1.2 ns
   :header-rows: 1

   * - round
     - setup WNS / TNS, func, SS
     - hold, func, SS / TT / FF
     - instances touched
   * - A0
     - +70.5 / 0.0
     - +28.4 / +17.5 / +9.8
     -
   * - round 1
     - +70.5 / 0.0
     - +28.4 / +17.5 / +9.8
     - 0 of 67,831

Sign-off
--------

``signoff run --record`` at commit 729bc0a, one run at a time, -j 8:

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (``signoff12-a0``)
     - B0 (``signoff12-b0``)
   * - verdict
     - SIGNOFF PASS, 28 checks, 31 min
     - SIGNOFF OPEN on ``frozen`` and ``goals`` (the two ``tool:`` rows), 27 checks passed, 27 min
   * - setup, func, SS / TT / FF
     - +98.0 / +238.4 / +316.0 ps at 1.25 ns
     - +73.0 / +213.4 / +291.0 ps at 1.2 ns
   * - hold, func and shift, SS / TT / FF
     - +28.7 / +16.9 / +9.4 ps
     - +28.7 / +16.9 / +9.4 ps
   * - power on the workload, SS
     - 128.8 mW
     - 131.2 mW (workload at 1.2 ns)
   * - static IR drop, VSS / VDD
     - 1.11% / 0.84%
     - 1.13% / 0.85%
   * - coverage, lines / branches
     - 98.94% / 97.40%
     - (same RTL and bench)
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - (same)

Both worst setup paths start at ``verdict_ready`` and end at a verdict entry's clock gate, and the worst hold at FF is a scan hop in the parser. The mutant survivors are those of ``runs/mutant_survivors.rst`` (13, 17, 91 and 100), with the ``last_retry`` stamp now drawn as number 30 at ``rate_limiter.sv:306``. Both runs wrote their figures to ``runs/signoff.csv``. B0's ``frozen`` check stopped again on a start equal to the final layout, and its touched-cells goal has no figure without it. ``make b0-equivalence`` and ``make check-floorplan-b0`` stand in and pass. ``signoff lock`` passes: the locked limits are unchanged, and the testbench is not locked.

Own checks, run one by one at commit 729bc0a: ``check-utilization`` (53.24% at the start, 52.71% at the end), ``check-vt-share`` (0 SLVT), ``check-clock-tree``, ``check-models`` and ``check-models-b0`` (112 figures at FF, 0 over the tolerance), ``window-unmended``, ``b0-equivalence`` (EQUIVALENT), ``check-floorplan-b0``, ``check-vt-share-b0``, ``reset-xcheck``, ``scan-shift``, ``reset-xcheck-final``, ``scan-shift-final``, ``reset-xcheck-b0`` and ``scan-shift-b0`` pass. ``check-clock-slew-a0`` and ``check-clock-slew-b0`` fail: 15 clock pins over the tree builder's 60 ps target at TT, worst 80.2 ps at TT and 97.7 ps at SS on ``clkbuf_leaf_4_u_verdict__0775_/A``, among them the parser's sample clock gate (68.3 ps at TT). Register clock pins read 41.5 ps at TT. The ``clock_slew`` row in ``signoff/pending`` gives the figure. G0's own checks ran on the G0 rebuilt at 729bc0a and all pass, ``check-floorplan-g0`` against the mended A0's DEF among them. G0's sign-off was not run again, since nothing that it reads changed.

From a clean checkout of commit 1f2461e with an empty build folder, one ``make signoff`` command (run ``signoff13-make``, 136 minutes) rebuilt A0 and B0 (MD5 76a80897) and G0 (baa0c5cc), ran every own check and the three sign-off runs, and ended with exit 2. The only failures were ``check-clock-slew-a0`` and ``check-clock-slew-b0``. A0 got SIGNOFF PASS (29 checks, its ``record`` check now comparing with the recorded figures), B0 SIGNOFF OPEN on ``frozen`` and ``goals`` alone, and G0 SIGNOFF PASS (29 checks, setup +10.5 ps and hold +2.2 ps, 144.66 mW, as ``signoff11-g0``).

What was not done: C0 to F0 were not built, and the fault's three inputs were run at one seed each, as on G0.
