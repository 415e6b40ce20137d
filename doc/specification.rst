Tilcara-QIV specification
=========================

Tilcara-QIV is the QUIC Initial-packet retry validator of the DDoS scrubbing ASIC. For each long-header Initial it proves that the header is a well-formed, correctly protected Initial, checks our Retry token when the packet carries one, and limits the Retries and repeated tokens that each address prefix receives. It answers with a 64-bit verdict: forward, drop or Retry. A 576-bit bus from the flow meter to the egress scheduler passes through the block in exactly two cycles.

The block is closed in ASAP7 at 800 MHz (revision A0) and taken to 833 MHz (B0) by timing ECO on the routed A0 database. C0 (1 GHz) was made the same way from the A0 database of release 1.6, before the mend of the replay window, which A0 and B0 now carry (section RTL freeze). Revision D0 adds two status bits to C0 by a functional ECO on C0's routed database, E0 adds to D0 spare cells and a revision field that metal can set, with no change of function, E1 adds a status bit for held verdicts to E0 in metal alone, F0 gives E1 a clock tree that meets a 60 ps clock-path transition limit at SS, and G0 gives F0's function the mended replay window in a new layout of the patched RTL. C0 to F0 keep the window's fault. The ports and registers are specified in the interface document, and the units and their signals in the units document. The integration notes list what the neighbours must do.

Operation
---------

A packet moves through the block as follows.

1. The parser takes the two beats, walks the header one field a cycle (about ten cycles), allocates one of 64 context slots, writes the slot's 1,024-bit row and queues a job for the HKDF engines and one for the token check. A malformed packet gets its verdict straight from the parser and uses no slot.
2. A free HKDF engine takes the oldest job. It derives the client's Initial secret and header-protection key from the destination connection ID in ten SHA-256 compressions.
3. The unmask engine encrypts the 16-byte sample under that key, removes the mask from the first byte and checks the reserved bits and the packet-number length.
4. While the engine works, the token check computes the CMAC of our token under its epoch key and checks the key slot and the issue time.
5. When a slot has both results, the verdict queue sends it to the decision stage. That stage reads the prefix's bucket and, for a token, the filter bank of the token's epoch, decides, and writes both back before it takes the next packet.
6. The verdict queue sends the verdict and frees the slot.

A packet whose sample lies past byte 127 skips steps 2 and 3 and goes to the decision stage unchecked.

Throughput
----------

Each HKDF job is ten compressions. Extract is two, because the salts' keyed inner and outer SHA-256 states are constants for each version. Each of the two HKDF-Expand-Label steps is four: the key's inner block, the label block, the key's outer block and the inner hash. A compression takes 66 cycles (64 rounds, the load and the chaining add), so a job takes 660 cycles plus about three for the hand-over. The engine takes its next job while it finishes the last compression, so that no cycle is lost between jobs.

With ``N`` engines the block sustains one Initial per ``663 / N`` cycles. Trial synthesis set ``N = 3`` (``runs/trial_synthesis.rst``), which gives 221 cycles, 3.8 Mpps at 833 MHz and 45 Mpps for the chip's twelve blocks; four engines would give 166 cycles and 5.0 Mpps for 8,000 more cells. The goal is ``N`` times the measured cycles per Initial at most 672. The shared units stay under the engines' rate even at ``N = 5`` (133 cycles): the parser needs about 10 cycles a packet, the unmask 23, the token check about 70 and the decision stage 3.

On an idle block, with the two beats back to back and ``verdict_ready`` high, a checked packet's verdict is transferred 706 ``clk`` cycles after its first beat is accepted.

Header check
------------

The engine computes, for the packet's version, ``initial_secret = HKDF-Extract(salt, DCID)``, then the client's Initial secret with label ``client in`` and the header-protection key with label ``quic hp`` (v1) or ``quicv2 hp`` (v2), as RFC 9001, section 5, and RFC 9369, section 3.3, define. The unmask engine is an AES-128 encryption with its own key schedule, two cycles a round. Its result is ready within 23 cycles.

Token check
-----------

Our token is 24 bytes: format code, key slot, issue time and a 16-byte AES-CMAC tag. The message is 48 bytes, three full blocks, so the tag takes three AES encryptions and uses subkey K1 only. The token engine reads each round key from the 256x128 key store inside its round loop: the read is issued in the round's first cycle and registered for the key add in the second. A key install expands the key, writes 11 round keys and K1 into the slot's 16 rows, and sets the slot's valid flag, in 47 cycles.

Decision stage
--------------

The decision stage takes one packet at a time. A bucket has two credits, the epoch of its last refill and the epoch of the last Retry issued to it. The credits are refilled once per epoch, on the first access after the epoch has changed, because the refill epoch is kept apart from the Retry stamp. A bucket that kept only the Retry stamp would be refilled on every access by a replay in an epoch in which no Retry was issued, and a replayed token would never run out of credit.

The epoch window is checked in the cycle in which the bank is read, against the live epoch register, so a token of an epoch that was retired after its token check is still refused. The token's epoch is that of the key under which its tag passed. Each key slot keeps the high twelve bits of the epoch that its key belongs to, the first epoch from the install's completion on whose low four bits are the slot. The token check reports the epoch of the key under which it ran by writing it into the packet's context row (bits 731:720), and the verdict queue reads it with the row at the decision. The decision stage compares it in full with ``E``, and with ``E - 1`` while the previous epoch is live. The context macros have no write mask, so the token check's report reads the token's macro row and writes it back in the next cycle with the epoch beside it. A parser write in that cycle wins, and the row is read again. Each report thus takes two cycles of the context store's port, which leaves the workload at 220.66 cycles per Initial. A table of the 64 contexts' epochs in flops was tried first. It added about 3,000 cells to the verdict queue, and the global routes overflowed on about 1,300 gcell edges at A0's outline. A0 and B0 of release 1.6 and earlier and C0 to F0 compare only the token's key slot with the low four bits of ``E``, so a token whose check and decision straddle the advance into its slot's next epoch, sixteen epochs on, is taken as current (section RTL freeze).

Replay filter capacity
----------------------

A bank is four tables of 16,384 bits with one probe in each, a partitioned Bloom filter. After ``n`` insertions the chance that a token not in the bank hits all four bits is

.. math::

   p = \left(1 - e^{-n/16384}\right)^4

which is 1% at ``n = 6,200`` and 16% at ``n = 16,384``. A false hit makes a new token look repeated, so it costs one repeated-token credit of its prefix and, once the credit is spent, a drop.

Tokens enter a bank only when they are forwarded as new, and each Retry gives at most one new token, so a bank holds at most the Retries issued in its epoch, whenever their tokens come back. With 2,048 buckets, a ``RETRY_CREDIT`` of 3 bounds a bank at 6,144 insertions, about 1%, whatever the epoch length. A larger credit allows more false hits: 8 gives up to 16,384 insertions and 16%. Advancing the epoch early when ``INSERTIONS`` grows does not bound a bank by itself, because tokens of Retries issued late in an epoch still enter its bank during the next one, and an early advance also shortens the time for which a token is accepted.

A token is accepted in its own epoch and the next, so its usable life is between one and two epoch lengths, and ``LIFETIME`` should not exceed one epoch length.

Clocking and resets
-------------------

``clk`` clocks everything but the register port's front end, which runs on ``reg_clk``. Each HKDF engine, the unmask engine and the token check have a clock gate that is open while the unit works, while its reset is asserted and during a key install, so that a reset always reaches the gated flops.

Both resets are synchronized into both clock domains by two flops, on assertion as well as release. A reset thus never changes ``header_ready``, ``verdict_valid`` or ``reg_ack`` between the edges of the neighbours' clocks, and a reset of one domain clears the other domain's request and acknowledge levels from a synchronized copy. The minimum reset length follows from the slowest path that a reset must clear: two synchronizer flops and the register that they feed, in the 10 ns domain, is 30 ns, and 40 ns leaves one cycle of margin for the phase between the reset and the clock. The core domain's longest clear is the memory clear after release (256 cycles), which runs with ``header_ready`` low and so needs no longer reset.

``test_mode`` bypasses the synchronizers and opens the clock gates, so that scan shift clocks every flop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - contents
   * - context store
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 4
     - 64 rows of 1,024 bits: connection ID, sample, first byte, Length, handle, bucket, token, port and address
   * - key store
     - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 1
     - 16 rows a key slot: round keys 0 to 10 and subkey K1
   * - rate buckets
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 8
     - 2,048 buckets of 64 bits
   * - replay filter
     - ``fakeram_256x64``
     - 8
     - two banks of four tables

The kit ships no model for ``fakeram7_64x256``, and its models of the other two OR the write data into the row. The project's own overwrite models stand in for all three. The macros' timing views are typical only, so their arcs carry a 10% derate, and every figure that rests on them is an estimate.

Floorplan
---------

The core is sized from the synthesized netlist. Each flop counts at the area of its scan twin, and 20% is added for port buffers, the clock tree, repair and hold buffers, as in the plan's estimate. The run at commit d6bf5a5 counted 8,336 um2 of cells and 18,865 um2 of macros, so the core at 53% is

.. math::

   A_{core} = \frac{18{,}865 + 1.2 \times 8{,}336}{0.53} = 54{,}470\ \mathrm{um^2}

which at 2:1 gives a core of 330.5 x 165.2 um and, with a 1.08 um margin, a die of 332.64 x 167.40 um. Placement then measured 51.3%, since the tree and hold buffers are not in yet.

The outline is frozen with the RTL:

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 332.64 x 167.40 um, 55,684 um2, 1.99:1
   * - core
     - 330.48 x 165.24 um, 54,608 um2
   * - starting utilization
     - 52.9% (the synthesized netlist of the frozen RTL, counted as above)
   * - utilization of the routed A0 layout
     - 52.6% (taps, fill and decap left out)

RTL freeze
----------

The RTL was frozen at commit ecb7cfb. The first full pass, the whole sign-off runs and the mutant analysis called for no further RTL change: timing held at 1.2 ns, and the netlist-form failures were in the testbench. From there on an RTL change needs a reason from a run report, a review finding or a failing test, and the B0 rounds change only the routed database.

The mend of the replay window is the one change to the released RTL since the freeze. Up to release 1.6 the decision judged the window from the token's key slot and the low four bits of the live epoch. Nothing carried a token's full epoch from its token check to its decision, and the lifetime is checked only at the token check. When the two straddle the advance into the slot's next epoch, sixteen epochs on, a token that is sixteen epochs old is judged current, and its bank was cleared at that advance, so a token that was forwarded as new is forwarded as new again. Every input that the interface allows can reach this: an egress that holds the verdict port through sixteen advances, a ``LIFETIME`` of many epochs with a slot re-keyed late as the integration notes allow, or an HKDF backlog behind short epochs. The protocol models' counterexamples 4 and 5 show the first two. The mend (section Decision stage) sets ``ID`` bits 7:4 to 1, so ``ID`` reads 0x51490113. A0 and B0 are laid out again from the mended RTL. C0 to F0 are made from the A0 database of release 1.6 and keep the fault, and their scripts and patches run at commit 04c7a64. The testbench's ``advance`` run goes on, after a core reset each, with the three inputs of the fault (``epoch_stall``, ``epoch_lifetime`` and ``epoch_backlog``) and with a token of epoch 1,031, and each of those runs also stands alone. On the RTL from before the mend these runs and ``memories`` fail with the copy forwarded as new (``make window-unmended``). The ``memories`` run expects ``EPOCH`` for a token of epoch 0 in epoch 16 under its old key.

Revision D0 is the one RTL change after the freeze. Its reason is a weakness of the released interface: software could not tell whether a write to ``COMMAND`` or ``KEY_INSTALL`` that met a busy operation had been performed or ignored (interface document, sections Register port and Replay filter and epochs), and the testbench had to accept either outcome. A driver needs to know, so that it can write again. D0's change is a patch to a copy of the RTL of that time (section D0 revision).

Revision E0 changes no function and has no RTL, model or testbench change. D0's functional ECO had to use every layer, because the layout had no spare cells (``runs/d0_eco.rst``). Once a base has been taped out, a late change must be possible in the metal and via masks alone, so E0 adds spare cells and a revision field that a metal change can set (section E0 revision).

Revision E1 adds one status bit to E0 in the metal and via masks alone. The chip's egress scheduler serves twelve of these blocks, and software can count each block's verdicts but cannot tell whether the egress held them. A held verdict is the first sign of a congested egress, and a long hold stalls the decision stage and then the ingress. E1 is also the first use of E0's spare cells (section E1 revision).

Revision F0 keeps E1's function, with ``ID`` revision 0x04 set by the revision field's ties, and changes the clock tree. The tree was built to the tree builder's 60 ps slew target on placement estimates. Once routed and extracted, 13 inputs of tree buffers read over 60 ps at TT (67.1 ps) and 43 pins read over it at SS (78.0 ps), on nine nets, while the constraints set no clock-path transition and sign-off's own clock check reads register clock pins at TT alone (``runs/e1_eco.rst``). The tree misses its own target once routed, most at SS, and the requirements call for a tree that meets the clock-path limit. A production SDC bounds the clock edge, because a slow edge adds jitter from supply noise and makes the tree's delay less certain than the 5% on-chip variation of the constraints assumes. The released revisions keep their trees (section F0 revision).

.. image:: layout_placed.png
   :alt: placed layout

The long axis runs east to west. The floorplan follows the data flow:

* The header pins lie on the north edge between x = 60 and 270 um. The context store's four 64x256 macros stand at the north centre as two facing pairs, each pair around a 20 um pin channel, with the parser between and under them.
* The north-west and north-east corners hold no macros. They take the HKDF engines and the meter stages, whose pins lie on the west and east edges between y = 88 and 135 um.
* The rate buckets are a 2 x 4 block of 256x64 macros at the south-west and the replay filter one at the south-east, each as facing pairs around 14 um channels. The key store stands at the south centre beside the token check, with the verdict queue and the register port under their pins on the south edge.
* The 576-bit meter bus crosses between the rows of macros, in the band y = 88 to 115 um.

Every macro has a 2 um halo on the sides away from its pins. The pins of every macro are on its left edge, so one macro of each facing pair is mirrored. Soft placement blockages cover the pin channels and their mouths, so that placement keeps logic out of them and leaves room for the hold buffers of the macro inputs. Rows in the channels get taps by script, because the stock tap command gives none to rows under 14 um beside a macro.

Power grid
----------

The grid has M1 and M2 rails, an M5 and M6 mesh, and M8 and M9 straps, with M5 stripes over the macros to reach their M4 power pins. M6 and M8 both run east to west, so narrow M7 straps under the M9 straps join them. The supply pins are on M9.

Sign-off feeds each rail at the chip's bumps, one every 50 um in both axes, with the VSS bumps 25 um from the VDD ones in x and y and the pattern centred on the die. Each bump is given as the points where its rail's M9 straps cross a 16 um pad (``signoff/tilcara.sources.toml``, written from the final DEF by ``signoff/scripts/bump_sources.py``). Most of the drop arises in the top straps, on the way from the bumps to the macro blocks in the south corners, which are the farthest from a VSS bump row. With M8 and M9 straps 1.6 um wide at a 12 um pitch, VSS dropped 2.89% under the south-west rate buckets. The straps now take the layers' largest width, 2 um, at a 6 um pitch for each pair, which covers a third of each layer with each rail:

.. list-table:: Static IR drop at SS, fed at the bumps
   :header-rows: 1

   * - grid
     - power
     - VDD
     - VSS
   * - 1.6 um straps at 12 um, A0 (sign-off)
     - 128.7 mW
     - 1.54%
     - 2.89%
   * - 2 um straps at 6 um, A0 (sign-off)
     - 129.0 mW
     - 0.84%
     - 1.11%
   * - 2 um straps at 6 um, B0 (sign-off, workload at 1.2 ns)
     - 131.7 mW
     - 0.85%
     - 1.13%
   * - 2 um straps at 6 um, C0 (sign-off, workload at 1.0 ns)
     - 144.2 mW
     - 0.93%
     - 1.22%

The macros' power is their Liberty power plus the specification's estimates, which are given for 800 MHz and are not raised for B0 or C0.

Timing budgets
--------------

The RTL is designed against 1.2 ns, the B0 period. A0's constraints and sign-off use 1.25 ns, but synthesis and repair work against 1.2 ns, so that the routed A0 database already carries B0's margin and the ECO rounds stay within 5% of instances. The loops that must close:

.. list-table::
   :header-rows: 1

   * - loop
     - budget at 1.2 ns
     - as built
   * - SHA-256 round
     - one period
     - h + K + W summed a cycle early, carry-save folds, one carry-propagate add each for a and e
   * - AES round
     - two periods
     - register after SubBytes; ShiftRows, MixColumns, key add and the load mux in the second cycle
   * - token round key
     - one period
     - the key store's read data goes straight into the round-key register
   * - meter bus
     - one period each way
     - west stage at the west edge, east stage at the east edge

Port budgets are the specification's shares of the period (header stream 40%, verdict 50%, meter 45% each side, register port 45% of 10 ns), counted from the mean clock arrival at the registers.

C0 grade
--------

Revision C0 runs the packet clock at 1.0 ns (1 GHz) at SS, 0.63 V, 100 C, with hold also at FF, and is made from A0's released database (run ``route21``) by timing ECO rounds, under B0's rules: logic, floorplan, macros, pins and power grid stay A0's, and the rounds only resize, swap Vt (LVT to SLVT), buffer and move cells, touching at most 5% of A0's 64,250 instances (3,212) over all rounds, each round proved equivalent to A0's netlist. The register port and scan shift stay at 10 ns. Throughput is unchanged in cycles (3 x 220.66 per Initial), so C0 sustains 4.5 Mpps a block.

.. list-table:: C0's budgets at 1.0 ns, counted from the mean clock arrival at the registers
   :header-rows: 1

   * - item
     - share
     - C0
   * - clock uncertainty
     - (fixed)
     - 30 ps setup, 8 ps hold; 5% on-chip variation early and late
   * - header stream in, ``header_ready`` out
     - 40%
     - 400 ps
   * - ``verdict_ready`` in, verdict out
     - 50%
     - 500 ps
   * - meter bus in and out
     - 45%
     - 450 ps each side
   * - register port
     - 45% of 10 ns
     - 4.5 ns
   * - scan inputs and outputs on ``clk``
     - 40% in, 50% out
     - 400 and 500 ps

C0 keeps A0's clock tree: latency 324 ps at SS, skew 21.9 ps (A0's sign-off). No useful skew is planned.

The plan (``runs/c0_plan.rst``, from ``make c0-plan``) timed A0's routed database at 1.0 ns with its SPEF. Only the functional mode at SS fails: 389 ends, worst -86.7 ps, TNS -11.3 ns, all register to register inside the units (SHA-256 message schedule and compression in the HKDF engines 176 ends, the verdict queue 79, the parser 41, the rate buckets 39, the unmask engine 19, the token engine 18, the context store 17). No port path fails. Hold meets at every scene (+9.6 ps at FF). Every stage of the failing paths is LVT. The largest are the full adders of the carry-save trees (HKDF, token and unmask engines), wide AND-OR gates (parser, context store, rate buckets, verdict queue) and one under-driven inverter in the parser (INVx1, 140 ps). Round 1's path-based swaps to SLVT, tried in the plan's session, closed setup with 625 cells (1.0% of the instances, within the 5% budget and the 35% SLVT share) and left hold unchanged, so 1.0 ns is planned as reachable within 5%.

D0 revision
-----------

Revision D0 is C0 with two sticky ``STATUS`` bits that say that a write was ignored: bit 4 (``ADVANCE_IGNORED``) for a ``COMMAND`` advance refused because an advance or the memory clear after reset is busy, and bit 5 (``INSTALL_IGNORED``) for a ``KEY_INSTALL`` write refused because an install is busy. ``ID`` bits 15:8 read 0x02 on D0. The interface document gives the register rules, and the design review keeps findings D1 to D6 of the revision's review.

Each bit is set where the refusal is decided, from that very term and in that cycle. The rate stage refuses ``advance_start`` one cycle after the ``COMMAND`` write when ``advance_busy`` or ``init_busy`` is high, and brings that term out as ``advance_refused``. The register port refuses an install in the write's own cycle, from the term that keeps ``install_start`` low. Both flops are in the register port on the ungated ``clk``, so a clear by a ``STATUS`` write is never lost behind a closed clock gate. A core reset clears them and a register port reset leaves them. A refusal and a ``STATUS`` clear never meet in one cycle, because accesses are performed one at a time and several ``reg_clk`` periods apart. Should they meet, the refusal wins.

D0 is built as a block owner builds a change late before tapeout:

* D0's changes to the RTL, model and testbench are the patches ``eco/d0/rtl.patch``, ``model.patch`` and ``tb.patch``, which ``make d0-src`` applies to a copy of the sources of release 1.6 (commit 04c7a64) in ``build/d0/src``. D0's design file (``eco/d0/design.json``), synthesis and sign-off configuration (``signoff/tilcara_d0.toml``) name that copy.
* D0's synthesis, with A0's script, is a reference only: the layout is C0's routed database (run ``c0round1``) with a patch of 21 gates and the two scan flops, written by hand from the difference between C0's logic and D0's RTL (``eco/d0/round1.tcl``). The patch reads C0's nets for the write enable and the address decode, and it changes the next state of four read-data bits (4, 5, 8 and 9) by a gate in front of each flop's D pin. The layout has no spare cells, so the change uses every layer. The new cells take free sites next to the register block in the place of fill, and no placed cell of C0 moves. The flops take the clock and scan enable of ``u_regs.reset_seen``, an ungated ``clk`` leaf of the register block's core side.
* Each new flop goes after its nearest neighbour into a different ``clk`` chain of 746 flops, so that chains 0 to 14 stay within one flop of each other (746 or 747), and the stitch record is written again in its usual form for the scan-shift script.
* The round's netlist is proved equal to D0's synthesis register by register, with ``scan_en`` at 0, and D0 is signed off at 1.0 ns like C0, with ``[frozen]`` against C0's final DEF keeping pins, pin order, outline, placement and the M8 and M9 wires.

D0 is not held to the 5% budget of the timing rounds, and its counts are recorded in ``runs/d0_eco.rst``.

E0 revision
-----------

Revision E0 is D0 with spare cells and a revision field that can be set in metal, so that the next change can be made in the metal and via masks alone. It changes no function, and ``ID`` reads 0x51490203 as on D0. The design review keeps findings E0-1 to E0-4 of the revision's review.

The spares are placed in clusters. Every cluster has the same mix, chosen for the small control fixes that a late change usually needs:

.. list-table:: A cluster
   :header-rows: 1

   * - cell
     - per cluster
     - in E0
   * - inverter
     - 2
     - 124
   * - NAND2
     - 2
     - 124
   * - NOR2
     - 2
     - 124
   * - AOI22
     - 1
     - 62
   * - OAI22
     - 1
     - 62
   * - XOR2
     - 1
     - 62
   * - buffer of about four times the smallest drive
     - 1
     - 62
   * - scan flop ``SDFHx1``
     - 1
     - 62
   * - ``TIELO``, holding the cluster's inputs
     - 1
     - 62

The flop is the design's own scan master, so a flop taken into use can join a scan chain by metal. Every cell is LVT, like the logic around it. Each cluster's ``TIELO`` ties every spare input of the cluster, the flop's ``CLK``, ``SE``, ``SI`` and ``D`` included, and the outputs are left open. Once the ties are made, every spare is set ``dont_touch`` so that no repair removes it. Only unused spares carry the flag, and a later ECO clears it on each spare that it takes into use.

A cell counts as an unused spare from its connections (every input on a cluster's tie net, every output open) and not from its name. The chain, clock-tree and clock-slew checks leave such cells out and give their number in the log, and they take in a spare as soon as a change connects it. The spare flops are sinks of no clock tree and members of no scan chain, so D0's tree, chains, stitch record and skew stay as they are.

The clusters sit on a staggered grid over the standard-cell rows. A new connection runs along the tracks, so the bound is set on the routed distance: every standard cell should be within about 25 um of a cluster, measured as ``|dx| + |dy|``. The cells within a distance ``d`` of a cluster form a diamond of area ``2d^2``, and diamonds tile the plane when the clusters stand in rows ``d`` apart, ``2d`` apart along a row, with every other row shifted by ``d``. The point farthest from such a grid then lies ``d/2`` from a cluster in each axis:

.. math::

   d_{routed} = \frac{d}{2} + \frac{d}{2} = d

so rows 25 um apart with clusters 50 um apart meet the 25 um bound wherever the grid points exist. A square grid of pitch 25 um meets it too, with twice the clusters. A straight-line bound of 25 um would have allowed a square pitch of 35 um and left a cell 35 um from its clusters along the wires.

The grid is centred on the core, and a grid point moves by up to 6 um along a row or a column to the nearest site that is allowed. A site is allowed when it has rows 2 um to either side, lies outside the macros, their halos and the hard blockages, is 1.5 um or more outside the meter band, and is not in a channel under 14 um between two macros. The band (y = 88 to 115 um) is at its routing capacity, so it takes no cluster, and clusters are added along both of its edges, one every 25 um where a site is allowed. The cells just above the south macro blocks lie in the band, with macros under them, and are at least 26 um from any allowed site across it. The macro channels of 14 to 20 um (the bank channels between the south macros and the context channels between the north ones) therefore get a cluster at each end, next to the band and at the die's edge. The only gaps under 14 um are the 2 um abutments between macro pairs, which hold no rows. Clusters closer than 12.5 um to one already planned are not added. Last, a cell that is still more than 30 um from every cluster gets a cluster at the allowed site nearest to it, unless no site is nearer than the clusters it has.

A 30 um grid over the rows left after the macros, halos and band gives about 25 clusters (design review, finding E0-4). The staggered 25 um grid gives 30 on this floorplan, the channel ends 11, the band's edges 15 and the far cells 6, so E0 has 62 clusters with 744 cells, tie cells included. That is more than the 35 to 50 clusters the plan expected, because the channels and the rows beside the macros each need clusters of their own to bring their cells near 25 um. The distances were measured from every placed standard cell of D0 to the nearest cluster's centre (the mean place of its cells, as legalized), by ``eco/e0/place.tcl``:

.. list-table:: Largest routed distance from a standard cell to its nearest cluster
   :header-rows: 1

   * - region
     - rows
     - largest ``|dx| + |dy|``
   * - south rows
     - y below 88 um
     - 29.7 um
   * - meter band
     - y = 88 to 115 um
     - 29.9 um
   * - north rows
     - y above 115 um
     - 29.6 um

Of the 63,927 standard cells, 62,242 (97.4%) are within 25 um of a cluster. The farthest lie on the die's edges beside the macros and channels (a repair buffer at x = 232 um, y = 1 um, on the bottom edge beside the replay filter's macros, for example) and in the band above the outer macro columns, where the nearest allowed site is across the band.

The spares and the field take fill sites only (3,021 fill cells fewer), and no cell of D0 is moved or removed. Because the other nets keep their wires, a new cell may not sit where D0's routed M2 covers one of its pins, or anywhere under M2 for the scan flop and the XOR2, whose own M2 shapes would short. The placement step moves such a cell back to its cluster's point and blocks the site it had, until every new cell has a free site (106 passes on E0). The 682 spares leak 0.77 uW at TT (the round's power report, every input held). The spare map (``runs/e0_spares.txt``) lists every spare with its master, cluster, place, tie net and state, and a picture of the clusters over the layout goes with the hand-off.

The router moves the wires of neighbours and may move clock trunks, whatever their wire type. While the new nets are routed, every other net is therefore held as special wiring and the new routing is spliced back, and where that does not work the nets routed again are listed. In either case the whole block is timed again on extracted wires, every failing end is repaired, and each clock sink's arrival is compared with D0's (design review, finding E0-1).

The revision field gives each of ``ID`` bits 15:8 its own ``TIEHI`` and ``TIELO`` beside the register block, and an AO22 in front of the bit's read-data flop (``u_regs.read_hold[8]`` to ``[15]``). The AO22 takes the pair's net when ``ID`` is read and the existing read data otherwise, from D0's ``id_read`` and ``id_read_n``:

.. list-table:: The AO22 of each ``ID`` bit 15:8
   :header-rows: 1

   * - pin
     - net
   * - ``A1``
     - ``id_read``, an ``ID`` read being performed (D0's ``eco_id_read``)
   * - ``A2``
     - the bit's ``TIEHI`` or ``TIELO`` net
   * - ``B1``
     - ``id_read_n`` (D0's ``eco_id_read_n``)
   * - ``B2``
     - the bit's next state on D0
   * - ``Y``
     - the ``D`` pin of the bit's ``read_hold`` flop

D0's patch cells stay, and the new gates go between them and the flops. Bits 8 and 9 thus take their ``B2`` from ``eco_read_bit8`` and ``eco_read_bit9``, and bits 10 to 15 from C0's logic. E0 ties the field to 0x02, with bit 9 on its ``TIEHI`` and the others on their ``TIELO``, so ``ID`` reads 0x51490203 as on D0. A metal-only revision moves one connection within a pair. Revision 0x03, for example, would move bit 8's ``A2`` to its ``TIEHI``. The field adds 24 cells, so E0 adds 768 cells in all, 1.2% of D0's 64,273 placed cells.

E0's design file and synthesis are D0's, and E0 is proved equivalent to D0's synthesis. It is signed off at 1.0 ns like D0, with ``[frozen]`` against D0's final DEF (run ``d0round1``) keeping placement, clock tree, pins, pin order, outline and the M8 and M9 wires. Setup at SS, hold at FF, power and IR drop must be D0's within noise.

E1 revision
-----------

Revision E1 is E0 with a sticky ``STATUS`` bit 6 (``VERDICT_HELD``). Every ``clk`` cycle in which ``verdict_valid`` is high and ``verdict_ready`` is low sets it, and it reads 1 from the next cycle on. Writing 1 to it or a core reset clears it, while writing 0 or a register port reset leaves it, as for bits 4 and 5. A hold in the cycle in which a clear is performed leaves the bit set. ``ID`` bits 15:8 read 0x03, so ``ID`` reads 0x51490303. The interface document gives the register rules and the window that a read sees, and the design review keeps findings E1-1 to E1-5 of the revision's review.

The RTL, model and testbench changes are the patches ``eco/e1/rtl.patch``, ``model.patch`` and ``tb.patch``, which ``make e1-src`` applies after D0's to a copy in ``build/e1/src``. In the RTL the bit is a register of the register port beside bits 4 and 5, on the ungated ``clk``, and the top level brings ``verdict_valid & ~verdict_ready`` to it. E1's design file (``eco/e1/design.json``), synthesis and sign-off configuration (``signoff/tilcara_e1.toml``) name that copy, and the released sources and A0 to E0 rebuild unchanged.

The layout is E0's final database (run ``e0round1``) with connections changed and no cell added, removed, moved or resized, fill included (``eco/e1/connect.tcl``). The script finds each cut point from a port, a register or a gate of D0's patch, and takes the spares from the clusters nearest them:

.. list-table:: E1's logic in E0's spares
   :header-rows: 1

   * - function
     - spare
     - inputs
   * - ``valid_n``, ``verdict_valid`` inverted
     - ``spare_01_inverter_0`` (INVx1)
     - the net into ``verdict_valid``'s port buffer
   * - ``set``, a verdict held in this cycle
     - ``spare_01_nor_0`` (NOR2x1)
     - ``valid_n`` and the net out of ``verdict_ready``'s port buffer
   * - ``clear``, a ``STATUS`` write with data bit 6 set
     - ``spare_57_nor_0`` (NOR2x1)
     - D0's ``eco_status_write_n`` and ``access_data[6]``'s ``QN``
   * - ``keep``, the bit set and not cleared
     - ``spare_57_nor_1`` (NOR2x1)
     - the flop's ``QN`` and ``clear``
   * - ``next_n``, the next state inverted
     - ``spare_57_aoi`` (AOI22x1)
     - the core reset leaf that clears bits 4 and 5 (active low) with ``set`` and with ``keep``
   * - ``next``, the flop's ``D``
     - ``spare_57_inverter_0`` (INVx1)
     - ``next_n``
   * - ``read_6_n``, E0's read data of bit 6 inverted
     - ``spare_57_inverter_1`` (INVx1)
     - E0's net on ``read_hold[6]``'s ``D``
   * - ``read_6_new``, read data of bit 6, the new ``D`` of ``read_hold[6]``
     - ``spare_57_oai`` (OAI22x1)
     - D0's ``eco_status_read_n`` and the flop's ``QN``, and ``read_6_n`` twice
   * - ``verdict_held``, the bit
     - ``spare_57_flop`` (SDFHx1)
     - ``D`` from ``next``, clock and scan enable of its chain neighbour

The port-side pair sits in the cluster on the way from the verdict port (x = 141 um on the south edge) to the register block, so that one net (``set``) crosses to the register side instead of two. The spare flop has no reset and only an inverted output. It holds the bit's true value, so that the proof pairs it with its RTL register at the same polarity, and the read logic takes ``QN`` as the bit inverted. The core reset clears it through its data input, from the leaf that clears bits 4 and 5.

The flop takes its clock from ``clknet_leaf_118_clk``, the ungated ``clk`` leaf beside that of bits 4 and 5, and its scan enable from ``u_regs.count_retry[17]``, the chain member before it on that leaf. It joins ``clk`` chain 11 between ``count_retry[17]`` and ``count_retry[22]`` (3.2 um of wire in all), so chain 11 holds 748 flops and chains 0 to 14 stay within two flops of each other (746 to 748). The stitch record is written again, and the chain check allows that spread on E1 only (design review, finding E1-2). Bit 8 of the revision field moves from its ``TIELO`` to its ``TIEHI`` by one connection.

Before a spare is connected, its ``dont_touch`` is cleared and its inputs leave the cluster's tie net (design review, finding E0-3). Only the 22 nets whose connections changed are routed, with every other net held as special wiring, as for E0, and the round times the whole block again on extracted wires. The round's netlist is proved equivalent to E1's synthesis with the spare flop renamed to its RTL register in the proof's copy (finding E1-3), and a copy with the ``set`` input left on the cluster's tie net must fail that proof, naming the bit's register (finding E1-5). The figures are in ``runs/e1_eco.rst``.

E1 is signed off at 1.0 ns like E0, with ``[frozen]`` against E0's final DEF keeping base layers (the same cells in the same places, fill included), clock tree, pins, pin order, outline and the M8 and M9 wires, the spare flop excepted as a new sink of its leaf. Sign-off counts only connected cells, so the move of bit 8 shows as one cell added (its ``TIEHI``) and one removed (its ``TIELO``), and the unchanged base layers show that the change is metal-only (finding E1-4). Setup at SS, hold at FF, power and IR drop must be E0's within noise.

F0 revision
-----------

Revision F0 is E1 with a clock tree that meets a clock-path transition limit of 60 ps at every corner and in both modes, and with ``ID`` bits 15:8 at 0x04, so ``ID`` reads 0x51490403. Its function is E1's. The RTL and model patches (``eco/f0/rtl.patch``, ``model.patch``) change only the revision field, for the proof's reference, and the testbench patch (``eco/f0/tb.patch``) times the ``keys`` run's paired installs from what the bench observes, so that the run reaches a busy and an idle key store at 1.0 ns as well as at 1.25 ns. ``make f0-src`` applies them after D0's and E1's, and F0's design file runs every bench run at 1.0 ns, since F0 is a 1 GHz part.

F0's constraints (``constraints/tilcara_f0_func.sdc`` and ``tilcara_f0_shift.sdc``) are the released ones with ``set_max_transition -clock_path 60 [all_clocks]`` added, in ps like the rest of the SDC. The 60 ps is the slew that the tree was built to, and the bar that sign-off sets on register clock pins at TT for this kit. A limit in the SDC holds at every corner, and SS binds, where a tree edge reads 1.14 to 1.19 times its TT value. We do not take a looser limit, because a tree stage turns supply noise into delay in proportion to its input edge, and a slow stage is more sensitive to local variation than the 5% on-chip variation of the constraints allows for. At E1's worst pin, 78.0 ps at SS, a stage takes about 30% more of both than at 60 ps. A tighter limit would call for larger or more tree buffers than the builder's list and the fill sites give.

The layout is E1's final database (run ``e1round1``) changed by a clock-tree ECO (``eco/f0/``). Every clock pin over 60 ps at SS is read and grouped by its driving net, nine nets on E1. Each net keeps its driver, and every load gets one more level, a ``BUFx12f`` in a fill site for each group of nearby loads, a third of the way from the driver towards the group. No clock gate is cloned, and the gated roots get the new level below their gate. A repair step then sizes each group's buffers from the tree builder's list, so that the groups' arrivals at their registers match, and swaps a few data cells to SLVT for the 5 ps setup aim. Only the changed nets are routed, with every other net held, and no E1 cell moves. The revision field moves by three tie connections (bits 8 and 9 to their ``TIELO``, bit 10 to its ``TIEHI``). The design review keeps findings F0-1 to F0-6, and the figures are in ``runs/f0_eco.rst``.

F0 is signed off at 1.0 ns with F0's constraints and ``[frozen]`` against E1's final DEF keeping logic (the three ``ID`` read bits excepted), placement, pins, pin order, outline and the M8 and M9 wires. The base layers and the clock tree change by design. The project's clock-slew check reads the limit from F0's constraints and judges every clock pin at SS, TT and FF in both modes.

G0 revision
-----------

Revision G0 is F0's function with the mended replay window of section Decision stage, and ``ID`` bits 15:8 at 0x05, so ``ID`` reads 0x51490503. G0's patches (``eco/g0/rtl.patch``, ``model.patch`` and ``tb.patch``) take the mended sources to G0's, with D0's, E1's and F0's changes in them, and ``make g0-src`` applies them to a copy.

G0 is a new layout of the patched RTL, made by the flow of A0 in a folder of its own (``eco/g0.mk``). It keeps A0's outline, macros and power grid. Its tree has no wire longer than 100 um between two of its cells, and its global routes end about 710 gcell edges over the derated capacity, inside the range that A0's trials gave, and route clean. C0's timing round then takes it to 1.0 ns with SLVT swaps, and F0's clock-tree steps add tree buffers until every clock pin meets F0's 60 ps limit at SS, TT and FF. G0 is signed off at 1.0 ns with F0's constraints. It has no spare clusters and no metal revision field, since E0's field is built on nets that D0's patch made by hand, so ``ID`` bits 15:8 are set in the RTL. The figures are in ``runs/g0_eco.rst``.
