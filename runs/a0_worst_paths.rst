A0 worst paths
==============

Figures from the final A0 layout, run ``route21`` (layout settings at commit 5be6b7b), timed by ``make paths`` at commit 6615ca3. The database holds 64,250 cells.

``make paths`` times the routed database with its SPEF in four sessions of the layout tool, each with one corner loaded. Setup is timed at SS in the functional mode, at the sign-off period (1250 ps) and at B0's (1200 ps), and hold at FF in the functional and the shift mode. Each session writes the three worst paths of the block and the worst path into and out of each macro group to ``build/flow/reports/paths/``, and ``flow/worst_paths.py`` turns the four reports into tables. The four tables of worst paths and macro groups below were generated that way by ``make paths`` and are copied unchanged. At eight threads a session took about 3 s.

The unit is the top-level instance in the names of the startpoint and the endpoint (``port`` for a block port). The depth counts every cell between the launching pin and the capturing pin, buffers and inverters included. A stage is a cell arc together with the wire that the cell drives, and for the launching register or macro it is the clock-to-output. The wire part is given where it is 10 ps or more.

The worst figures moved as follows from the previous layout, ``route20``, whose reports were made by the same target:

.. list-table:: Worst figures, ``route20`` and ``route21``
   :header-rows: 1

   * - figure
     - ``route20``
     - ``route21``
   * - setup at SS, 1250 ps
     - 120.2 ps (``verdict_ready``)
     - 137.8 ps (``verdict_ready``)
   * - setup at SS, 1200 ps
     - 75.6 ps (``u_engine[0]``, round)
     - 112.8 ps (``verdict_ready``)
   * - hold at FF
     - 4.6 ps (scan stitch)
     - 9.6 ps (scan stitch)
   * - setup into a macro at SS, 1200 ps
     - 113.6 ps (context store)
     - 127.1 ps (context store)
   * - hold into a macro at FF
     - 22.2 ps (context store)
     - 18.7 ps (context store)

Setup at SS
-----------

.. list-table:: Worst setup paths at SS, functional mode
   :header-rows: 1

   * - period (ps)
     - startpoint
     - endpoint
     - unit
     - depth
     - slack (ps)
     - largest stages (ps)
   * - 1250
     - ``verdict_ready``
     - ``u_verdict.g_entry[1].u_entry_gate.u_cell/ENA``
     - port to u_verdict
     - 7
     - 137.8
     - OR2x6 57.2, AO21x2 42.8, AO22x2 41.0
   * - 1250
     - ``verdict_ready``
     - ``u_verdict.g_entry[0].u_entry_gate.u_cell/ENA``
     - port to u_verdict
     - 6
     - 145.5
     - NAND2x2 66.4, OR2x6 51.5, AO22x2 41.2
   * - 1250
     - ``u_core_reset_sync.stage2$_DFF_P_/QN``
     - ``header_ready``
     - u_core_reset_sync to port
     - 9
     - 154.3
     - AND5x1 77.6, BUFx3 74.2, SDFHx1 72.6
   * - 1200
     - ``verdict_ready``
     - ``u_verdict.g_entry[1].u_entry_gate.u_cell/ENA``
     - port to u_verdict
     - 7
     - 112.8
     - OR2x6 57.2, AO21x2 42.8, AO22x2 41.0
   * - 1200
     - ``u_engine[1].u_hkdf.u_core.schedule[466]$_DFF_P_/QN``
     - ``u_engine[1].u_hkdf.u_core.schedule[511]$_DFF_P_/D``
     - u_engine[1]
     - 23
     - 113.3
     - FAx1 118.0, SDFHx1 99.9, OA332x2 53.9
   * - 1200
     - ``u_engine[0].u_hkdf.u_core.schedule[468]$_DFF_P_/QN``
     - ``u_engine[0].u_hkdf.u_core.schedule[510]$_DFF_P_/D``
     - u_engine[0]
     - 26
     - 115.6
     - SDFHx1 105.0, FAx1 71.9, FAx1 61.5


The enable of verdict entry 1's clock gate, fed from ``verdict_ready``, is now the worst path at both periods. The port budget lets the input arrive half a period after the reference register's clock (625 ps after 348.3 ps at 1250 ps). The gate's clock pin is four buffers from the clock port and sees the edge at 193.8 ps, and the gate asks for 54.2 ps of setup. The seven cells of the enable cone take 230 ps, against 246 ps on ``route20``, and the largest is the ``OR2x6`` that drives nine loads (34.3 fF). Delaying the gate's clock would delay the entry registers behind it as well, so the next thing to try is a shorter cone, that is upsizing or SLVT on the ``OR3x1`` and the ``OR2x6``, or a buffer to split the ``OR2x6`` load. Since the budget shrinks with the period, this path loses only 25 ps at 1200 ps. The enable of entry 0 follows at 1250 ps with 145.5 ps, through a ``NAND2x2`` that drives 18.1 fF at a 120 ps slew into a 17-load inverter, and the same changes would help it.

The third path at 1250 ps runs from the core reset synchronizer's last stage to the ``header_ready`` port. After the 72.5 ps clock-to-output, nine cells take 464 ps. Most of it is spent in a fan-out tree behind an ``AO22x1`` (an ``INVx5`` with 13 loads and a ``BUFx3`` with ten), in the ``AND5x1`` that forms the ready and in the two buffers after it. The output budget is 40% of the period, so the path loses 30 ps at 1200 ps and keeps about 124 ps there. Upsizing the ``AND5x1`` and the two buffers after it would come first if it ever mattered.

At 1200 ps the engines follow with 113.3 and 115.6 ps. Both are in the SHA-256 message schedule, from bits of word 14 (``schedule[466]`` and ``schedule[468]``) through the small sigma 1, the two carry-save adders of the four terms and the carry chain of the final add, into the top bits of the new word 15. In ``u_engine[1]`` the flop drives four loads and needs 99.5 ps to switch, the first ``FAx1`` sum output takes 117 ps at a 112 ps slew, and the last seven ``FAx1`` carries take 273 ps in series. ``FAx1`` is the only full adder in the library, so the first try for B0 is SLVT on the adder chain and on the schedule flops, within the 35% SLVT share. The round paths from ``e`` to ``a`` that led on ``route20`` are not among the five worst at 1200 ps any more (the fifth keeps 118.6 ps in the final timing report).

The flow's final timing report, which loads both corners, agrees with these figures on every register-to-register path. On the port paths it reads 136.9 and 111.9 ps for the verdict path and 160.0 ps for ``header_ready``, because its session takes a different register near the mean clock arrival as the reference for the port budgets (a schedule register of ``u_engine[1]`` at 349.2 ps, against ``u_unmask.key_word[16]`` at 348.3 ps here), with a different credit for the common part of the tree.

The report lines of the worst path at 1200 ps::

   path worst 1
   startpoint verdict_ready
   endpoint u_verdict.g_entry[1].u_entry_gate.u_cell/ENA
   units port u_verdict
   slack_ps 112.8
   arrival_ps 1196.8
   required_ps 1309.6
   start_ps 966.6
   launch_clock_ps -
   capture_clock_ps 193.8
   depth 7
   stage 1 57.2 2.2 remap8333/Y OR2x6_ASAP7_75t_L
   stage 2 42.8 4.8 u_verdict.g_entry[1].u_entry_gate._02_/Y AO21x2_ASAP7_75t_L
   stage 3 41.0 0.5 remap8271/Y AO22x2_ASAP7_75t_L

Hold at FF
----------

.. list-table:: Worst hold paths at FF
   :header-rows: 1

   * - mode
     - startpoint
     - endpoint
     - unit
     - depth
     - slack (ps)
     - largest stages (ps)
   * - func
     - ``u_parser.packet_high[473]$_DFF_P_/QN``
     - ``u_parser.bucket[2]$_DFFE_PP_/SI``
     - u_parser
     - 0
     - 9.6
     - SDFHx1 36.0
   * - func
     - ``u_parser.packet_high[484]$_DFF_P_/QN``
     - ``u_parser.packet_low[484]$_DFF_P_/SI``
     - u_parser
     - 0
     - 9.7
     - SDFHx1 36.5
   * - func
     - ``reg_write_data[9]``
     - ``u_regs.held_data[9]$_DFFE_PP_/D``
     - port to u_regs
     - 2
     - 9.7
     - BUFx2 12.5, AO32x1 10.3
   * - shift
     - ``u_parser.packet_high[473]$_DFF_P_/QN``
     - ``u_parser.bucket[2]$_DFFE_PP_/SI``
     - u_parser
     - 0
     - 9.6
     - SDFHx1 36.0
   * - shift
     - ``u_parser.packet_high[484]$_DFF_P_/QN``
     - ``u_parser.packet_low[484]$_DFF_P_/SI``
     - u_parser
     - 0
     - 9.7
     - SDFHx1 36.5
   * - shift
     - ``reg_write_data[9]``
     - ``u_regs.held_data[9]$_DFFE_PP_/D``
     - port to u_regs
     - 2
     - 9.7
     - BUFx2 12.5, AO32x1 10.3


Hold is now set by the stage that repairs it on extracted wires after detailed routing, with a 5 ps margin. Nothing ended below 9.6 ps. Two of the three worst paths are scan stitches inside the parser, a flop's output wired straight to the scan input of the next flop in the chain. ``packet_high[473]`` hangs below the parser's second-beat clock gate and sees the edge at 173.4 ps, while ``bucket[2]`` is on the ungated tree and sees it at 196.1 ps. The capturing clock is thus 22.7 ps later, or 11.9 ps once the common part of the tree is credited. With the 8 ps uncertainty and the flop's 6.5 ps hold time, the 36 ps clock-to-output leaves 9.6 ps.

The third is the register port. The minimum input delay of ``reg_write_data`` is zero after the early clock of the reference register ``u_regs.held_write`` (47.4 ps), while ``u_regs.held_data[9]`` sees its late clock at 54.4 ps, and nothing is credited for the common tree through an input delay. The input buffer and one ``AO32x1`` take 22.8 ps, which leaves 9.7 ps. If timing at the chip level takes any of these lower, a hold buffer on the scan input or behind the port is the fix.

The shift mode gives the same list to the tenth of a picosecond. The timer keeps the scan-input checks of the scan flops in the functional mode (``scan_en`` held low) and the data checks in the shift mode, and the worst hold paths are the same in both.

Macro groups
------------

Setup into and out of each group at SS, with the slack at both periods where the path is the same:

.. list-table:: Macro groups, setup at SS
   :header-rows: 1

   * - group (macros)
     - direction
     - startpoint
     - endpoint
     - depth
     - slack (ps) at 1250 / 1200
     - largest stages (ps)
   * - u_context (4)
     - in
     - ``u_context.free_map[62]$_DFF_P_/QN``
     - ``u_context.g_macro[2].u_sram.u_macro/addr_in[1]``
     - 21
     - 177.1 / 127.1
     - BUFx5 133.7 (wire 74.9), AO32x2 75.2, AO331x2 70.9
   * - u_context (4)
     - out
     - ``u_context.g_macro[0].u_sram.u_macro/rd_out[100]``
     - ``u_context.token_job_dcid[100]$_DFF_P_/D``
     - 0
     - 874.4 / 824.4
     - fakeram7_64x256 362.5 (wire 122.7)
   * - u_rate (8)
     - in
     - ``u_rate.clearing$_DFFE_PP_/QN``
     - ``u_rate.g_bucket[7].u_memory.u_macro/wd_in[13]``
     - 8
     - 460.4 / 410.4
     - BUFx16f 130.1 (wire 87.7), SDFHx1 114.6, INVx4 72.3 (wire 23.5)
   * - u_rate (8)
     - out
     - ``u_rate.g_bucket[0].u_memory.u_macro/rd_out[60]``
     - ``u_rate.last_retry[14]$_DFFE_PP_/D``
     - 22
     - 232.1 / 182.1
     - fakeram_256x64 244.9, OA21x2 66.6, AO222x2 63.8
   * - u_replay (8)
     - in
     - ``u_rate.token_code[2]$_DFFE_PP_/QN``
     - ``u_replay.g_bank[0].g_table[1].u_memory.u_macro/addr_in[2]``
     - 14
     - 356.5 / 306.5
     - AO32x2 101.7 (wire 12.7), SDFHx1 78.6, OAI22x1 53.8
   * - u_replay (8)
     - out
     - ``u_replay.g_bank[0].g_table[2].u_memory.u_macro/rd_out[37]``
     - ``u_rate.repeat_left[7]$_DFFE_PP_/D``
     - 19
     - 381.1 / 331.1
     - fakeram_256x64 256.9 (wire 17.1), OR3x4 80.4, AO32x2 57.6
   * - u_token (1)
     - in
     - ``u_token.phase[1]$_DFFE_PP_/QN``
     - ``u_token.u_key_store.u_macro/addr_in[3]``
     - 8
     - 542.2 / 492.2
     - OR3x4 107.3, SDFHx1 103.7, INVx1 80.6
   * - u_token (1)
     - out
     - ``u_token.u_key_store.u_macro/rd_out[23]``
     - ``u_token.round_key[23]$_DFFE_PP_/D``
     - 3
     - 874.7 / 824.7
     - fakeram_256x128 244.7, AO32x2 56.5, AO331x1 47.3


* Into the context store, the search for a free slot in the 64-entry free map takes fifteen cells in a row, mostly ``OA211x2`` and ``OA331x1`` at 35 to 40 ps each, 525 ps in all. The result then drives the address of the four macros through an ``INVx6`` with 22 loads, an ``AO32x2`` and a ``BUFx5`` that carries 63.7 fF, 62 ps in the cell and 75 ps on the wire to macro 2. The clock reaches macro 2 103 ps before the launching flop, and the macro asks for 50 ps of setup. The path keeps 127.1 ps at 1200 ps, 13.5 ps more than on ``route20``, and is no longer among the five worst. Splitting the address net with a second buffer would take most of the wire delay away, and SLVT on the chain would come next, since a search in tree form would change the RTL.
* Out of the context store, the read data of macro 0 reaches the token job register after the macro's 239.8 ps clock-to-output and 122.7 ps on one unbuffered net with two loads (37.5 fF). A buffer would shorten that wire if it ever mattered, but the path keeps 874 ps.
* Into the rate buckets, the clear flag ``clearing`` fans out through eight cells, most of them buffers and inverters, and the last ``BUFx16f`` drives the same write data bit of all eight macros over 87.7 ps of wire. Nothing is needed with 460 ps.
* Out of the rate buckets, the bucket word goes from the macro's clock-to-output (240 ps) through 22 stages of the decision logic into ``last_retry``. The word select in ``AO222x2`` cells comes first, and an ``OA21x2`` with 17 loads and a second ``AO222x2`` come late. At 182.1 ps (1200 ps) this group has the least margin after the context store. SLVT on the ``AO222`` select cells and a buffer on the 17-load net would come first.
* Into the replay filter, the probe address starts at the rate unit's ``token_code`` register, passes seven gates and a buffer tree of five stages, and ends in a mux of the table's wrapper (``AO32x2``, 91.6 ps into 16.3 fF). It keeps 356 ps.
* Out of the replay filter, the probe bit travels 17 ps of wire and 19 stages of the decision logic into the repeat credit. It keeps 381 ps.
* Into and out of the key store, the round-key address comes from the token check's phase counter in eight stages, and the read data goes through three cells into the round-key register. Both keep more than 540 ps.

Hold into and out of each group at FF, in the functional and the shift mode:

.. list-table:: Macro groups, hold at FF
   :header-rows: 1

   * - group (macros)
     - direction
     - startpoint
     - endpoint
     - depth
     - slack (ps) at func / shift
     - largest stages (ps)
   * - u_context (4)
     - in
     - ``u_parser.sideband[137]$_DFF_P_/QN``
     - ``u_context.g_macro[2].u_sram.u_macro/wd_in[201]``
     - 1
     - 18.7 / 18.7
     - SDFHx1 33.2, INVx1 17.4
   * - u_context (4)
     - out
     - ``u_context.g_macro[1].u_sram.u_macro/rd_out[128]``
     - ``u_context.unmask_first_byte[0]$_DFF_P_/D``
     - 0
     - 119.5 / 119.5
     - fakeram7_64x256 197.0
   * - u_rate (8)
     - in
     - ``u_rate.last_retry[6]$_DFFE_PP_/QN``
     - ``u_rate.g_bucket[3].u_memory.u_macro/wd_in[38]``
     - 2
     - 44.4 / 44.4
     - SDFHx1 37.0, BUFx24 24.6, NOR2x2 13.9
   * - u_rate (8)
     - out
     - ``u_rate.g_bucket[3].u_memory.u_macro/rd_out[39]``
     - ``u_rate.last_retry[7]$_DFFE_PP_/D``
     - 3
     - 155.4 / 155.4
     - fakeram_256x64 198.0, AO222x2 16.9, NOR3x1 8.0
   * - u_replay (8)
     - in
     - ``u_replay.probed$_DFF_P_/QN``
     - ``u_replay.g_bank[0].g_table[0].u_memory.u_macro/ce_in``
     - 3
     - 46.6 / 46.6
     - SDFHx1 29.8, AO221x2 22.9, AND2x6 19.1
   * - u_replay (8)
     - out
     - ``u_replay.g_bank[1].g_table[0].u_memory.u_macro/rd_out[21]``
     - ``u_replay.g_bank[0].g_table[0].u_memory.u_macro/wd_in[21]``
     - 1
     - 163.3 / 163.3
     - fakeram_256x64 198.4, AO332x2 34.0
   * - u_token (1)
     - in
     - ``u_token.round_key[53]$_DFFE_PP_/QN``
     - ``u_token.u_key_store.u_macro/wd_in[53]``
     - 2
     - 47.0 / 47.0
     - SDFHx1 37.5, AO32x2 22.6, INVx1 11.8
   * - u_token (1)
     - out
     - ``u_token.u_key_store.u_macro/rd_out[112]``
     - ``u_token.round_key[112]$_DFFE_PP_/D``
     - 2
     - 161.2 / 161.2
     - fakeram_256x128 198.4, AO332x1 16.9, AO32x1 8.6

The macros' input hold is the tight side. The shortest is the parser's sideband register into the write data of context macro 2, through one inverter, with 18.7 ps left against the macros' 50 ps input hold (22.2 ps on ``route20``). The tree brings the macro's clock 15.3 ps ahead of the launching flop, which covers the rest, and the flow's final report gives the same 18.7 ps as its macro input hold. The bucket, filter and key store inputs keep 44 to 47 ps. Out of the macros, their 196 ps clock-to-output at FF leaves at least 119 ps of hold on every group, including the filter's path from a table of bank 1 into the write data of the same table in bank 0.

Against the sign-off run
------------------------

The sign-off command timed the same layout (``route21``) with its own extraction, at 1250 ps only. The reports read here are those of a whole run at commit 5be6b7b, made before ``signoff3``; ``signoff3`` gave the same setup and hold figures at every corner. Its setup report for the functional mode at SS leads with the two verdict entry gates, as the flow does, and puts the schedule paths of ``u_engine[1]`` and ``u_engine[0]`` next. Its hold report at FF leads with the same parser stitch. Its table of the worst slack at each endpoint gives the figures below where the worst path to that endpoint is ours. The engine path is compared at 1250 ps, where the flow's final timing report gives it 165.6 ps.

.. list-table:: Slack in ps, flow against sign-off (func, 1250 ps)
   :header-rows: 1

   * - path
     - corner
     - flow
     - sign-off
   * - ``verdict_ready`` to entry gate 1
     - SS
     - 137.8
     - 139.3
   * - ``verdict_ready`` to entry gate 0
     - SS
     - 145.5
     - 145.8
   * - core reset synchronizer to ``header_ready``
     - SS
     - 154.3
     - 189.6
   * - ``u_engine[0]`` ``schedule[468]`` to ``schedule[510]``
     - SS
     - 165.6
     - 174.0
   * - into the context store
     - SS
     - 177.1
     - 182.2
   * - out of the context store
     - SS
     - 874.4
     - 885.9
   * - into the rate buckets
     - SS
     - 460.4
     - 466.9
   * - into the replay filter
     - SS
     - 356.5
     - 369.5
   * - into the key store
     - SS
     - 542.2
     - 551.5
   * - ``packet_high[473]`` to ``bucket[2]``
     - FF
     - 9.6
     - 9.0
   * - ``packet_high[484]`` to ``packet_low[484]``
     - FF
     - 9.7
     - 10.0
   * - ``reg_write_data[9]`` to ``held_data[9]``
     - FF
     - 9.7
     - 9.9
   * - into the context store
     - FF
     - 18.7
     - 16.0
   * - out of the context store
     - FF
     - 119.5
     - 120.1
   * - into the rate buckets
     - FF
     - 44.4
     - 42.9
   * - into the replay filter
     - FF
     - 46.6
     - 50.8
   * - into the key store
     - FF
     - 47.0
     - 53.1

The two agree on which paths are worst. For setup the flow is the more pessimistic on every path, by 0.3 to 13 ps on register and input paths, so the flow's figures are safe to steer B0 by. At ``schedule[511]`` of ``u_engine[1]`` sign-off finds its worst path from ``schedule[468]`` at 173.8 ps, where the flow has 163.3 ps from ``schedule[466]``. The output path to ``header_ready`` reads 35.3 ps more in sign-off. Its budget counts from the clock of a reference register that each session picks near the mean arrival, and sign-off picks ``u_engine[2].u_hkdf.pending_dcid[51]`` where the flow picks ``u_unmask.key_word[16]``. The flow's two reports already differ by 5.7 ps on this path for that reason alone, so the figure depends on the pick more than on the layout. For hold the two differ by at most 6.1 ps. Sign-off is the lower by 0.6 ps on the worst stitch, by 2.7 ps into the context store and by 1.5 ps into the rate buckets, and the higher elsewhere, so a B0 round must not spend its hold margin down to the flow's zero. Sign-off's worst figures are +139.3 ps of setup at SS and +9.0 ps of hold at FF in the functional mode.

Not covered
-----------

The paths out of the rate buckets, the replay filter and the key store have no figure of the sign-off's to compare with, because its table gives the worst path to each endpoint, and those endpoints have worse paths from another macro or from registers. B0's period of 1200 ps is timed by the flow alone. TT was not timed, and the shift mode was timed for hold only. The macros' timing views are typical only, so every macro figure is an estimate. The clock arrivals in the reports leave common path pessimism in and serve only to explain a path.
