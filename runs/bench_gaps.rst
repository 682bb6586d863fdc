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

Retrains against a held or busy tap sender
------------------------------------------

The specification now settles what a retrain does while ``CTRL.ENABLE`` is 0. It runs to its write-back, writes its taps back and sets its ``TAP_VALID`` bit at once, and only its tap update waits (Interface and behaviour, section Pilot stream). The ``lost_dwell`` run now checks the bits that its first version left open. Right after the clear, ``STATUS`` must read ``0x0104`` with the trainer busy and one slot in use. Bits 0 and 1 are not compared there, because the monopulse request of terminal 13 may still be in service. After 1,300 quiet cycles ``STATUS`` must read ``0x0008``, since the trainer is idle and the update of terminal 12 waits in the sender. ``TAP_VALID`` is compared in all bits with the model, and the 16 words of terminal 12 in the rounded-tap window (``0x3B00`` to ``0x3B3C``) must already hold the model's new taps before the enable.

A write-back that must wait for an update being sent (section Tap update bus) is now reached at the end of ``tap_resend``. The boresight block of terminal 31 is followed by a clear of ``CTRL.ENABLE`` and ``TAP_RESEND`` writes for terminals 0 to 23. An idle of 250 cycles sets the enable about 800 cycles after the block, so that 24 updates go out back to back while the retrain asks for its write-back, about 1,050 cycles after the block. Every update is compared with the model, and the held requests must go out lowest terminal first. The retrain's update is marked with the new flag 32 of the case file. It must start within 32 cycles of the update before it and be followed by another within 32 cycles, which holds only if the write-back came inside the run and its update went out ahead of the terminals still waiting. A write-back that overlapped a send would tear that update, and one that waited for the whole run would leave the retrain's update last.

.. code-block:: text

   NOTE cycle 22316: retrain update of terminal 31, ending 1092 cycles after its block, sent 15 cycles after the update of terminal 13, and 4 cycles before that of terminal 14

A retrain on an idle trainer ends 1,082 cycles after its block, so the write-back waited 10 cycles for the update of terminal 13. The ``else`` branch of line 289 of ``bte_lms.sv`` is no longer listed as uncovered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Tap updates checked in ``tap_resend``
     - 33
     - 58
   * - Simulated time of ``lost_dwell`` and ``tap_resend``
     - 365 us and 158 us
     - 368 us and 168 us
   * - Bench simulation, sum of the twelve runs
     - 34.4 s
     - 33.5 s and 39.7 s
   * - Branch coverage
     - 98.57% (481 of 488)
     - 98.77% (482 of 488)
   * - Line coverage
     - 99.59% (1,451 of 1,457)
     - 99.59% (1,451 of 1,457)

The after figures come from ``signoff run signoff/bte.toml --only bench -j 2`` and ``--only coverage -j 2`` (113 s) on the RTL of commit 5b6085b. The two bench times are two runs at a load average near 9. The first ran before the text of the new ``NOTE`` line was corrected, with the same checks. The simulated times before the change were taken from the bench of 5b6085b.

Each new check was seen to fail on a faulty copy of the tap sender or of the register file. These runs used the bench built by Verilator outside the sign-off, with the PDK's functional SRAM models.

.. list-table::
   :header-rows: 1

   * - Faulty copy
     - Run
     - First lines
   * - Write-back granted only while ``CTRL.ENABLE`` is 1
     - ``lost_dwell``
     - ``STATUS 00000004, expected 00000008 under mask ffffffff``, ``read of 0018 gave 000001ff, expected 000011ff``, ``read of 3b00 gave 00000000, expected 0039ffab``
   * - Sender busy without its waiting requests
     - ``lost_dwell``
     - ``STATUS 00000000, expected 00000008 under mask ffffffff``
   * - Trainer busy bit forced to 0 while disabled
     - ``lost_dwell``
     - ``STATUS 00000102, expected 00000104 under mask fffffffc``
   * - Write-back granted during a send
     - ``tap_resend``
     - ``tap update seen term 13 taps fb2ffcad 007ffd83 .. centre ebc10182 .. 00bdff4c, expected term 13 taps fb2ffcad 007ffd83 .. centre ebc10182 .. feac01df``
   * - Finished retrain queued with the other requests instead of sent next
     - ``tap_resend``
     - ``no tap update followed the retrain update that should have gone out ahead of waiting terminals``

The register table gives bit 3 of ``STATUS`` only as tap sender busy. The run reads a terminal that waits in the send mask as work of the sender, so the bit is expected set while the update of terminal 12 is held, and the RTL agrees. This reading should be confirmed in the specification.

The idle of 250 cycles rests on the RTL's access time of about 21 cycles. If accesses became about 10 cycles slower or 7 cycles faster, the write-back would fall outside the run, and the check would then fail rather than pass. The wait is reached at one point only, with about 10 cycles of an update left. The mutant check and the gate-level runs were not repeated. The second bench time lies close to the budget of 40 s, and more than half of it is spent in ``burst`` (22.6 s), which this change does not touch.

Busy bits alone and more write-back points
------------------------------------------

Bits 0 and 1 of ``STATUS`` are now judged each on its own at the end of ``apb_access``. Terminals 4 to 27 each send their four offset blocks, and one ``STATUS`` read follows each group, starting two cycles later than the one before, so that the reads sweep through the monopulse request, the hand-over and the command. The operation ``h`` then requires a read with bit 0 set alone, a read with bit 1 set alone, and no read showing the angle loop alone that starts earlier than the first read showing the monopulse alone, since the loop works on the errors that the monopulse delivers. Every other bit must read 0.

.. code-block:: text

   NOTE STATUS bits 1:0 by read start after the last beat: 3:00 3:00 6:00 8:01 11:01 11:01 13:01 17:01 19:01 19:01 22:01 24:01 27:01 27:01 30:01 33:01 35:01 35:01 38:10 41:10 41:10 43:00 46:00 49:00

The loop shows busy alone in three of the 24 reads. Its window lasts about seven cycles, so a sweep with steps of more than about four cycles could miss it, and the check would then fail.

The write-back that waits for a send is reached at five points in ``tap_resend``. The scenario with terminal 31 is repeated with the enable 244, 250, 256, 262 and 268 cycles after the resend writes. The retrain's update ends 1,087, 1,094, 1,097, 1,088 and 1,091 cycles after its block, against 1,082 on an idle sender, so the write-back waits 5 to 15 cycles. Each update is checked as before, and the bench fails if two of these updates end the same number of cycles after their blocks, which would mean that a change of access time has folded two points into one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Simulated time of ``apb_access`` and ``tap_resend``
     - 329 us and 168 us
     - 418 us and 212 us
   * - Bench simulation, sum of the twelve runs
     - 32.8 s
     - 31.6 s
   * - Mutants caught, general and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Line and branch coverage
     - 99.59% and 98.77%
     - 99.59% and 98.77%

Both bench times come from ``signoff run signoff/bte.toml --only bench -j 3`` on a lightly loaded machine, before at 9562e89 and after with these changes, and differ within the machine's noise. Under the load of a coverage run beside it, the sum reached 38.3 s.

Each new check was seen to fail on a faulty copy of the register file, built by Verilator outside the sign-off with the same options.

.. list-table::
   :header-rows: 1

   * - Faulty copy
     - Run
     - First lines
   * - ``STATUS`` bit 1 tied low
     - ``apb_access``
     - ``no swept STATUS read shows the angle loop busy alone``
   * - ``STATUS`` bits 0 and 1 swapped
     - ``apb_access``
     - ``STATUS read 8 cycles after the last beat shows the angle loop busy alone, earlier than any read with the monopulse busy alone (38)``
   * - ``STATUS`` bit 0 tied low
     - ``apb_access``
     - ``STATUS 00000000 between a monopulse request and its command shows neither unit busy``, ``no swept STATUS read shows the monopulse busy alone``
   * - Enable idles 242, 246, 250, 254, 256, 258, 262 and 266 in the generator
     - ``tap_resend``
     - ``retrain updates 1 and 6 inside runs both ended 1086 cycles after their blocks``

Bit 1 tied low and the swapped bits passed the previous bench.

Still open
----------

``DROP_COUNT`` bits 14 and 15 and its limit of 65,535 are still not reached. A case of 4,000 zero-data boresight blocks, built like the burst of ``burst`` but outside ``tests/cases``, took 7.3 s, about 37,000 cycles a second. Every drop takes a whole block, and about one block in 15 still finds a slot, so the limit needs about 70,000 blocks, or 4.5 million cycles and about two minutes of one run. Bit 14 alone would add about 8,700 blocks and 15 s to ``burst``. Either breaks the bench's budget of 40 s for all runs, which the mutant check repeats, and a thirteenth run would not help, since the sign-off takes twelve at most.

Survivor 98 of the mutant check (bank L's read enable held high during writes) cannot change a port. The beam banks grant a monopulse read only when neither bank of its axis is written in that cycle, and a window read only when its own bank is not written. A read granted in cycle t reaches the macro output in t+1 and the read register in t+2, where the monopulse, by its ``return_valid`` tag, and the register file, by ``win_done``, take it. The write-through that the mutant adds to a write in t+1 reaches the read register only in t+3. No document says what a macro's read enable must do during a write, or that a memory is never read and written in one cycle, and the bench may not reach inside the design, so no check was written for it.
