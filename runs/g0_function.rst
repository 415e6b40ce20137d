G0 function checks
==================

G0 judges the replay window on a token's whole epoch. Each key slot keeps the high bits of the epoch that its key belongs to, the token check writes the epoch of its key into the packet's context row, and the decision stage compares it in full with ``E`` and, while the previous epoch is live, with ``E - 1``. F0 compared only the key slot with the low four bits of ``E``, so a token whose check and decision straddled the advance into its slot's next epoch, sixteen epochs on, was taken as current and forwarded as new a second time. ``ID`` reads 0x51490503. G0's patches are applied after D0's, E1's and F0's to a copy in ``build/g0/src`` by ``make g0-src``.

A first version of ``eco/g0/rtl.patch`` kept the 64 contexts' epochs in a table of flops in the verdict queue. It added about 3,000 cells, and its layout overflowed (``runs/g0_eco.rst``), so the epoch moved into the context row. A second version put the token's macro in a generate branch of its own, which renamed the four context macros, and the third keeps their names.

``eco/g0/model.patch`` gives the model the same rule. An install sets the slot's epoch to the first epoch from the install on whose low four bits are the slot, the window is judged on that epoch, and ``ID_WORD`` is 0x51490503. The model takes the epoch when the install is written, while the RTL takes it when the install completes. The two differ only for an install into the live epoch's own slot that meets a switch, which the integration notes forbid.

``eco/g0/tb.patch`` adds the three inputs of the fault as runs of their own (``epoch_stall``, ``epoch_lifetime`` and ``epoch_backlog``), and the ``advance`` run goes on with all three, each after a core reset, and then with a token of epoch 1,031. The sign-off's design check allows a bench twelve runs, so the inputs ride on ``advance`` rather than adding entries to ``eco/g0/design.json``. It also changes one existing run. ``memories`` expected a token of epoch 0 to be new again in epoch 16 under the same key, which is the old window. It now expects ``EPOCH`` there, and then installs the same keys again for epochs 16 and 17, which brings the old tags back into the window and still shows that both banks were cleared.

The epoch runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - the case is reached when
   * - ``epoch_stall`` (seed 12, 1.0 ns)
     - ``LIFETIME`` 1. A token of epoch 1 is forwarded as new, then the verdict port is held while 63 unchecked Initials and a copy of the token fill the 64 contexts. Epochs of 3,000 cycles follow, each with a fresh key for the next slot, ``TIME`` one unit further and a ``COMMAND`` with ``STATUS`` bit 2 low.
     - no verdict left during the hold, ``EPOCH`` read 0x00010011 before the port was released, and an unchecked Initial stamped with epoch 17 (slot 1, time 116) left ahead of the copy
   * - ``epoch_lifetime`` (seed 13, 1.0 ns)
     - ``LIFETIME`` 100, epochs of 4,000 cycles, a fresh key of ``E + 1`` before each ``COMMAND``. In epoch 16, 2,000 cycles before its end, 12 tokenless Initials and the copy. Slot 1 takes its key of epoch 17 300 cycles after the copy, followed by a token under that key.
     - the copy's verdict came at least 64 cycles after ``STATUS`` bit 2 read 0 after the advance to 17, and the token of epoch 17 was accepted before that advance and decided after it
   * - ``epoch_backlog`` (seed 14, 1.25 ns)
     - ``LIFETIME`` 1 and fresh keys in all sixteen slots. The token, 60 tokenless Initials and the copy back to back, then sixteen advances as fast as the register port allows (``COMMAND``, ``TIME`` during the bank clear, ``STATUS`` until bit 2 reads 0). Slots 0 and 1 take fresh keys once their epochs are retired.
     - the copy's verdict came at least 64 cycles after the sixteenth advance ended
   * - ``advance`` (seed 5, 1.0 ns), after its own checks
     - the three runs above in turn, each after a core reset, then 1,030 advances without traffic, a key into slot 7 and one more advance, a token of epoch 1,031 and its copy
     - as above for each input, and ``EPOCH`` read 0x00010407 before the token of epoch 1,031

In the three inputs the copy must also have passed its token check. Only a passed check gets a decision (``TOKEN_NEW``, ``TOKEN_REPEAT``, ``REPLAY`` or ``EPOCH``), and slot 1's key of epoch 1 was replaced before the advance into epoch 17, so such a verdict shows that the check ran before that advance. Each run then requires the copy's verdict to be ``EPOCH`` and fails with a message of its own if it is ``TOKEN_NEW``. ``epoch_stall`` relies on the verdict queue's single FIFO, which hands verdicts out in the order of their decisions. The 64 cycles are the bench's ``DECISION_SLACK``, which the ``advance`` run already relies on while the port is ready. The token of epoch 1,031 must be forwarded as new and its copy refused as ``REPLAY``, which needs bits 4 to 10 of the epoch written beside the token.

The three input runs do not check ``ID``, so they also run on F0's RTL. The other runs, ``advance`` among them, still check it.

Verdicts across advances
------------------------

The model is judged when a verdict arrives, which in these runs is long after the copy's check and often after several writes of ``TIME`` and ``COMMAND``. The bench therefore keeps, for the copy, the key, key epoch, ``TIME`` and ``LIFETIME`` that the model held when the copy was accepted, and judges the copy with those and with the decision stage as it stands at the verdict. A Retry carries the low bits of ``E`` and ``TIME`` of its decision, so the bench judges each Retry of these runs in the pair that its stamp names. That pair must be one that software set, no older than the one in effect when the packet was accepted or than the previous Retry's, and written before the verdict arrived. In ``epoch_stall``, for example, the four Initials decided as the hold began carry slot 1 and time 100, and the other 59, decided after the port was released, carry slot 1 and time 116.

Results
-------

This target ran up to commit 04c7a64. Since the mend reached the released RTL, ``make window-unmended`` runs the same runs, with ``memories``, on the RTL from before the mend (``runs/a0_mend.rst``).

``make g0-bench-unmended`` builds ``build/g0/unmended`` with every patch but ``eco/g0/rtl.patch`` and runs ``advance`` and the three input runs at their own periods with ``+error_limit=20``. The target passes only if each run fails with the window error and with no error of its stimulus checks. It passed. Each input run failed with four errors, and ``advance`` stopped at the limit of 20, its first error the same window error. From ``epoch_stall``::

    ERROR cycle 67586: verdict of copy of the token of epoch 1, held through sixteen advances: expected 0041711000000000 (handle 0041 action 1 reason 12 v2 0 token 1 slot 1 pn 0 time 0), seen 0041011000000000 (handle 0041 action 0 reason 0 v2 0 token 1 slot 1 pn 0 time 0)
    ERROR cycle 67598: held port: a token forwarded as new in epoch 1 got TOKEN_NEW again: 0041011000000000 (handle 0041 action 0 reason 0 v2 0 token 1 slot 1 pn 0 time 0)
    ERROR cycle 67598: held port: expected reason 12, seen 0041011000000000 (handle 0041 action 0 reason 0 v2 0 token 1 slot 1 pn 0 time 0)
    ERROR cycle 69248: register 0e reads 00010000, expected 00000000 (mask ffffffff)
    BENCH FAIL: 4 errors in test epoch_stall

The last error is ``INSERTIONS``, since F0 put the copy into bank 1 a second time. With ``G0_UNMENDED`` set to a scratch folder and ``G0_UNMENDED_PATCHES`` to all of G0's patches on the command line, the same target failed with ``g0 unmended: unmended_epoch_stall passed on F0's RTL`` for each run, as it must.

.. list-table:: The fault's inputs on F0's and G0's RTL
   :header-rows: 1

   * - run
     - F0's RTL (``g0-bench-unmended``)
     - G0's RTL, 1.0 ns
     - G0's RTL, 1.25 ns
   * - ``epoch_stall``
     - fails: copy ``TOKEN_NEW``
     - passes, copy ``EPOCH``
     - passes
   * - ``epoch_lifetime``
     - fails: copy ``TOKEN_NEW``
     - passes, copy's verdict 688 cycles after the advance
     - passes, 820 cycles after
   * - ``epoch_backlog``
     - fails: copy ``TOKEN_NEW``
     - passes, copy's verdict 1,370 cycles after the sixteenth advance
     - passes, 2,794 cycles after
   * - ``advance`` with the inputs and epoch 1,031
     - fails: copy ``TOKEN_NEW`` in the first input
     - passes (801,901 cycles)
     - passes

``make g0-bench-sim`` passed all twelve runs of ``eco/g0/design.json`` in the project's simulator with ``G0_SIM_PERIOD=1.0`` and with ``G0_SIM_PERIOD=1.25``. ``make g0-function`` runs them in Verilator::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 71 s
    PASS  mutants      2 of 2 items passed, 277 s

.. list-table:: F0 and G0
   :header-rows: 1

   * - figure
     - F0 (``make f0-function``, from ``runs/f0_function.rst``)
     - G0 (``make g0-function``)
   * - design items
     - 14 of 14
     - 14 of 14
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - workload
     - 220.66 cycles per Initial
     - 220.66 cycles per Initial
   * - lines covered
     - 98.94%
     - 98.96%
   * - branches covered
     - 97.41%
     - 97.65%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Three of the 30 mutants drawn over all modules survive, all outside G0's change (``packet_number[1]`` in ``header_parser``, a clock inversion at the parser's token gate and ``last_retry[15]`` in ``rate_limiter``). The control survivors are ``finishing`` in ``sha256_core`` and the insertion count's saturation in ``replay_filter``. These are the released design's survivors 13, 17, 29, 91 and 100, which ``runs/mutant_survivors.rst`` answers. Before the token of epoch 1,031 was added, the draw also left ``epoch_write_high[6]`` stuck at 0 in ``token_check`` alive (26 of 30), since no run reached epoch 1,024. A copy of G0's RTL with that bit held at 0 now fails ``advance`` on the token of epoch 1,031 (``expected ... action 0 reason 0 ..., seen ... action 1 reason 12``), and the mutant is caught.

The reach checks bite
---------------------

The stimulus checks below were each seen to fail once, on a copy of ``build/g0/src`` with one stimulus broken (G0's RTL as it was before the macros kept their names, ``+error_limit=20``):

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - errors from the stimulus checks
   * - ``bad-stall``
     - the verdict port is released before the advances
     - ``bench: verdicts were taken while the verdict port was held``, ``bench: the copy did not wait through the sixteen advances``, ``bench: held port: no Initial decided in epoch 17 left ahead of the copy``
   * - ``bad-lifetime``
     - slot 1 takes its key of epoch 17 before the copy is sent
     - ``bench: epoch 16: the copy's token check did not pass`` (the copy gets ``TAG``)
   * - ``bad-lifetime2``
     - the token of epoch 17 is sent after the advance
     - ``bench: epoch 16: the token of epoch 17 was not checked before the advance and decided after it``
   * - ``bad-backlog``
     - 10 tokenless Initials in place of 60
     - ``bench: backlog: the copy may have been decided before the advance to 17 ended``

The copies were made in the build folder and were not kept in the project. The check on Retry stamps failed during development, when the bench noted a ``TIME`` write only once its transfer had ended and a Retry decided under the new ``TIME`` arrived first (``slot 0 and time 116 name no epoch and TIME in effect between its acceptance and its verdict``).

Failed or not checked
---------------------

* Some stimulus checks were not seen to fail, because the sequences meet them by construction: ``EPOCH`` reading 0x00010001 after the first advance, 0x00010011 after sixteen and 0x00010407 after 1,031, slot 1's new key falling between the copy and the advance into epoch 17, and the time-outs for the copy's acceptance and the token's verdict.
* Each input was tried at one seed. The margins at 1.0 ns are 688 cycles for ``epoch_lifetime`` and 1,370 for ``epoch_backlog``, and both rest on the HKDF rate of three engines and on the register port's transfer time.
* Bits 11 to 15 of a token's epoch are not tested, since a run would need 2,048 advances or more for each.
* The Murphi models keep epochs modulo four and were not changed or run for G0.
