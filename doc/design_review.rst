Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show. A second review of the plan, also by reading, gave cases 17 to 21. Each row gives the failing case, its severity, what was done and the test or run that covers it. Test names are the top-level testbench's runs (``+test=NAME``) unless another file is named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A ClientHello spread over two Initials with one token: the second Initial and every retransmission hit the filter and are dropped as replays, so the connection never completes.
     - serious
     - A token already in the filter is forwarded while the prefix's repeated-token credit lasts.
     - ``tokens`` (an attempt of two Initials, a retransmission, then a flood of the same token from one prefix)
   * - 2
     - A bank with one probe per table gives 1% false hits at about 6,200 tokens and 16% at 16,384, and fills within milliseconds at full rate.
     - serious
     - The specification derives the capacity and the credits and epoch length that fit it. Each bank counts its insertions. A false hit costs only repeated-token credit.
     - specification, section Replay filter capacity; ``tokens`` and ``advance`` check ``INSERTIONS`` against the model
   * - 3
     - A client resuming with a 40-byte token is dropped, and a 90-byte token puts the sample past byte 128.
     - serious
     - A token that is not ours is treated as absent. A packet whose sample lies past byte 127 goes to the rate stage unchecked, with its own reason code.
     - ``foreign`` (40 and 90 bytes, v1 and v2); parser unit test
   * - 4
     - The kit's models OR each write into the row and start at X, so the clear after reset leaves X and the first verdict is unknown.
     - serious
     - Overwrite models for all three macros, named in the sign-off configuration.
     - ``memories`` (every memory group cleared, written and read back through behaviour); four-state reset simulation
   * - 5
     - An advance clears bank 0 while epoch 6 is still accepted, so an in-flight copy of an epoch-6 token probes the empty bank and is forwarded.
     - serious
     - The decision stage checks the epoch window against the live epoch register in the cycle it reads the bank. An advance retires, then clears, then switches.
     - ``advance``; decision-stage Murphi model; rate limiter unit test
   * - 6
     - An idle engine's clock gate is closed, so its synchronous reset never loads, and from a random start a slot can be freed twice.
     - serious
     - Every clock gate also opens while its reset is asserted, during a key install and while a job waits.
     - HKDF engine unit test (reset with the gate closed); sign-off gate simulation from random starts
   * - 7
     - About 1.8 W/mm2 on the block and 2.7 W/mm2 on each macro block: one feed point per bump read 2.7% drop in a comparable case.
     - serious
     - Each bump is fed as the points of a 16 um pad, and the M8 and M9 straps are sized for 2% at SS with B0's power.
     - sign-off ir, fed at the bumps: A0 1.11%; own B0 check 1.25% (after widening the M8 and M9 straps)
   * - 8
     - A facing pair of 64x256 puts 1,042 pins into a 10 um channel, and hold buffers for 2,400 macro inputs land in rows without taps.
     - serious
     - Channels of 20 um and 14 um, taps in channel rows by script, macro clock pins tapped early, hold buffers counted.
     - floorplan check script; global route overflow and hold at FF (not run yet)
   * - 9
     - The north-west context pair and the south-west macro block leave 20 um of the west edge for 576 meter pins and flops.
     - moderate
     - The context store moves to the north centre; the corners hold no macros; the meter pins lie between y = 88 and 135 um.
     - floorplan check script; placed timing of the meter paths
   * - 10
     - A0 repaired at 1.25 ns stops at zero slack there, and the ECO rounds to 1.2 ns would touch over 5% of instances.
     - moderate
     - Synthesis and repair work against 1.2 ns while A0's SDC and sign-off use 1.25 ns.
     - placed timing at 1.2 ns in ``runs/``
   * - 11
     - After a core reset alone the keys survive but the filter is empty, so a token accepted before the reset is accepted again.
     - moderate
     - Key slots have valid flags cleared by a core reset, and a sticky status bit tells software.
     - ``core_reset`` (a token from before the reset is dropped with ``KEY``)
   * - 12
     - A Retry verdict has no room for the original destination ID or the token.
     - moderate
     - The integration notes state what the verdict carries and what the egress must do.
     - integration notes, section Egress scheduler and the servers
   * - 13
     - Ten compressions of 67 cycles and a job fetch come to 168.3 cycles per Initial at four engines, over the goal.
     - moderate
     - Compressions of 66 cycles and the next job taken while the last compression runs. The goal is N times cycles per Initial at most 672.
     - ``workload`` (``FIGURE cycles_per_initial``, ``FIGURE engines``)
   * - 14
     - A reset that clears held read data while its acknowledge is in the synchronizer returns zeros or mixed bits.
     - minor
     - Resets clear only the request and acknowledge levels. Data is captured when the request is first seen.
     - ``reg_reset`` (each reset in each cycle of a transfer); register port unit test
   * - 15
     - ``header_ready`` stays high after ``rst_n`` falls, and after a reset between beats a lone second beat misframes every later packet.
     - minor
     - Ready and valid fall with the synchronized reset, and framing follows ``header_last``.
     - ``core_reset`` (resets at each cycle around the beats); ``malformed`` (lone last beat, third beat)
   * - 16
     - The unit table and the text disagreed on the cell total, and pin counts were off by one.
     - minor
     - Figures restated from one count; the trial synthesis now gives the real ones.
     - ``runs/trial_synthesis.rst``
   * - 17
     - The server answers with a new source connection ID, so the client's later Initials carry another destination ID with the same token, and fail the tag and the header check.
     - serious
     - Integration rule: a protected server uses the Retry's source connection ID as its own. The block is unchanged.
     - integration notes; ``tokens`` (the client's Initials after the server's reply, forwarded as repeats)
   * - 18
     - With only the Retry stamp in a bucket, a replay in an epoch without Retries refills the repeated-token credit on every access.
     - serious
     - A separate refill epoch in each bucket; both credits are refilled once per epoch.
     - ``advance`` (replays of one token across an epoch change); rate limiter unit test
   * - 19
     - An asynchronous reset assertion changes ``header_ready``, ``verdict_valid`` and ``reg_ack`` between the running neighbours' clock edges.
     - serious
     - Both resets are synchronized into both domains on assertion too; the minimum length (40 ns) covers the added latency.
     - ``core_reset``, ``reg_reset`` (handshake assertions against the synchronized reset); register port unit test
   * - 20
     - A core reset between the two beats: the ingress may show the next packet's sideband on the held second beat, so the FRAMING verdict names the wrong packet.
     - moderate
     - The ingress must hold the sideband on every beat of a packet, also through a core reset; the bench asserts it.
     - ``core_reset`` (a reset between the beats with the second beat held)
   * - 21
     - The ingress spreads one prefix over the twelve blocks, so each block forwards a token as new and the prefix gets twelve times its credits.
     - moderate
     - Integration rule: steer every Initial of a prefix to one block, using the block's prefix rule.
     - integration notes (a chip-level rule; no block test can show it)

Review of the later changes
---------------------------

The changes made since the plan (resets synchronized on assertion, three engines, the longer bank clear, the stale-bucket encoding, the verdict, token and register formats, the integration rules) were reviewed in the same way, by a reviewer who saw only the requirements and the current documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 22
     - Packets decided after a core reset but before software writes the credits refill their buckets with zero credits for all of epoch 0, so those prefixes get ``RATE`` and ``REPLAY`` until an advance.
     - serious
     - Software sequence after a core reset: credits, fresh keys in slots 0 and 1, then one advance, then clear ``STATUS`` bit 0.
     - integration notes, section Software (a software sequence; the testbench does not test it)
   * - 23
     - A ``STATUS`` clear or a ``KEY_INSTALL`` whose acknowledge a core reset cut is performed again after the reset, which clears the sticky bit or installs the all-zero key as valid.
     - serious
     - A request open while either reset is asserted is acknowledged without being performed, and a read returns 0.
     - ``reg_reset`` (both cases, at each cycle of a transfer); register port unit test; Murphi counterexample 2 checks the narrower rule 5 of the protocol models document
   * - 24
     - Re-installing a key used before a core reset lets a token minted before the reset be forwarded again as new, since the filter is empty.
     - moderate
     - Software installs fresh keys after a core reset, never one used before it.
     - integration notes (a software rule; no block test can show it)
   * - 25
     - With a Retry credit above 3, tokens of Retries issued late in an epoch still fill its bank during the next one, so advancing early on ``INSERTIONS`` does not bound the false-hit rate.
     - moderate
     - The specification bounds the bank by ``RETRY_CREDIT`` alone: 3 gives 1%, 8 gives 16%.
     - specification, section Replay filter capacity
   * - 26
     - Steering by prefix puts one prefix's flood on one block, and each tokenless packet costs a full HKDF job before it gets ``RATE``.
     - moderate
     - Not fixed in the block: the ingress polices each prefix's rate. An early ``RATE`` ahead of the HKDF would need a per-epoch spent-credit table and is left open.
     - integration notes; open
   * - 27
     - A client that clears the fixed bit (RFC 9287) is dropped with ``FORM``.
     - moderate
     - Protected servers must not advertise ``grease_quic_bit``.
     - integration notes
   * - 28
     - A refill epoch reused after the 16-bit wrap blocks a bucket's refill for that epoch.
     - minor
     - Accepted and stated as the general rule: it needs 65,536 epochs of idleness.
     - interface, section Prefixes and buckets
   * - 29
     - Register writes and key installs had no stated effect on packets in flight, and the install's delay behind a token check was not given.
     - minor
     - Windows stated: new value after ``reg_ack``, old before ``reg_req``, either between; the install sets the valid bit within 117 cycles.
     - interface, sections Register port and Requests that meet
   * - 30
     - Only ``FRAMING`` was named as leaving outside decision order, though all the parser's verdicts do.
     - minor
     - All four named.
     - interface, section Requests that meet
   * - 31
     - The reason table put the type-bit check before ``VERSION`` while the ``VERSION`` row said the opposite.
     - minor
     - ``FORM`` split into the header-form check before ``VERSION`` and the type check after it, as the parser and the model already did.
     - ``malformed``; parser unit test
   * - 32
     - An egress key table indexed by slot alone mixes the blocks' keys, since each block advances its own epoch.
     - minor
     - The egress indexes keys by block and slot.
     - integration notes
   * - 33
     - A server's 24-byte NEW_TOKEN token starting with 0xA7 is taken for ours; a handle reused after a core reset matches a lost packet's verdict.
     - minor
     - Servers avoid that token form; neighbours drop a reset block's outstanding handles.
     - integration notes

Testbench gaps after the A0 sign-off
------------------------------------

These cases were open in the README's list of known weaknesses when A0 was signed off. They are not review findings. Each row gives the gap, what the testbench now does, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - gap
     - severity
     - what the testbench does
     - covered by
   * - 34
     - No run held the verdict port long enough to stall an HKDF engine, so mutant 91 (an SHA-256 core that keeps adding after ``done``) was left as unreachable.
     - minor
     - The verdict port is held for 300, 600, 1,200 and 2,400 cycles in full-rate traffic, and every verdict is checked against the model. An engine still never stalls: its key goes through the context store's read port to the unmask engine, whose result is a pulse that the verdict queue always takes, so the verdict port cannot hold a key back. The longest key wait in any run is 11 cycles, against the 198 that a stall needs.
     - ``backpressure``; the engine stall probe (``tests/unit/engine_stall_tb.sv``, no stall allowed, over every run); HKDF engine unit test (a key held past the fourth compression)
   * - 35
     - ``KEY_INSTALL`` was never written while an install was busy.
     - minor
     - A second ``KEY_INSTALL`` to another slot follows each of seven installs, with and without token checks in progress. The first install must always complete into its own slot, and the second slot must hold the new key when the write was performed, or stay invalid when it was ignored. Both outcomes must occur.
     - ``keys`` (2 ignored, 5 performed); interface, section Register port
   * - 36
     - No token check overlapped an install of its slot.
     - minor
     - 48 tokens, alternately under the old and the new key of slot 0, are in flight while slot 0 is installed again. Each verdict must match the model under one of the two keys, checks under the new key must not come before the write was requested, and no packet checked under the old key may have been accepted after one checked under the new key. Tokens sent after ``STATUS`` bit 3 clears must use the new key.
     - ``keys`` (8 checks under the old key, 40 under the new); interface, section Requests that meet
   * - 37
     - No token had nonzero bytes 6 and 7.
     - minor
     - Four tokens with bytes 6 and 7 of ``FFFF``, ``8000``, ``0001`` and ``5AA5`` under a valid tag are forwarded as new, and the same tokens with one bit of byte 6 or 7 changed are dropped with ``TAG``.
     - ``keys``
   * - 38
     - The reset pins were written from class tasks with blocking assignments between clock edges, which the register pins had shown to be fragile in the simulator.
     - minor
     - The tasks set variables of their own, and static processes drive ``rst_n`` and ``reg_rst_n`` from them at the same instant, so the resets keep their places between the edges.
     - every run, on the RTL and on the synthesized and final netlists

Review of revision D0
---------------------

D0 adds ``STATUS`` bits 4 and 5 for ignored ``COMMAND`` and ``KEY_INSTALL`` writes and reads revision 0x02 in ``ID`` (interface, sections Register port, Replay filter and epochs, and Resets). These findings concern that change. Test names are the runs of D0's testbench, the released testbench with D0's patches applied to a copy.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Editing ``rtl/``, ``tb/`` or ``model/`` for D0 makes the next ``make signoff`` rebuild A0, B0 and C0 from text that was never released.
     - serious
     - The released RTL, testbench, model and scripts stay as they are. D0's changes are patches in ``eco/d0/``, which make applies to a copy under the build folder, and D0's synthesis, design file and sign-off configuration name that copy.
     - the release run, with A0's and C0's final DEFs equal by content to those of runs ``route21`` and ``c0round1``; ``signoff lock``
   * - D2
     - A refused ``COMMAND`` sets bit 4 one cycle after the write, and a register port reset may then cut the acknowledge. The write was performed, so a rule that a cut write sets no bit is false.
     - moderate
     - A cut write may or may not have been performed. If it was performed and refused, its bit is set. A write that begins less than three ``reg_clk`` cycles after the resets end may set its bit or not.
     - ``core_reset`` and ``reg_reset`` (a ``COMMAND`` during an advance and a ``KEY_INSTALL`` right after another, cut by each reset at several steps, and a ``COMMAND`` in each of the first three cycles after each reset ends; ``STATUS`` is read after each and only the allowed outcomes pass)
   * - D3
     - The install is refused in the register port in the write's cycle, where ``install_start`` stays low while ``install_busy`` is high. A bit set in the token check would never see the refusal, and it would sit behind the token engine's closed clock gate, so a clear could be lost.
     - moderate
     - Bit 5 is set in the register port from the term that keeps ``install_start`` low, bit 4 from the rate stage's refusal, and both flops are on the ungated ``clk``.
     - ``keys`` (seven paired installs with and without token checks in progress, each outcome checked against bit 5, and bit 5 cleared while the token engine is idle); ``core_reset`` and ``reg_reset``
   * - D4
     - Two new flops in the shortest scan chain make it 748 flops long against 746, which fails the chain balance, and a scan script that reads A0's stitch record counts D0's 11,279 scan flops against the 11,277 that the record lists.
     - moderate
     - Each new flop goes into a different chain of 746, and the stitch record is written again in its usual form.
     - ``make scan-shift-d0`` (16 chains shifted, 0 mismatches) and ``make check-chains-d0`` (746 to 747 ``clk`` flops a chain) on D0's netlist and DEF of run ``d0round1``; the scan script fails on D0's netlist read with A0's stitch record (``runs/d0_eco.rst``)
   * - D5
     - A driver that serves C0 and D0 reads bit 4 as 0 on C0, takes a refused advance as performed and counts one epoch too many.
     - minor
     - ``ID`` bits 15:8 read 0x02 on D0.
     - every run of D0's testbench reads ``ID`` after the first reset and checks it against the constant 0x51490203
   * - D6
     - The core reset run writes ``COMMAND`` during the memory clear, which is refused. A model that tracks only the second writes of a pair expects ``STATUS`` 0x00000001 and reads 0x00000011.
     - minor
     - The model sets the bits for every ``COMMAND`` and ``KEY_INSTALL`` whose outcome the testbench knows, and clears them on ``STATUS`` writes and core resets.
     - every ``STATUS`` read in every run of D0's testbench, checked against the model

Review of revision E0
---------------------

E0 adds to D0 spare clusters and a revision field that metal can set, and changes no function (specification, section E0 revision). These findings concern that change. The round and its checks are recorded in ``runs/e0_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E0-1
     - About 50 clusters spread over the die make the incremental route run everywhere. The router moves neighbours and clock trunks whatever their wire type, so a path that D0 left at its 5 ps setup aim can read below zero with no changed net on it, and ``[frozen]`` without ``clock_tree`` does not see a tree change.
     - moderate
     - Every other net is held as special wiring while the new nets are routed, where that works, and otherwise the nets routed again are listed. The whole block is timed again on extracted wires, every failing end is repaired, each clock sink's arrival is compared with D0's, and ``[frozen]`` keeps ``clock_tree``.
     - E0's round record (``runs/e0_eco.rst``: nets routed again, sink arrivals against D0, setup and hold before and after); sign-off's ``frozen`` and ``slack`` checks (run ``signoff7-e0``)
   * - E0-2
     - The chain, clock-tree and clock-slew checks would leave spares out by name. In E1 a spare flop taken into use keeps its name, so its clock pin and its place in a chain would go unchecked.
     - moderate
     - A cell counts as an unused spare from its connections (inputs on a spare tie net, outputs open), and each check's log gives how many it left out.
     - each check run once on a copy of E0's DEF in which one spare flop is connected to a clock leaf and a chain, and seen to take it in (``runs/e0_eco.rst``)
   * - E0-3
     - The plan kept ``dont_touch`` on every spare through every later ECO, so E1's first connection of a spare flop's clock would be refused.
     - minor
     - Only unused spares carry ``dont_touch``. A later ECO clears it on each spare that it takes into use, and the spare map records the change.
     - integration notes, section Metal-only changes; E1's connection step, which clears the flag and the tie net on each of its nine spares before connecting them (run ``e1round1``)
   * - E0-4
     - A 30 um grid over the rows left after macros, halos and the meter band gives about 25 clusters, and the 25 um bound held only as a straight line. Cells just above the south macro blocks are at least 26 um from any allowed site across the band.
     - minor
     - A staggered grid of 25 um, from the routed-distance bound, with extra clusters along both edges of the band, at both ends of each macro channel and beside the cells left more than 30 um away. That came to 62 clusters and 744 cells, more than the 35 to 50 clusters expected, and the worst routed distance is given by region (29.7, 29.9 and 29.6 um).
     - the spare map and the distance figures in ``runs/e0_eco.rst``; specification, section E0 revision

Review of revision E1
---------------------

E1 adds ``STATUS`` bit 6 for verdicts held at the port and reads revision 0x03 in ``ID``, in the metal and via masks alone on E0's database (specification, section E1 revision). These findings concern that change. The first plan made E1 refuse ``KEY_DATA`` writes while an install is busy, and E1-1 is why it does not. The round and its checks are recorded in ``runs/e1_eco.rst``, the function checks in ``runs/e1_function.rst``. Test names are the runs of E1's testbench, the released testbench with D0's and E1's patches applied to a copy.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1-1
     - A driver writes ``KEY_INSTALL`` for slot 1, then ``KEY_DATA0`` to ``3`` for slot 2 while ``STATUS`` bit 3 is still set, waits for the bit to clear and installs slot 2. With the planned refusal, slot 2 gets slot 1's key. The install takes its key in the cycle in which it starts, at most 70 cycles after its write is performed, and the next access is performed 80 or more ``clk`` cycles later, so no write can mix into an install. The interface's sentence that the install reads the key data throughout was wrong too.
     - serious
     - E1's function is a sticky ``STATUS`` bit for verdicts held at the port instead. The interface now says that the install takes ``KEY_DATA0`` to ``3`` in its start cycle, 2 to 70 cycles after the write is performed, and that waiting for bit 3 keeps a driver's next ``KEY_DATA`` write after it.
     - interface, section Register port, from the RTL's install start; one simulation of ``keys`` and ``reg_reset``, made once and not kept as a check, measured the start 2 to 70 cycles after the write and 80 cycles or more between two performed accesses (``runs/e1_function.rst``); every run's ``ID`` check (0x51490303) and bit 6 check
   * - E1-2
     - The spare flop nearest the register block lies in the strip of chains 9 to 11, which hold 747 flops. Joining a chain of 746 needs two scan wires of about 50 um across other clock leaves, in metal only, with hold in shift at FF not assured, and a third long wire for the scan enable.
     - moderate
     - The flop joins the nearest ``clk`` chain between two flops near it (chain 11, between ``count_retry[17]`` and ``[22]``, 3.2 um), so chain 11 has 748 flops and the chains are within two flops. It takes the clock and scan enable of the member before it, on an ungated leaf beside that of bits 4 and 5. The chain check takes the spread as a setting, two on E1.
     - E1's round record (shift hold at FF of the new hops, +23.0 and +29.3 ps); ``make scan-shift-e1`` with the new stitch record; ``make check-chains-e1``; ``tests/signoff/chain_balance.py``
   * - E1-3
     - The proof pairs registers by name at the same polarity, so the spare flop, named like a spare and with only an inverted output, has no partner.
     - moderate
     - The flop holds the bit's true value and the read and keep logic take its ``QN`` as the bit inverted. The proof's copy of the round netlist renames ``spare_57_flop`` to ``u_regs.verdict_held$_DFFE_PP_``, and the layout keeps the spare's name.
     - ``make e1-equivalence`` (EQUIVALENT against E1's synthesis, registers paired by name)
   * - E1-4
     - Moving bit 8 from its ``TIELO`` to its ``TIEHI`` shows in sign-off's figures as one cell added and one removed, since it counts only connected cells, against a plan that says no cell changes. The same rule explains E0's 760 cells added against 768 new instances (the eight ``TIEHI`` cells that E0 left open).
     - minor
     - The record expects one cell added and one removed, and cites ``base_layers`` kept with no change as what shows that the change is metal-only.
     - E1's sign-off, ``frozen`` (run ``signoff8-e1``); the connection step's check that all 877,172 instances keep master and place
   * - E1-5
     - A proof of the round against D0's synthesis fails for a round that leaves part of the new logic unconnected as well, because bit 8 and the extra register fail it anyway, and a refused job would count as a failure too.
     - minor
     - A copy of the round netlist with the set term on the cluster's tie net is proved against E1's synthesis, and the target passes only if it ends not equivalent and names the bit's register.
     - ``make e1-equivalence-set-off`` (NOT-EQUIVALENT at ``u_regs.verdict_held$_DFFE_PP_:data``)

Review of revision F0
---------------------

F0 keeps E1's function, reads revision 0x04 in ``ID`` and gets a clock tree that meets a 60 ps clock-path transition limit at SS, by a clock-tree ECO on E1's database (specification, section F0 revision). These findings concern the plan of that change, and the fix column says how the plan changed. The round is recorded in ``runs/f0_eco.rst`` and the function checks in ``runs/f0_function.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F0-1
     - The limit written as ``set_max_transition -clock_path 0.060`` is 0.06 ps in the constraints' units (ps), so every clock pin would fail whatever the tree does.
     - serious
     - F0's constraints set ``set_max_transition -clock_path 60 [all_clocks]``, and the clock-slew check reads the value from them in their units.
     - ``make check-clock-slew-f0`` (PASS, worst 56.5 ps at SS) and ``make check-clock-slew-f0-low`` (the same check with the limit 1 ps below the worst pin fails in both modes); sign-off's ``electrical`` check on F0
   * - F0-2
     - Resizing alone misses 60 ps at SS on the long spans, and more pins fail at SS than the 13 that fail at TT.
     - serious
     - Every pin over the limit at SS in either mode is read first and grouped by driving net (43 pins on 9 nets on E1), and each net gets a new buffer level sized for 55 ps at SS, the ``BUFx6f`` feed of ``clkbuf_1_0__f_clk`` among them. The clock ports' first cells were read too (48.7 ps at SS at most) and need no fix.
     - F0's round record (pins over the limit at SS, TT and FF in both modes, before and after); ``make check-clock-slew-f0``
   * - F0-3
     - Each split moves its side of the tree apart from the rest, by up to 17 ps at SS.
     - moderate
     - Every load of a split net gets the new level, and the repair step sizes each group of new buffers from the tree builder's list so that the groups' mean arrival changes match, before any timing repair.
     - F0's arrival comparison (``build/f0/round2/branches.txt``) and the project's clock-tree check; sign-off ``slack`` at SS and FF
   * - F0-4
     - A fallback that rebuilds the tree repairs at the A0 flow's 1.2 ns and keeps placement in ``[frozen]``, which the removal of E1's tree buffers breaks.
     - moderate
     - The fallback would repair at 1.0 ns as C0's round does and name the old tree's cells and the moved cells under ``except``. The clock-tree ECO met the limit, so the fallback was not taken.
     - F0's round record
   * - F0-5
     - A cloned clock gate for a verdict entry's root puts 80 to 100 um more wire on the gate's enable, which is the block's worst setup path at SS.
     - moderate
     - No gate is cloned. The gated roots get their new level below the existing gate, and the enable nets are not touched.
     - sign-off ``slack`` at SS on the ``verdict_ready`` paths
   * - F0-6
     - A resize from ``BUFx12f`` to ``BUFx16f`` needs four more sites, and legalization would move neighbours, which the ``placement`` keep fails.
     - minor
     - A driver is resized only into free sites to its right. None of the nine drivers had them, so each net got new buffers in fill sites, and no E1 cell moved.
     - the tree step's placement check (0 cells moved); sign-off ``frozen`` with ``placement`` kept

Reset requirements and their tests
----------------------------------

The resets are specified in the interface document, section Resets, and in the specification, section Clocking and resets. The table names the run that covers each requirement. Runs are the top-level testbench's, and the netlist runs are the sign-off's runs of every test on the synthesized and final netlists from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - requirement
     - covered by
   * - outputs fall within three cycles of the receiving clock: ``header_ready`` and ``verdict_valid`` after ``rst_n``, ``reg_ack`` after either reset
     - every run that applies a reset (checked at every edge)
   * - ``rst_n`` alone: packets lost, registers and key slots reset, ``STATUS`` bit 0 set, memory clear of at least 256 cycles with ``header_ready`` low, ``meter_out`` still following ``meter_in``
     - ``core_reset``, ``memories``, ``stress``
   * - ``reg_rst_n`` alone: ``reg_ack`` falls, packet traffic unaffected
     - ``reg_reset`` (six resets during traffic, no packet lost), ``stress``
   * - each reset in mid-traffic
     - ``rst_n``: ``core_reset`` (one at 40 ns, three of random length); ``reg_rst_n``: ``reg_reset``; both: ``reg_reset``, ``stress``
   * - an access in the first cycle after each reset ends
     - register read one, two and three ``reg_clk`` cycles after ``rst_n`` (``core_reset``), ``reg_rst_n`` and both (``reg_reset``); a header beat offered in the first cycle after ``rst_n`` (``core_reset``)
   * - the minimum length of 40 ns
     - ``rst_n`` alone: ``core_reset``; ``reg_rst_n`` alone and both together: ``reg_reset``
   * - a reset in each cycle of a register transfer
     - ``reg_reset``: each reset alone and both together, in each of 16 cycles of a read and of a write, and a cut ``STATUS`` clear and ``KEY_INSTALL`` for ``rst_n`` alone and both
   * - a request open during a reset is acknowledged without being performed, and one dropped before the resets end gets no acknowledge
     - ``reg_reset`` (open requests); ``backpressure`` (a write raised and dropped inside each reset alone and both together)
   * - from a random start
     - the netlist runs of every test, where both resets are applied from the start and the register port's is released first, except in ``backpressure``, where ``rst_n`` is released first; four-state reset run, phases core_alone and reg_alone (each reset alone while the other domain runs)
