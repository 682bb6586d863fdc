Bench gaps closed in the existing runs
======================================

The bench had six known gaps. The capture burst was swept over the trainer's word phases only by varied spacing, merged ``TAP_RESEND`` requests were seldom forced, the angle loop never reached rate saturation, ``STATUS`` was read only at idle points and under a mask, ``CTRL.ENABLE`` was never cleared with a retrain in flight, and ``DROP_COUNT`` stopped short of bit 13. Each gap is now covered by a check in one of the twelve existing runs, and no run was added.

New checks
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
   * - ``burst``
     - From the third of 34 boresight blocks on, blocks are spaced 1,060 cycles apart, so that each capture burst falls into the replay of the block two earlier, which uses the same capture memory. Each burst then starts one cycle later in the trainer's 16-cycle word, with one extra cycle halfway. The bench counts burst starts per word phase and memory, and fails if any of the 32 counts is zero. Retrains whose block waited must end a constant interval apart, since a burst of 64 beats may not hold the trainer.
   * - ``burst``
     - ``STATUS`` reads ``0x0304`` with three slots in use at the end of the sweep, and ``0x0804`` with all eight in use, where a ninth block is dropped and ``DROP_COUNT`` reads 1.
   * - ``burst``
     - 8,760 zero-data boresight blocks back to back bring ``DROP_COUNT`` to 8,224, past bit 13. The count must equal the boresight blocks less the retrains seen.
   * - ``tap_resend``
     - With ``CTRL.ENABLE`` clear, twelve ``TAP_RESEND`` writes name eight terminals (7 three times, 10 and 11 twice). After the enable, exactly eight updates must follow, lowest terminal first, and a ``STATUS`` read inside that run of updates must show the sender busy.
   * - ``steer_stall``
     - Terminal 10 takes 258 updates at full gain and full-scale error. Both rates reach their limits (``0x7FFFFFFF`` and ``0x80000000``) at the 257th, after the angles. Two updates with the opposite error then take the rates off the limits. Every command and the angle-state window are compared with the model.
   * - ``lost_dwell``
     - ``CTRL.ENABLE`` is cleared with a retrain in its replay, a monopulse request in flight and an open block. The command must still arrive, no tap update may start while the bit is clear, the update must follow the enable, and the open block is not counted. A boresight block discarded by a clear must free its slot.
   * - ``apb_access``
     - A ``STATUS`` read that lies wholly between a group's monopulse request and its command must show the monopulse or the angle loop busy. During a retrain it must read ``0x0104``.
   * - every run
     - ``STATUS`` is compared in all 32 bits wherever it is read, since unlisted bits read 0.

The model now keeps ``TAP_RESEND`` requests written while the engine is disabled and sends them lowest terminal first at the enable. The specification says that a write queues the terminal and that queued requests are sent once the bit is set again (Interface and behaviour, sections Registers and Pilot stream). The generator had marked such updates optional, which also applied to the resend after the core reset in ``start_state``. That update is now required.

Results
-------

The new bench was run on the RTL of commit 03885c2 with ``signoff run signoff/bte.toml --only bench -j 2``, and every run passes. It also passes on the RTL of afaef4a, where the figures before the change were taken with the previous bench.

.. code-block:: text

   NOTE 40 capture bursts into the memory being replayed, per word phase in A: 1 1 1 1 2 1 1 3 2 1 1 2 1 1 1 1, in B: 1 2 1 1 1 1 1 2 1 1 1 2 1 1 1 1
   NOTE 72 retrains back to back, 1059 to 1059 cycles apart
   NOTE DROP_COUNT 8224, retrain updates 579, boresight blocks 8803

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Word phases shown to hold a burst start
     - not counted
     - 16 in each memory
   * - Highest ``DROP_COUNT``
     - 4,352
     - 8,254
   * - Highest rate reached
     - 0x0CFFD900
     - 0x7FFFFFFF (limit)
   * - Bench simulation, sum of the twelve runs
     - 27.8 s
     - 34.4 s
   * - ``burst`` run
     - 12.6 s
     - 17.7 s

Coverage over the twelve runs (``--only coverage``, 98 s) is 99.59% of lines (1,451 of 1,457) and 98.57% of branches (481 of 488), about as before. The mutant check (``--only mutants``, 289 s) caught 30 of 30 mutants in the general draw and 19 of 20 in control logic. The survivor holds the read enable of bank L's SRAM high during writes. The read data of a write cycle is never used, so no output changes.

The zero-data burst now holds the pilot pins for its whole length instead of driving every beat, which saves about a tenth of the ``burst`` run.

Each new check was seen to fail once on a faulty copy of the RTL or of a case. A read-ahead of three words gave ``retrains back to back end 1059 to 1119 cycles apart``, after the trainer's own assertion was removed from that copy. A sweep spaced 1,075 cycles left 23 phase counts at zero. ``STATUS`` bits 0, 1 and 3 tied low failed both timed reads. A sender that ignores ``CTRL.ENABLE`` gave ``tap update of terminal 12 started while CTRL.ENABLE is 0``. Ignoring ``TAP_RESEND`` while disabled left eight updates missing in ``tap_resend`` and one in ``start_state``. A wrapping rate gave a command of ``00fe`` where ``7fff`` was due. A 13-bit drop counter gave ``DROP_COUNT 32 + retrain updates 579 differs from 8803 boresight blocks``.

Failed and unchecked
--------------------

On the RTL of afaef4a, the first version of the ``lost_dwell`` check read the sentence on a finished retrain literally (Interface and behaviour, section Pilot stream). It expected the held retrain to wait before its write-back, so that the trainer reads busy and bit 12 of ``TAP_VALID`` stays clear. The RTL writes back at once and holds only the send:

.. code-block:: text

   ERROR cycle 47626: STATUS 00000008, expected 00000004 under mask fffffff7
   ERROR cycle 47648: read of 0018 gave 000011ff, expected 000001ff under mask ffffffff

The section also says that a retrain in progress runs to its write-back, which supports the RTL. Until the specification settles it, the check leaves the trainer and sender bits of ``STATUS`` and that bit of ``TAP_VALID`` open.

Bits 14 and 15 of ``DROP_COUNT`` and its limit of 65,535 are not reached. They need 16,384, 32,768 and 65,535 drops of 64 cycles each, about 1.1, 2.1 and 4.2 million cycles, against 0.67 million for the whole ``burst`` run now. The specification gives no way to preset the counter.

Bits 0 and 1 of ``STATUS`` are checked together only, because the specification gives no cycle at which the monopulse hands over to the angle loop. A write-back that waits for a send in progress is still not reached.
