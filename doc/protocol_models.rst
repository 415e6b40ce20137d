Protocol models
===============

The token's life cycle and the decision stage are checked by two Murphi models, which were written alongside the decision stage's RTL rather than before it. ``model/token_protocol.m`` follows tokens as messages between clients, the block's units and software. ``model/decision_stage.m`` runs the decision stage and the replay filter one clock cycle per rule. Both are checked by Rumur, whose C output is compiled with ``-O2 -mcx16`` and run on two threads. ``model/run_models.sh`` (``make model``) builds and runs both models, then runs eleven variants of them and expects each variant to fail with a named error, so that a model which no longer catches its faults is noticed. A model that runs past five minutes fails the script and must be cut down.

The rules that the models follow come from the interface specification (sections *Token*, *Prefixes and buckets*, *Replay filter and epochs* and *Requests that meet*) and from the units document (``rate_limiter`` and ``replay_filter``). Where these are silent the models had to decide. Those decisions are collected below as proposed rules for the specification.

Token protocol model
--------------------

The model holds one prefix with its bucket, the two filter banks, the key slots, the register port, two tokens that clients hold and two Initials in flight. Each step below is one rule, and the rules interleave freely.

.. list-table::
   :header-rows: 1

   * - part
     - steps
   * - clients and attacker
     - send an Initial without a token, send a copy of a held token (from its client or from an attacker on the same path), give a token up
   * - header stream
     - accept an Initial unless the memories clear after reset
   * - token check
     - drop with ``KEY`` for an invalid slot and with ``TAG`` for a token minted under another key, check nothing during a key install
   * - decision stage
     - refill the bucket if stale, issue a Retry (a token is minted under the current slot), check the epoch window, probe and insert
   * - epoch advance
     - retire, send clear start to the filter, receive clear done, switch
   * - register port
     - ``COMMAND``, ``KEY_DATA`` and ``KEY_INSTALL``, performed once the core takes them
   * - core reset
     - loses the Initials in the block, invalidates every slot, clears both banks and leaves a held register request open

A message that its receiver does not expect in its present state stops the check with an error. Examples are a clear done with no advance waiting, a clear start while the filter clears, a decision while the memories clear and a probe of a bank being cleared.

Epochs are counted back from the current one: a token of age 0 belongs to ``E``, age 1 to ``E - 1`` and age 3 to ``E + 1``, and key slots are named the same way. Every age grows by one at a switch. The model needs no epoch register, which divides its states by about four, and the renumbering is exact because nothing depends on the value of ``E`` itself. After a core reset the tokens that clients still hold keep their ages, which amounts to renumbering the epochs again.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - block
   * - epochs and key slots
     - 4, counted from the current epoch
     - 16 slots, ``E`` of 16 bits
   * - tokens held by clients
     - 2 (scalarset)
     - any number
   * - Initials in the block or on the wire
     - 2 (scalarset)
     - 64 context slots
   * - prefixes
     - 1
     - 2,048 buckets
   * - ``RETRY_CREDIT``, ``REPEAT_CREDIT``
     - 1, 1
     - registers
   * - replay filter
     - exact memory of each token
     - partitioned Bloom filter

.. list-table:: Properties
   :header-rows: 1

   * - property
     - what is checked
   * - ownership
     - a forwarded token belongs to a live epoch and passed its check under the key that it was minted with
   * - data
     - the filter keeps every token of a live epoch until a core reset
   * - order
     - a bank being cleared belongs to no live epoch, and the advance's messages arrive as retire, clear start, clear done, switch
   * - keys
     - a valid slot never holds a key made from reset values of ``KEY_DATA``
   * - Retry slot
     - once the current slot has been installed after a reset, every Retry is issued under a valid slot
   * - deadlock
     - from every state, every Initial in the block can get its verdict (or be lost to a core reset), and an advance, a key install and a register access can complete

A core reset would satisfy every liveness property at once, so each state is also explored with further resets turned off, and the liveness properties must hold there without one.

The model leaves out time (``TIME``, ``LIFETIME`` and ``EXPIRED``), the header check, foreign and unchecked tokens, false filter hits, the insertion counters, ``reg_rst_n`` and every register but the three above. An attacker on another prefix is left out because the tag covers the client's address and port. A token minted while its slot is invalid is taken to carry no valid key, since the egress cannot have minted it under the key that the block will later hold.

Decision stage model
--------------------

The decision stage takes one request at a time, in three cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - decision stage
     - memories
   * - A
     - ``decide_valid`` and ``decide_ready`` are high, the epoch window is checked against ``E`` and previous-live
     - bucket read, probe of the token's bank for a token in the window
   * - A + 1
     - the bucket row and ``probe_hit`` arrive, the bucket is refilled if stale, a credit is spent and the verdict chosen
     - none
   * - A + 2
     - ``decided_valid`` with the verdict
     - bucket write, ``insert`` for ``TOKEN_NEW``
   * - A + 3
     - the next request may be taken
     -

``COMMAND`` arms the retire step. A step is taken only in a cycle in which no decision is open and no request is taken, and a pending step holds ``decide_ready`` low, so it goes before a waiting request. The retire step clears previous-live. In the next step the stage pulses ``clear_start`` for bank ``(E + 1) mod 2``. The filter raises ``clear_busy`` in the following cycle and writes one row a cycle while decisions go on against the other bank. Once the stage sees ``clear_busy`` low it arms the switch, which makes ``E + 1`` current and previous-live true. After a core reset the filter clears both banks and the stage clears every bucket, with ``init_busy`` high, before a request can be taken.

The model keeps two buckets in one macro, the worst case for port conflicts, and two banks of two rows with one probe bit a row. The epoch register and key slots are kept modulo 4, and the credits are 1. The refill epoch therefore wraps after four epochs instead of 65,536, and the refill property allows for the wrap. The memories start undefined (X), and a read of an undefined value is an error in Rumur, so a read before the clear after reset would be caught. Buckets are a scalarset.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - what is checked
   * - no overlapping read-modify-writes
     - at most one access to each macro in a cycle, no bucket read while that bucket's read-modify-write is open, no probe of a row whose insert is open
   * - epoch
     - a token forwarded in the cycle its verdict leaves is inside the epoch window of that cycle, so a token decided after the retire step gets ``EPOCH``
   * - clear
     - no probe reads, and no insert writes, a bank being cleared
   * - data
     - the filter keeps every bit set for a token of a live epoch until that epoch is retired or the core is reset
   * - refill
     - a bucket is refilled at most once in an epoch, its first use in an epoch refills it unless ``E`` has wrapped to its refill epoch, and it gives no more repeated tokens in an epoch than ``REPEAT_CREDIT``
   * - deadlock
     - a request waits at most four cycles for ``decide_ready``, and an advance step waits at most two cycles for the stage

Both bounds are tight: the checker fails with three and one. With one cycle for each step, the clear's rows and one cycle to see ``clear_busy`` fall, an advance switches at most 8 cycles plus one a row after ``COMMAND`` reaches the stage, which is 264 cycles with 256 rows. A counter added to a copy of the model confirmed 10 cycles for two rows (5,942,262 states, 163 s), and it is left out of ``make model`` for run time.

The model leaves out header and token failures (they hold the stage like any request but touch no memory), the insertion counters, the four tables of a bank and the verdict queue's back-pressure, which only withholds ``decide_valid`` and is covered by the request stream. The Retry stamp shares the refill epoch field, because the two are equal whenever a Retry writes the stamp and no rule reads it.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time, two threads
     - result
   * - token protocol
     - 5,244,364
     - 31,678,716
     - 108 s
     - no error
   * - decision stage
     - 3,937,638
     - 41,966,166
     - 100 s
     - no error

Every variant in ``run_models.sh`` fails with its named error within 50 s on one thread, which keeps the first error found the same from run to run. The whole script takes about six minutes.

Proposed rules for the specification
------------------------------------

These are the decisions that the models rest on. Rules 1 to 5 concern the block and rules 6 to 10 the software that drives it.

1. An advance step takes effect in a cycle in which no decision is open and no request is taken. A pending step holds ``decide_ready`` low, so that a burst of requests cannot hold an advance off.
2. A decision reads the bucket and probes the bank in the cycle in which the request is taken, decides in the next cycle, and writes the bucket, inserts and sends ``decided_valid`` in the cycle after that. The next request is taken no earlier than the cycle after the write. There is no bypass.
3. The filter raises ``clear_busy`` in the cycle after ``clear_start`` and writes its first row then. The stage arms the switch only after it has seen ``clear_busy`` low.
4. The clear after reset writes every bucket with zero credits and refill epoch 0xFFFF, which is ``E - 1``. A bucket left untouched for a multiple of 65,536 epochs keeps its old credits through that one epoch, and a bucket untouched from a core reset until epoch 0xFFFF has no credit in that epoch. We accept both.
5. ``KEY_INSTALL`` is performed only if all four ``KEY_DATA`` words were written since the last core reset, and is ignored otherwise (counterexample 2). The interface specification took a wider fix instead: a register request that is open while either reset is asserted is acknowledged without being performed. That also covers a ``STATUS`` clear cut by a reset. The model still implements rule 5, not the adopted rule, so the adopted rule is covered by the testbench and the register port's unit test, not by this model.
6. Software writes ``COMMAND`` only while ``STATUS`` bit 2 is low and ``KEY_VALID`` shows slot ``(E + 1) mod 16`` valid.
7. After each advance, software installs a new key into the slot of the epoch that the advance retired, ``(E - 2) mod 16`` with the new ``E``, before the next advance. At every ``COMMAND`` each slot outside the window is then invalid or holds a key that no epoch has used. A0 and B0 of release 1.6 and earlier (``ID`` 0x51490103) and C0 to F0 need this rule. The A0 and B0 whose ``ID`` reads 0x51490113, and G0, judge the window on the epoch of the key under which the token's tag passed, so a token checked under an old key gets ``EPOCH`` whatever slot it names, and the rule only keeps old keys out of use.
8. Software writes ``KEY_INSTALL`` only while ``STATUS`` bit 3 is low, and only for a slot that is invalid or belongs to no live epoch. Slot ``E + 1`` counts as live while an advance is busy. After a core reset it installs slot 0 first.
9. Fewer than 14 advances complete while an Initial is in the block, including any time that it waits for the verdict port. With epochs of 1.2 ms or more this holds unless the egress stalls the verdict port for about 17 ms. The earlier A0 and B0 and C0 to F0 need this rule, and the mended A0 and B0 and G0 do not, since their decision compares the token's whole epoch.
10. After a core reset, the credit registers read 0 and every slot is invalid, so Retries issued before software has written the credits and installed slot 0 are refused or useless. Software writes ``RETRY_CREDIT`` and ``REPEAT_CREDIT``, installs slots 0 and 1, and advances the epoch once, before it relies on the limits. This rule follows from the refill rule and was not found by the models.

The interface specification already says that the window is checked in the cycle that reads the bank, that the steps come in the order retire, clear, switch, and that a token decided before the retire step is judged against the bank as it was. The models confirm these rules.

Counterexamples and tests
-------------------------

Each counterexample is kept as a variant in ``run_models.sh``. The test that covers it is given as a sequence at the block's ports with its expected verdicts. Unless a test says otherwise, it starts after a core reset with ``RETRY_CREDIT`` and ``REPEAT_CREDIT`` set to 1, ``LIFETIME`` large, keys installed in slots 0 and 1, and all Initials from one prefix. "Token of epoch ``e``" means a token minted by the testbench from a Retry issued in epoch ``e``.

1. Epoch checked at the token check (variant ``window_at_token_check``, the fault of design review item 5). A token of epoch 0 is checked in epoch 1, then the retire step of the next advance takes effect, and then the token is decided. A stage that trusted the window seen at the check forwarded it, and the checker reported "ownership: a token of a dead epoch was forwarded".
   Test: get token T0 in epoch 0 and advance to epoch 1 (install slot 2 first). Hold ``verdict_ready`` low until the verdict queue is full, send a copy of T0, write ``COMMAND`` and wait for ``STATUS`` bit 2 to fall, then release ``verdict_ready``. Expected: T0's verdict is drop ``EPOCH`` (12). Without the stall, a copy decided before the retire step gets ``TOKEN_NEW`` (0). In a run of copies of T0 around the advance, no forward follows the first ``EPOCH``, and ``INSERTIONS`` for bank 0 reads 0 once the advance has ended.
2. Key install cut by a core reset (variant ``install_from_reset_data``). Software writes ``KEY_DATA`` and then ``KEY_INSTALL``, and a core reset comes while the install request is open. As the interface specification read then, the request was performed after the reset from the reset value of ``KEY_DATA``, and the slot becomes valid with an all-zero key, so anyone can mint tokens for it. The checker reported "a valid key slot holds a key that software wrote".
   Test: write ``KEY_DATA0`` to ``KEY_DATA3`` and start a ``KEY_INSTALL`` write for slot 0. Pull ``rst_n`` low for 40 ns before ``reg_ack`` rises, keep ``reg_req`` high, release and wait for ``reg_ack``. Expected under the adopted rule: the request is acknowledged without being performed, ``KEY_VALID`` reads 0, and a token of slot 0 tagged under the all-zero key gets ``KEY`` (9). Under the earlier rule, ``KEY_VALID`` bit 0 was set and that token was forwarded ``TOKEN_NEW``.
3. A slot reused without a new key (variant ``no_rekey``). A token of epoch 0 is checked and forwarded again as new once slot 0 is current again, because the bank was cleared and the key is still the old one.
   Test: get T0 in epoch 0. Advance 16 times, installing a new key into slots 1 to 15 and never into slot 0, and send T0 in epoch 16. Expected on the earlier A0 and B0 and on C0 to F0: ``TOKEN_NEW`` (0), which is why rule 7 is needed there. Expected on the mended A0 and B0 and on G0: ``EPOCH`` (12), which the ``memories`` run checks. With rule 7, slot 0 gets a new key after the advance to epoch 2, and T0 gets ``TAG`` (10) from then on.
4. A slot re-keyed only just before its reuse (variant ``rekey_just_before_reuse``). A token of epoch 0 is checked in epoch 15, when slot 0 still holds its old key, then slot 0 gets a new key and the advance to epoch 16 follows, and then the token is decided and forwarded.
   Test: get T0 in epoch 0 and advance to epoch 15 without re-keying slot 0. Stall ``verdict_ready`` as in test 1, send T0, install a new key into slot 0, advance to epoch 16 and release. Expected on the earlier A0 and B0 and on C0 to F0: ``TOKEN_NEW`` (0), because the check used the old key as the register port section says and slot 0 is current at the decision. Expected on the mended A0 and B0 and on G0: ``EPOCH`` (12), because T0 passed under the key of epoch 0. Sent once more after the release, T0 gets ``TAG`` (10). The testbench runs this case as ``epoch_lifetime``, without the stall.
5. A packet held for many epochs (variant ``long_dwell``). Even with rule 7, a token checked before its slot is re-keyed is forwarded if its decision waits until the slot is current again.
   Test: get T1 in epoch 1 and send it in epoch 1 with the verdict port stalled as in test 1. Advance 16 times while it waits, following rule 7, and release. Expected on the earlier A0 and B0 and on C0 to F0: ``TOKEN_NEW`` (0), and rule 9 keeps this out of operation. Expected on the mended A0 and B0 and on G0: ``EPOCH`` (12). The testbench runs this case as ``epoch_stall``.
6. ``COMMAND`` written while an advance was busy (variant ``command_while_busy``). The second write reached the core after the first advance had ended, so it started a second advance into slot 2, which had no key. The checker reported "Retry under a key slot with no valid key".
   Test: with no key in slot 2, write ``COMMAND`` twice, the second after ``STATUS`` bit 2 has fallen. Expected: ``EPOCH`` reads 2, a tokenless Initial gets ``RETRY`` (2) with key slot 2, and its token gets ``KEY`` (9). A second write while bit 2 is high is ignored and ``EPOCH`` reads 1.
7. The current slot installed twice. While writing the model, a second ``KEY_INSTALL`` for slot 0 was issued while the first was busy and reached the core after it had ended, so slot 0 went invalid again and a Retry was issued under it. This led to rule 8.
   Test: write ``KEY_INSTALL`` for slot 0 twice back to back with new ``KEY_DATA`` in between. An access takes about 10 ``reg_clk`` cycles and an install about 40 ``clk`` cycles, so the second write arrives after the first install and is performed. Expected: ``KEY_VALID`` bit 0 rises, falls and rises again, and a token tagged under the first key and checked after the second install gets ``TAG`` (10).

The decision stage model found no counterexample against the rules above. Its variants are faults that the RTL could have, each with the test that covers it.

.. list-table::
   :header-rows: 1

   * - variant
     - fault
     - error reported
     - test
   * - ``refill_from_retry_stamp``
     - the refill tests the Retry stamp, as in a bucket with one epoch field
     - a bucket was refilled twice in one epoch
     - get T in epoch 1 and send three copies (``TOKEN_NEW``, ``TOKEN_REPEAT``, ``REPLAY`` (13)), advance to epoch 2 and send three more (``TOKEN_REPEAT``, ``REPLAY``, ``REPLAY``). With the fault every copy in epoch 2 gets ``TOKEN_REPEAT``.
   * - ``reset_clear_to_zero``
     - the clear after reset writes refill epoch 0
     - a bucket's first use in an epoch did not refill it
     - write ``RETRY_CREDIT`` during the clear after reset, then the first tokenless Initial of epoch 0 gets ``RETRY`` (2), not ``RATE`` (14)
   * - ``probe_without_window``
     - the bank is probed before the window is checked
     - two accesses to a filter bank in one cycle
     - while ``STATUS`` bit 2 is high after the retire step, a token of slot ``E + 1`` or ``E - 1`` gets ``EPOCH`` (12)
   * - ``step_during_decision``
     - an advance step is taken while a decision is open
     - a token outside the epoch window was forwarded
     - test 1 with copies of T0 sent back to back around ``COMMAND``
   * - ``requests_before_steps``
     - a waiting request goes before a pending step
     - an advance step waited too long for the stage
     - with 64 Initials queued for the decision stage, ``STATUS`` bit 2 falls within 264 cycles of the ``COMMAND`` reaching the core

What was run
------------

The checker is Rumur 2025.02.02 from Debian's ``rumur`` package. Both models were run to completion with no error, and every variant was seen to fail with its named error. The bounds of four and two cycles were seen to fail at three and one. No RTL exists yet for the decision stage, the filter or the token check, so none of the tests above has been run, and the models say nothing about the RTL until the tests pass on it.
