Integration notes
=================

Tilcara-QIV is one flat hardened block. The chip carries twelve copies between the ingress classifier and the egress scheduler. This page gives the views that the chip is built from, and what the neighbours of a copy must do for its verdicts to be right. Ports, registers and resets are specified in the interface document.

Revisions
---------

Eight revisions are handed off. A0 is laid out from the RTL with the mended replay window (``ID`` 0x51490113), and B0 is made from A0's routed database by timing ECO rounds alone and timed at 1.2 ns. C0 was made the same way from the A0 database of release 1.6, before the mend, and timed at 1.0 ns. D0 is C0 with two more ``STATUS`` bits (interface document, section Register port), made from C0's routed database by a functional ECO, with C0's outline, pins, macros, power grid and clock, and the same 1.0 ns period. E0 is D0 with spare cells and a revision field that a metal change can set (specification, section E0 revision), made from D0's routed database with D0's function, outline, pins, macros, grid and clock tree. E1 is E0 with ``STATUS`` bit 6 for held verdicts and revision 0x03 (specification, section E1 revision), made from E0's routed database by a change of metal and vias alone, which uses nine of E0's spares. F0 is E1 with revision 0x04 and a clock tree that meets a 60 ps clock-path transition limit at SS (specification, section F0 revision), made from E1's routed database by a clock-tree ECO that adds 26 tree buffers in fill sites. G0 is F0 with the replay window judged on each token's own epoch and revision 0x05 (specification, section G0 revision), made by a new layout of the patched RTL with A0's outline, pins, macros and grid, F0's constraints and a new clock tree. G0 has no spare cells and no metal revision field. C0 to F0 keep the replay window's fault (section Software), and their views are built at commit 04c7a64, from which they came. The register port and scan shift run at 10 ns in all eight.

.. list-table::
   :header-rows: 1

   * - revision
     - core clock
     - ``clk`` period
     - made by
     - views, written by
   * - A0
     - 800 MHz
     - 1.25 ns
     - the layout flow
     - ``build/flow/views/``, ``make views``
   * - B0
     - 833 MHz
     - 1.2 ns
     - timing ECO rounds on A0's routed database
     - ``build/b0/views/``, ``make views-b0``
   * - C0
     - 1 GHz
     - 1.0 ns
     - timing ECO rounds on the A0 database of release 1.6 (625 cells swapped to SLVT, ``runs/c0_eco.rst``)
     - ``build/c0/views/``, ``make views-c0`` at commit 04c7a64
   * - D0
     - 1 GHz
     - 1.0 ns
     - a functional ECO on C0's routed database (23 cells added, ``runs/d0_eco.rst``)
     - ``build/d0/views/``, ``make views-d0`` at commit 04c7a64
   * - E0
     - 1 GHz
     - 1.0 ns
     - an ECO on D0's routed database (62 spare clusters and the revision field, 768 cells added, ``runs/e0_eco.rst``)
     - ``build/e0/views/``, ``make views-e0`` at commit 04c7a64
   * - E1
     - 1 GHz
     - 1.0 ns
     - a metal-only ECO on E0's routed database (9 spares used, bit 8 of the field moved, no cell added or moved, ``runs/e1_eco.rst``)
     - ``build/e1/views/``, ``make views-e1`` at commit 04c7a64
   * - F0
     - 1 GHz
     - 1.0 ns
     - a clock-tree ECO on E1's routed database (26 tree buffers added, 21 cells swapped to SLVT, the field moved to 0x04, ``runs/f0_eco.rst``)
     - ``build/f0/views/``, ``make views-f0`` at commit 04c7a64
   * - G0
     - 1 GHz
     - 1.0 ns
     - a new layout of the patched RTL, taken to 1.0 ns by C0's round and F0's tree steps (``runs/g0_eco.rst``)
     - ``build/g0/views/``, ``make views-g0``

Hand-off views
--------------

Each revision's views folder holds the same files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tilcara.gds``
     - the layout, merged with the cells' layouts
   * - ``tilcara.def``
     - the routed and filled layout, as signed off
   * - ``tilcara.odb``
     - the routed database, in the layout tool's own format (open tools read the DEF instead)
   * - ``tilcara.v``
     - the routed netlist, without fill and tap cells
   * - ``tilcara_slow.spef``, ``tilcara_typical.spef``, ``tilcara_fast.spef``
     - parasitics for SS, TT and FF
   * - ``tilcara.lef``
     - the abstract: outline, pins and blockages
   * - ``tilcara_slow.lib``, ``tilcara_typical.lib``, ``tilcara_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``tilcara_func.sdc``, ``tilcara_shift.sdc``
     - the block's constraints in the functional and the scan shift mode

The three SPEF files are the same file. ASAP7 has one set of extraction rules, so the wires have the same resistance and capacitance at every corner, and only the cells' Liberty changes. The SPEFs of E0 and E1 are extracted from a database read from their DEF, since their routing was spliced in as DEF text. The same extraction of the earlier revision's DEF gives that revision's own figures, so the views of D0, E0 and E1 compare directly.

The SDC files are written by the timer from the constraints that the block was signed off with, after it has read them. They carry every number (periods, port delays, loads, derates and exceptions) and source no other file. The port delays count from a register inside the block (``-reference_pin``), so the files time the block alone, from its netlist and SPEF, as sign-off does. The functional SDC is at the revision's period.

Timing models
-------------

Each model is written in a session with its own corner alone. With several corners loaded, a fast model took the slow corner's clock-to-output, which hides hold misses at the top. The models come from the functional SDC at the revision's period, but without its driving cell on the inputs, because a driving cell on the clock port would be counted into every arc, and the top times its own drivers.

Setup, hold and clock-to-output arcs count from the block's clock pins, with the clock tree inside the block included. The tree itself is given as clock tree path arcs from ``clk`` and ``reg_clk``. Time the models with propagated clocks, because with ideal clocks OpenSTA moved every setup, hold and clock-to-output time by the clock tree path (0.21 to 0.32 ns at SS).

The setup and hold times already carry the block's 5% on-chip variation. The clock-to-output and clock tree delays carry none, so the top's own derate applies to them as to its own cells. The clock uncertainty is not in the models, and the top adds its own.

The models leave out the block's timing exceptions. The exceptions with ``-to`` or ``-through``, which the tool warns of, are the bounds and unchecked hold of the crossings between ``clk`` and ``reg_clk``. Those paths lie inside the block, so no arc of the model changes. The bound on the two reset inputs is left out too, and there the model is looser than the block. Its reset arcs are plain setup checks against each clock's period, with the tree counted, while the block bounds every path from ``rst_n`` and ``reg_rst_n`` by one core period, counted without the tree. At SS on A0 the block's bound lets a reset arrive 1.18 to 1.20 ns after the clock edge, and the model allows 1.23 to 1.47 ns, and 10 ns from ``reg_rst_n`` to the ``reg_clk`` registers. The chip must therefore bound each reset's path to the block's pins itself, by one core period of the revision without the clock tree, as the block does. The block's own part of that path is under 40 ps at SS.

``make check-models``, ``check-models-b0`` and ``check-models-c0`` compare the SS and FF models with the block's own timing at the same corner. The block is timed from its DEF and SPEF, in a session of its own a corner, and the model in a wrapper, both by OpenSTA. The check takes setup and hold at inputs of every port group (header, ``verdict_ready``, meter, register port and scan), and the early and late clock-to-output at outputs of every group, each for a rising and a falling edge, 112 figures a corner. It fails on a model line that it cannot read, on a port without a pin in the model, on a missing arc and on any figure outside the tolerance:

.. list-table::
   :header-rows: 1

   * - model against the block
     - tolerance
   * - tighter
     - 5 ps or 2.5%, whichever is larger
   * - looser
     - 2 ps or 1%, whichever is larger

A looser model hides misses at the top, so it gets the smaller allowance. Release 1.0's models failed this check on five figures of ``header_valid`` and ``header_last``, 5.2 to 10.9 ps tighter than the block. The cause was traced (``runs/model_check_trace.rst``): the views were written in a session whose timer takes the inputs of a gate that carry one signal as switching together, which made three gates on those inputs' worst paths up to 10.7 ps faster on early paths and 6.7 ps slower on late ones, while the block is signed off by a timer that takes each Liberty arc alone. From release 1.1 the views are written with that correction off, so the models state the block as it is signed off. On A0's final layout (run ``route21``) every figure is then within 0.8 ps of the block at SS and 0.6 ps at FF, and the check passes at both corners. The reset inputs are not compared, for the reason given above. A model written at the wrong corner fails by far: the FF model against the SS timing put 111 of 112 figures outside. On the same layout, the models written at 1.25 and 1.2 ns were identical, since no arc depends on the period, so B0's models differ from A0's only by what the ECO rounds changed.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - insertion delay at SS, TT and FF
   * - ``clk``
     - 1.25 ns (A0), 1.2 ns (B0), 1.0 ns (C0 to G0)
     - 10 ns
     - 320 ps, 236 ps and 188 ps, the mean arrival at the registers of the mended A0 and of B0, which keeps its tree (layout run ``mend-a0``); 324 ps, 238 ps and 189 ps on the A0 of release 1.6, whose tree C0 to E1 keep (C0's swaps touched no clock cell, D0 adds two sinks to one leaf, E0's spare flops are no sinks, and E1 adds one sink to one leaf); on F0 359 ps, 264 ps and 211 ps, about one and a half buffer stages more (``runs/f0_eco.rst``)
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - 91 ps, 64 ps and 49 ps at the register port's registers (sign-off run ``signoff12-a0``)

The two clocks are asynchronous to each other. Every crossing is synchronized inside the block. The block's SDC adds 30 ps of setup and 8 ps of hold uncertainty and 5% of on-chip variation, and puts a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load on every port. F0's and G0's SDC also bound every clock-path transition at 60 ps at every corner. That limit covers the block's own tree from its clock ports' first cells on, and it assumes the transition that a ``BUFx2_ASAP7_75t_L`` gives at each clock port, which left those cells at 48.7 ps at SS on F0 (``clkbuf_0_reg_clk/A``; ``clkbuf_0_clk/A`` 43.9 ps). The chip must drive ``clk`` and ``reg_clk`` at least that fast at the block's pins, and a slower edge there must be timed with the block's views before it is accepted.

A port budget is the share of the mode's period that the block leaves to the chip. An input's driver and wire may take that much, and so may an output's wire with the receiving register's setup. Shares count from the mean clock arrival at the block's registers, so the chip must clock its neighbouring registers at that arrival. The minimum delay is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - group
     - inputs
     - outputs
     - clock
     - input share
     - output share
   * - header stream
     - ``header_valid``, ``header_data``, ``header_last``, ``header_sideband``
     - ``header_ready``
     - ``clk``
     - 40%
     - 40%
   * - verdict port
     - ``verdict_ready``
     - ``verdict_valid``, ``verdict_data``
     - ``clk``
     - 50%
     - 50%
   * - meter pass-through
     - ``meter_in``
     - ``meter_out``
     - ``clk``
     - 45%
     - 45%
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_write_data``
     - ``reg_ack``, ``reg_read_data``
     - ``reg_clk``
     - 45%
     - 45%
   * - scan chains 0 to 14
     - ``scan_in[14:0]``
     - ``scan_out[14:0]``
     - ``clk``
     - 40%
     - 50%
   * - scan chain 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``reg_clk``
     - 40%
     - 50%

At 1.25 ns, for example, the header inputs may arrive 500 ps after the mean clock arrival; at C0's 1.0 ns the budgets are 400 ps for the header stream and scan inputs, 500 ps for the verdict port and scan outputs, 450 ps each side for the meter bus, and 4.5 ns for the register port. The resets ``rst_n`` and ``reg_rst_n`` are asynchronous. The block bounds each path from them by one core period and does not check their hold. ``scan_en`` and ``test_mode`` are held by case analysis, low in the functional mode and high in scan shift.

Ingress classifier
------------------

* Send every long-header Initial of a datagram as two 64-byte beats, and hold the sideband valid and unchanged on every beat of a packet, including while a beat waits through a core reset of the block. The block samples the sideband with the first beat, so a second beat that arrives alone after a reset gets a ``FRAMING`` verdict with the handle that it carries.
* Steer every Initial of one source prefix to the same block, using the block's own prefix rule (an IPv4 /24 or an IPv6 /48). Each block keeps its own buckets and replay filter. If one prefix were spread over the twelve blocks, for example by round robin, a token could be forwarded as new once in each block, and the prefix would get twelve times its configured credits.
* Handles must be unique among the packets in flight in one block (at most 68: 64 in the context slots and four decided verdicts waiting at the port). A core reset of a block loses its packets in flight without verdicts, so the ingress and the egress must drop every handle outstanding at that block when it is reset, and not reuse one for a new packet before that.
* Police the Initial rate of each prefix ahead of the block. Steering by prefix puts a flood from one prefix on one block, and the block spends a full HKDF job (663 engine cycles) on each tokenless packet before it can give it ``RATE``, so one prefix's flood can take a whole block's throughput from the other prefixes steered to it.

Egress scheduler and the servers
--------------------------------

A Retry verdict carries the key slot and the issue time, but not the client's original destination connection ID or the token. The egress builds the Retry packet and its 24-byte token from the verdict, the packet it holds and the epoch keys that software gives it (the same keys as the block's key slots). The token's tag is the AES-CMAC described in the interface document, over the source address, port, the token's first eight bytes and the connection ID that the client will use as its destination ID, which is the source connection ID of our Retry.

The server still needs the original destination connection ID for its transport parameters. The egress can derive the Retry's source connection ID from it by a keyed, reversible map, so that the server recovers it from the forwarded Initial.

The egress keeps each block's keys apart, indexed by block and key slot: every block advances its own epoch, so the same slot can hold different epochs' keys in different blocks.

A protected server must use the Retry's source connection ID as the source connection ID of its own Initials. The client then keeps that ID as its destination ID for the rest of the handshake, and every later Initial of the client (ACKs, retransmitted ClientHello parts) carries the same token and the same destination ID. Those packets pass the tag check, and their header-protection keys, derived from that ID, are the ones that the client uses. A server that picks a new source connection ID would make the client's later Initials fail both the tag and the header check.

A client repeats its token in every Initial of an attempt. Each copy after the first is forwarded while the prefix's repeated-token credit lasts, so ``REPEAT_CREDIT`` must cover the Initials of an attempt and their retransmissions for the clients behind one prefix.

A protected server must not advertise ``grease_quic_bit`` (RFC 9287), since a client may then clear the fixed bit of its Initials and the block drops those with ``FORM``. Its own NEW_TOKEN tokens must not be 24 bytes long with a first byte of 0xA7, because the block would take them for ours and drop them with ``KEY`` or ``TAG``.

Software
--------

After a core reset (``STATUS`` bit 0 reads 1), software sets ``TIME``, ``LIFETIME`` and both credits, installs fresh keys in slots 0 and 1, gives them to the egress, writes ``COMMAND`` once to advance to epoch 1, waits for ``STATUS`` bit 2 to clear, and then clears bit 0. The advance matters: packets decided before the credits were written refill their buckets with zero credits for epoch 0, and the advance makes every bucket refill again with the configured credits. Until the sequence ends, tokens are dropped with ``KEY`` and tokenless packets may be dropped with ``RATE``. The keys must be new ones, never keys used before the reset: the filter is empty after the reset, so a token minted before it under a re-installed key would be forwarded again as new.

For every later advance from epoch ``E``, software first installs a fresh key of epoch ``E + 1`` in slot ``(E + 1) mod 16``, gives it to the egress, and writes ``COMMAND`` only while ``STATUS`` bit 2 is low. After the advance, the retired slot ``(E - 1) mod 16`` gets no new use until its next epoch, when it receives a fresh key; reusing a key of sixteen epochs before would let an old token be forwarded as new.

On A0 and B0 of release 1.6 and earlier (``ID`` 0x51490103) and on C0 to F0 the decision judges a token by its key slot alone, against the low four bits of the live epoch, so a token whose token check and decision straddle the advance into its slot's next epoch, sixteen epochs on, is forwarded as new even when it was forwarded before. Three inputs reach this: the egress holds the verdict port while sixteen advances complete, a ``LIFETIME`` of several epochs lets a token pass its check under a key sixteen epochs old just before its slot is re-keyed and becomes current, and an HKDF backlog delays a decision across sixteen short epochs. Software that drives these revisions must therefore install a new key into the retired slot right after each advance and let fewer than 14 advances complete while an Initial is in the block (rules 7 and 9 of the protocol models' document). The A0 and B0 whose ``ID`` reads 0x51490113, and G0, judge the window on the epoch of the key under which the token's tag passed and need neither rule. A driver tells them from the others by ``ID`` bits 7:4 reading 1 or bits 15:8 reading 0x05 or more. Software installs a key only while ``STATUS`` bit 3 is low, and only into a slot that is invalid or belongs to no live epoch, and must not write ``KEY_DATA0`` to ``3`` while an install is busy.

On D0 (``ID`` bits 15:8 read 0x02) software can tell whether a ``COMMAND`` or ``KEY_INSTALL`` write was ignored, and need not wait before each write to be sure of it. After the write's ``reg_ack`` it reads ``STATUS``. The bit of a refused write is set one ``clk`` cycle after the write is performed at the latest, long before ``reg_ack`` reaches the master, so that read already shows it. Bit 4 set means that no advance was started: software writes 0x00000010 to ``STATUS``, waits for bits 1 and 2 to clear, and writes ``COMMAND`` again. Bit 5 set means that the slot named by the write keeps its old key and valid bit: software writes 0x00000020 to ``STATUS``, waits for bit 3 to clear, and writes ``KEY_INSTALL`` again, with ``KEY_DATA0`` to ``3`` written again if they have changed. A write that a reset cut may have been performed or not, and a core reset clears both bits, so after a reset software takes ``EPOCH`` and ``KEY_VALID`` as the truth and repeats what they show missing. A driver that also serves A0, B0 or C0 reads ``ID`` first, because there bits 4 and 5 always read 0, and keeps the waits above.

``TIME`` must be updated at a fixed rate in the unit that ``LIFETIME`` uses. The sizing of the epoch length and the credits against the filter's capacity is given in the specification.

Clocks, resets and test
-----------------------

``clk`` and ``reg_clk`` are independent. Both must run while either reset is asserted, and each reset must be held for at least 40 ns. Either clock may stop outside a reset, ``reg_clk`` only while no register request is open, and the block resumes when it runs again. Both resets are synchronized into both clock domains, on assertion as well as release, so a reset never changes ``header_ready``, ``verdict_valid`` or ``reg_ack`` between the neighbours' clock edges. ``rst_n`` alone resets the core: ``header_ready`` and ``verdict_valid`` fall, the packets in flight are lost without verdicts, and ``header_ready`` rises again only after the memories are cleared, at the edges that the interface's section Resets counts. ``meter_out`` keeps following ``meter_in`` throughout. ``reg_rst_n`` alone resets the register port's front end, and packet traffic continues.

In scan shift, ``test_mode`` and ``scan_en`` are high and both clocks run at 10 ns. The 16 chains start at ``scan_in[i]`` and end at ``scan_out[i]``. ASAP7's scan flop has only an inverted output, so the data inverts along a chain.

Power and supply
----------------

.. list-table::
   :header-rows: 1

   * - revision
     - power on the workload
   * - A0
     - 128.8 mW at 800 MHz (sign-off run ``signoff12-a0``); static IR drop 1.11% (VSS), 0.84% (VDD)
   * - B0
     - 131.2 mW at 833 MHz (sign-off run ``signoff12-b0``); static IR drop 1.13% (VSS), 0.85% (VDD)
   * - C0
     - 144.2 mW at 1 GHz (sign-off run ``signoff5-c0``); static IR drop 1.22% (VSS), 0.93% (VDD)
   * - D0
     - 144.2 mW at 1 GHz (sign-off run ``signoff6-d0``); static IR drop 1.22% (VSS), 0.93% (VDD)

The block's supply pins are on M9, and it uses M1 to M7 for signals. The chip must feed each rail at its bumps, one every 50 um, as the IR-drop analysis assumes. That analysis puts the VSS bumps 25 um from the VDD ones in both axes and centres the pattern on the die (see the specification's power grid section). The feed points are listed in ``signoff/tilcara.sources.toml``, which ``signoff/scripts/bump_sources.py`` writes from the final DEF: the points where each rail's M9 straps cross a 16 um pad at each bump. The worst drop, 1.22% on VSS at C0, was read with that map, so a bump map that leaves a macro block farther from either rail needs the analysis again. The block holds the whole 2% static drop budget at its flat level, so the chip's own grid above it must add no drop of its own at the block's pins, or the budget must be shared out again.

Metal-only changes
------------------

E0 leaves spare clusters and a revision field in the layout (specification, section E0 revision), so that the next change can be made in the metal and via masks alone, on E0's final database. The spare map (``runs/e0_spares.txt``, written by ``eco/e0/spare_map.py``) gives each spare's master, cluster, place, tie net and state. We take the spares nearest to the logic that they join.

A spare gate is taken into use by clearing its ``dont_touch`` first, then moving its inputs from the cluster's tie net to their new nets and connecting its output. The flag must go first, because a ``dont_touch`` flop blocks the connection of its clock (design review, finding E0-3), and gates are handled the same way. The cluster's other spares stay on its ``TIELO``.

A spare flop takes its ``CLK`` from a ``clk`` leaf near it, an ungated leaf for logic on the ungated clock or the unit's gated leaf for logic behind a clock gate, and its ``SE`` from a flop on that leaf, as D0's two flops took both from ``u_regs.reset_seen``. It joins the nearest scan chain between two members near it. The member before it drives its ``SI``, and its ``QN`` drives the ``SI`` of the member after. A ``clk`` flop goes into one of chains 0 to 14, which hold 746 or 747 flops since D0. The nearest chain is taken even when it is one of 747, because a chain of 746 farther away would need scan wires across other leaves in metal alone (design review, finding E1-2). E1 did so, and its chains differ by two flops, which its chain check allows. The new scan hops are timed for hold in shift mode at FF. The stitch record is then written again in its usual form, for the scan-shift script. Note that the flop becomes a new sink of the clock tree. Where the sign-off's ``[frozen]`` keeps the clock tree, it counts that sink as a change, so the flop is named among the check's exceptions with its reason. E0's own configuration names every spare flop (``spare_*_flop``) there, because the check counts an added flop as a change even with its clock pin tied low. A change made on E0 starts from E0's DEF, where the spares already stand, so its configuration names only the flops that it takes into use, and never E0's pattern, which would hide them.

A revision bit is moved within its pair. The AO22's ``A2`` input stays on the bit's net, which loses the output of one tie cell of the pair and takes the other's, so only wiring and vias change. The two cells of a pair sit within a few um of each other beside the AO22. E1 moved bit 8 from its ``TIELO`` to its ``TIEHI`` this way, and ``ID`` reads 0x51490303. Sign-off counts only connected cells, so such a move shows as one cell added and one removed, while ``base_layers`` stays unchanged.

The spare map is written again by the same script, given E0's map as the earlier one (``eco/e0/spare_map.py FINAL_DEF OUT_MAP runs/e0_spares.txt``), which marks every spare that is no longer unused as used, and committed with the change. A spare taken into use keeps its name, so only the map and the cell's connections show that it is used.

Such a change must run again:

* the ECO round's own timing at SS, TT and FF in both modes
* equivalence of the round's netlist with the new synthesis
* the chain, clock-tree, clock-slew, utilization and Vt-share checks, which take in a spare as soon as its connections change
* the reset and scan scripts on the new netlist and stitch record
* the views and their model check
* sign-off, with ``[frozen]`` against E0's final DEF keeping ``base_layers`` (the same cells in the same places, fill included), which is what makes the change metal-only
* the comparison of the two GDS files layer by layer (``eco/e1/mask_layers.py``), which gives the masks to remake

E1, the first change made this way, taught a few things. A spare flop need not sit with its cluster: E0's legalization put several flops away from their clusters' gates, and E1's flop was found inside the register block, next to the chain members whose clock and scan enable it took. Logic near a port is best split so that one net crosses to the other side. E1 computes the held-verdict term next to the verdict port and sends that one net to the register block, rather than both port signals. A port net that gains a load is routed again whole, so the paths through it move by a few ps (the ``verdict_ready`` path lost 5.1 ps at SS on E1). Such paths are worth timing before the spares are chosen. The nets routed again include the clock leaf that gains the flop, so that leaf's other sinks move by under 1 ps. The flop's scan enable comes from a neighbour's net, a core reset leaf comes from D0's logic for bits 4 and 5, and both are routed again with their many pins. The cut points and spares are found by query and named in the round's table (``build/e1/connect/spares.txt``), which is easier to check than the layout. E1 used nine of E0's 682 unused spares, from two clusters, and 673 remain.
