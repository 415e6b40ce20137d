A0 closure: congestion and hold
===============================

This record covers the last layout changes before the A0 database was frozen for the B0 timing ECO. Two things were open after run ``signoff2``. Global routing left 483 gcell edges over the derated capacity, against a limit of 500 that the flow's settings had set for itself. Hold at FF was repaired with 10 ps in hand, but sign-off read +4.0 ps. The final A0 layout is run ``route21`` (layout settings at commit 5be6b7b; the clean checkout of commit 9bdb4d9 rebuilt the same DEF byte for byte), and its sign-off run is ``signoff3`` (``a0_signoff.rst``), which gave SIGNOFF PASS.

Congestion
----------

The first full pass put the remaining overflow where the parser's wires cross the inner context macros on M6. The map of run ``route20`` does not bear that out. We wrote the global router's guides for that layout and counted, for each window, the length of horizontal M4 and M6 guides that belongs to the meter bus (its ports, the two stage registers and every buffer between them). The meter bus takes 57% of those tracks in the meter band west of x = 120 um, 35% in the band between x = 120 and 200 um, and 18% over the context macros. Most of the overflowing edges are in the band, and the router's layer table puts 230 tracks of overflow on M4, 177 on M6 and 88 on M2. The 576 meter wires cross the whole die, and the flow had put 4,765 buffers on their path, one about every 33 um.

``flow/congestion_map.py`` draws the maps below from the router's congestion report, and the track shares from a guide file and the netlist.

.. list-table:: Attempts, judged at global route (edges over capacity after the first routing and after setup repair; the flow's limit counts report entries)
   :header-rows: 1

   * - attempt
     - change
     - first
     - after repair
     - entries
     - setup at 1.2 ns, SS, on global routes
     - cells
   * - ``route20``
     - (before)
     - 483
     - 466
     - 413
     - +57.9 ps
     - 65,647
   * - 1
     - inner context macros face the parser across a 40 um channel, outer ones face the corners
     - 401
     - 329
     - 301
     - +63.0 ps
     - 62,528
   * - 2
     - engines 0 and 2 held in the north-west and north-east corners, as the plan places them
     - (stopped at the tree)
     -
     -
     - -1,074 ps at the tree
     - not reached
   * - 3
     - half the meter band's area held back by soft strips, twice as much as before
     - 536
     - 527
     - 487
     - +70.0 ps
     - 71,581
   * - 4 (kept)
     - signal wires estimated on M4 for placement and the tree
     - 332
     - 330
     - 306
     - +102.2 ps
     - 62,579

Attempt 1 did what the first pass expected: with the writes no longer crossing a macro, the overflow fell to 329 edges and 3,100 hold buffers were not needed. But the placer then put engine 0 in the band under the west context pair, where the meter bus runs, and the result did not hold. Snapping each macro from the edge of the one before (so that the 2 um back-to-back gap did not shrink to 1.96 um) moved three macros by one site, and the overflow rose to 1,130 edges. Attempt 2 held two engines in corner regions, as the floorplan plan places them. Placement met 1.2 ns with 90.6 ps to spare, but after the tree and its repair 691 ends missed setup, the worst by 1,074 ps, and the attempt was dropped there. The cause was not traced. Attempt 3 took more logic out of the band, and the overflow grew, with 5,900 more cells after repair.

Attempt 4 goes at the buffers. The platform prices every signal wire at 32 ohm/um, close to M3's 36, while wires long enough to need a buffer route on M4 (20 ohm/um) and above. With signal wires estimated on M4, repair put 3,068 fewer cells into the design, 1,047 of them fewer in the meter band (y = 87 to 120 um), and global routing ended 330 edges over. The meter bus itself kept 4,550 of its 4,765 buffers, so its repeaters are set by other limits than the wire estimate. The detailed router routed it clean, and setup at 1.2 ns after extraction rose from +75.6 to +111.9 ps.

No attempt reached a few dozen edges, and the count is not stable. A shift of the whole context row by one site (54 nm) took the kept layout from 330 to 1,395 edges and the layout of ``route20`` from 466 to 1,488, so every arrangement tried sits at the band's capacity, and its figure depends on small changes of the placement. The limit in the settings is now 320 report entries, just above the 306 of the kept layout. The item stays open as ``route_overflow`` in ``signoff/pending``. A real cure needs less horizontal demand in the band than the meter bus and the engines' wires make today, for example meter stages that let the bus run over the south macro rows.

Maps (overflowing gcell edges per 5 x 6 um bin, north at the top, rows by their south edge in um):

``route20``::

    413 entries
      161 |                             1#                                    |
      155 |                              #                                    |
      149 |                       1      443 1        1                       |
      143 |                       2         2        13                       |
      138 |            1          5      2           13                       |
      132 |                       3      2           21                       |
      126 |            2                 8            1                       |
      120 |            21         1      3            2                       |
      114 |            9 713             #      9     2                       |
      108 |            81#89 2       1   33     6                             |
      102 |         14 2 #8#4        2   13  1111                             |
       96 |          2 1 23831       6   1292 4                               |
       90 |             1  212       1    6#852                               |
       84 |                  1            ##733                               |
       78 |                               3 2 2                               |
       72 |                               52  2                               |
       66 |                                                                   |
       60 |                                   1                               |
       54 |                                                                   |
       48 |                                                                   |
       42 |                                                                   |
       36 |                                                                   |
       30 |                   1                                               |
       24 |                                                                   |
       18 |                   3                                               |
       12 |                  17                                               |
        6 |                   9                                               |
        0 |                  2#           1                                   |

Attempt 1::

    301 entries
      161 |                             1                                     |
      155 |                             623   1                               |
      149 |                                                                   |
      143 |                     3 1                                           |
      138 |               4                                                   |
      132 |               4                                                   |
      126 |               2  1                  3                             |
      120 |               5  2  1               8                             |
      114 |               84195 55              2                             |
      108 |               733##1#7   63         3                             |
      102 |               1 1## 32   23         1                             |
       96 |                 1## 61    3                                       |
       90 |                1 ## 4                                             |
       84 |                  35                                               |
       78 |                   4                                               |
       72 |                  13                                               |
       66 |                                                                   |
       60 |                                                                   |
       54 |                                                                   |
       48 |                                                                   |
       42 |                                                                   |
       36 |                                                                   |
       30 |                                                                   |
       24 |                                                                   |
       18 |                                                                   |
       12 |                               1                                   |
        6 |                                                                   |
        0 |                   1                                               |

Attempt 3::

    487 entries
      161 |                              #                                    |
      155 |            2#4               5                                    |
      149 |            3#                4                                    |
      143 |            591    1   4      5           22                       |
      138 |            5#1        3     24                                    |
      132 |            5#3        7      6     2      4                       |
      126 |            39         3      2            1                       |
      120 |        15  98         3      2            2                       |
      114 |       1    ##1 1       1     2           12   1                   |
      108 |            7## 4      121    5                                    |
      102 |            9#8 4  1                                               |
       96 |            4#4 # 34             1                                 |
       90 |            231 #524  1         91                                 |
       84 |             2  24             331 3                               |
       78 |             1     1           1  25                               |
       72 |                               1  14                               |
       66 |                                   1                               |
       60 |                               2                                   |
       54 |                                                                   |
       48 |                                                                   |
       42 |                                                                   |
       36 |                                                                   |
       30 |                                                                   |
       24 |                                                                   |
       18 |                               1                                   |
       12 |                                   1                               |
        6 |                   1           4                                   |
        0 |                               6                                   |

Attempt 4, kept (``route21``)::

    306 entries
      161 |                              6                                    |
      155 |                              # 131                                |
      149 |                              #                                    |
      143 |            28         2      7                                    |
      138 |            11         3      3            1                       |
      132 |            23         3      2            1                       |
      126 |            21         1      6           21                       |
      120 |            32                3            3                       |
      114 |            7332              8      5     1                       |
      108 |            53 79     2       9 1                                  |
      102 |          1 33 89          1   1                                   |
       96 |          1 11 3# 411      1   4822   1                            |
       90 |                3 6 1   1      69321                               |
       84 |                1 11           ##21                                |
       78 |                               24                                  |
       72 |                               6                                   |
       66 |                               21                                  |

Hold at FF
----------

The flow's figures and sign-off's did agree once both read the same wires. On ``route20`` the flow's final report, on extracted wires, read +4.6 ps at FF, and sign-off read +4.0 ps. On the worst paths the two were within 2 ps (``a0_worst_paths.rst``). Parasitics are the same at both corners, since ASAP7 has one set of extraction rules, and both read the derates from the same SDC. The final report now reads the SPEF for each corner, as sign-off does.

The gap was between the figures that the repair used and the extracted ones. Hold is repaired at the tree stage on wires estimated from placement. There the registers' clock pins at FF are reached between 184.9 and 204.5 ps, and after extraction between 181.3 and 198.0 ps, so a 10 ps margin at the tree left 2.7 ps on the routed wires of ``route21``. On global routes the same pins read 202.5 to 233.2 ps, which is why hold is not repaired there.

A new stage (``flow/route_hold.tcl``) now runs after detailed routing. It extracts the routed wires, reads them for each corner, repairs hold at SS and FF with a margin of 5 ps, legalizes only the new and resized cells, and routes their nets again. On ``route21`` it added 1,671 buffers and resized 415 cells. Setup did not move.

.. list-table:: Worst hold at FF, functional mode
   :header-rows: 1

   * - figure
     - ``route20``
     - ``route21``
   * - tree stage, placement estimates
     - +10.0 ps
     - +10.0 ps
   * - routed, extracted, before the new stage
     - +4.6 ps
     - +2.7 ps
   * - routed, extracted, final
     - +4.6 ps
     - +9.6 ps
   * - sign-off
     - +4.0 ps
     - +9.0 ps

On ``route21`` the flow's hold figures on extracted wires are +21.5, +14.9 and +9.6 ps at SS, TT and FF (TT from the timing of B0's first ECO round, which reads the same wires), and sign-off's are +20.0, +13.8 and +9.0 ps, so the two agree within 1.5 ps at every corner and the flow's figure can be used during the ECO.

The chip times twelve of these blocks flat, and hold inside a block can read a few ps worse there than alone, so the block keeps about 9 ps at FF. A margin of 16 ps at the tree stage would have cost 2,800 buffers and doubled the overflow, and margins of 5, 6 and 8 ps in the new stage added 1,220, 1,433 and 2,133 buffers on a trial layout for the same result of about 10 ps, so 5 ps was kept.

Not checked
-----------

The attempts were judged at global route on single runs, and only the kept one was routed and signed off. The overflow's spread was measured with one shift of the context row for two arrangements, not more.
