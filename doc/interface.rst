Interface and behaviour
=======================

The engine (top module ``bte``) takes the pilot blocks of up to 32 terminals, estimates a channel per beam, turns the four offset beams of each terminal into a steering command, and retrains the terminal's equalizer taps from its boresight block. This chapter defines everything that can be seen at the ports and registers. The reference model follows it bit for bit, and the testbench checks the design against the model.

The number of correlator lags is the parameter ``LAGS`` (even, 12 to 16, built at 12). The equalizer always has 16 taps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 135 MHz (7.407 ns). Every register, counter and memory of the engine is in this domain, except the APB slave.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``clk``.
   * - ``pclk``
     - in
     - APB clock, 50 MHz, asynchronous to ``clk``. It may stop while no access is in flight and neither reset is asserted. Tracking goes on meanwhile, and APB accesses are served normally once it runs again.
   * - ``presetn``
     - in
     - APB reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``pclk``.
   * - ``test_mode``
     - in
     - 0 in functional operation. At 1 both reset synchronizers are bypassed, so that the tester drives the resets directly.
   * - ``scan_en``
     - in
     - Scan shift enable. Also forces every clock gate open.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Unused in functional operation.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Driven low in the RTL; the chains are stitched in the layout.

A reset of one domain acts on that domain only:

* A core reset (``rst_n`` low) returns the engine to disabled. The enable register, pattern, gains, step size, counters, freshness flags, queues and the per-terminal valid bits are cleared. The pass-through outputs show ``soft_out_valid`` and ``soft_out_frame`` low, and no steering command or tap update is sent until software sets ``CTRL.ENABLE`` again. SRAM contents are not cleared; the valid bits make them unused until rewritten.
* An APB reset (``presetn`` low) clears only the APB slave. Tracking and training go on.

Each reset must stay asserted for at least three periods of the slower clock, with both clocks running. Each domain learns of the other domain's reset through a plain two-stage synchronizer of its own clock (not through a reset pin), and the handshake toggles cross through three stages. The other domain's reset therefore only ever clears handshake state synchronously, at a clock edge of the running domain, and it always takes effect no later than a toggle change that the same reset caused.

APB accesses and resets meet as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Access while the core domain is in reset, or while its reset has not yet been seen to end by the APB side
     - Completes with ``apb_pslverr`` = 1 and read data 0. Nothing is written. The APB side sees the end of a core reset at the second rising edge of ``pclk`` after the 18th rising edge of ``clk`` that follows the release of ``rst_n``, and an access that starts at a later ``pclk`` edge is served normally. A synchronizer whose input changes at its clock edge may take one cycle more.
   * - Access in flight when the core domain enters reset
     - Completes with ``apb_pslverr`` = 1 and read data 0. If the core domain had served it before the reset, it may instead complete with the response given then (for a read, the data from before the reset). A write may or may not have taken effect, but a core reset clears the register anyway.
   * - Access in flight when the APB domain enters reset
     - The transfer is abandoned. A write that had reached the core domain takes effect exactly once; one that had not is dropped. No access is ever repeated or invented.
   * - APB domain in reset
     - ``apb_pready`` = 0 and ``apb_pslverr`` = 0.
   * - ``apb_psel`` high in the first ``pclk`` cycle after ``presetn`` is released, in either phase
     - The access starts normally and completes with the normal response.
   * - First ``clk`` cycle after ``rst_n`` is released
     - The core domain accepts pilot beats only once ``CTRL.ENABLE`` is set, which needs an APB write; an APB access that reaches the core domain after the release is served normally.

Soft-symbol pass-through
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``soft_in_data[191:0]``
     - in
     - Eight lanes of soft symbols from the demodulator. The content is not interpreted.
   * - ``soft_in_valid``, ``soft_in_frame``
     - in
     - Lane valid and frame marker.
   * - ``soft_out_data[191:0]``, ``soft_out_valid``, ``soft_out_frame``
     - out
     - The inputs delayed by exactly two ``clk`` cycles.

The pass-through has one register stage at the west pins and one at the east pins. It moves every cycle, independently of ``CTRL.ENABLE``. During and after a core reset ``soft_out_valid`` and ``soft_out_frame`` are 0 until valid data has passed both stages. The data bits are not reset.

Pilot stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pil_valid``
     - in
     - One beat of two pilot symbols. There is no ready: every beat is taken.
   * - ``pil_term[4:0]``
     - in
     - Terminal, 0 to 31.
   * - ``pil_beam[2:0]``
     - in
     - Beam: 0 boresight, 1 left (L), 2 right (R), 3 up (U), 4 down (D). Codes 5 to 7 are reserved.
   * - ``pil_data[47:0]``
     - in
     - Two complex symbols, 12-bit two's complement each part: ``[11:0]`` I and ``[23:12]`` Q of the even symbol, ``[35:24]`` I and ``[47:36]`` Q of the odd symbol.

The inputs are registered at the pins. Beats are ignored while ``CTRL.ENABLE`` is 0.

A block is 64 beats (128 symbols, index n = 0 to 127) of one tag, the pair (``pil_term``, ``pil_beam``). Beat b carries symbols 2b and 2b+1. Cycles without ``pil_valid`` may fall anywhere in a block. The framing rules are:

* With no block open, a beat opens a block with its tag as beat 0.
* A beat with the open block's tag is its next beat. The 64th beat completes the block.
* A beat with another tag cuts the open block short and opens a new block as its beat 0. The cut block is discarded and ``CUT_COUNT`` counts it.
* Clearing ``CTRL.ENABLE`` discards an open block without counting it.

While ``CTRL.ENABLE`` is 0 no new block is taken. Monopulse requests and steering commands already made are completed and delivered. An update that is being sent is sent whole. Other tap updates, ``TAP_RESEND`` requests included, stay queued until ``CTRL.ENABLE`` is set again. The trainer goes on until a retrain that has written its taps back and set its ``TAP_VALID`` bit waits for its tap update. It then runs the next block that waits in a capture slot up to its write-back and holds it there, and any further blocks wait in their slots. Once ``CTRL.ENABLE`` is set again, these retrains are completed and their updates sent in turn.

Blocks with a reserved beam code are framed like the others and then discarded.

Pilot pattern
-------------

The pilot is a sequence of 128 QPSK symbols p[n] = s_I[n] + j s_Q[n], with s = +1 or -1, held in ``PATTERN0`` to ``PATTERN7``. Symbol n is described by bits 2(n mod 16) (I) and 2(n mod 16)+1 (Q) of register ``PATTERN``\ (n div 16). A bit of 0 means +1, a bit of 1 means -1.

The pattern should be written only while the engine is idle (``CTRL.ENABLE`` 0 and ``STATUS`` 0). The correlator takes the pattern bits with each beat and the trainer once a pass, so a block that is open or is retrained during a write may use old and new bits. A block that waits in a capture slot is trained against the pattern that holds during its retrain.

Arithmetic conventions
----------------------

All values are two's complement integers. Two operations recur:

* rn(v, s) narrows v by s bits: (v + 2^(s-1)) >> s, with an arithmetic (floor) shift. rn(v, 0) = v. This is the narrowing of every product: add half an LSB, then truncate.
* satN(v) clamps v to the range of an N-bit signed number, -2^(N-1) to 2^(N-1)-1.

Channel estimate
----------------

For every complete block the correlator computes, for each lag l = 0 to ``LAGS``-1,

   h[l] = sum over n = l to 127 of x[n] conj(p[n-l])

where x[n] are the block's symbols. Because p is QPSK the product is exact: x conj(p) = (x_I s_I + x_Q s_Q) + j (x_Q s_I - x_I s_Q). The sums are exact (21 bits). Each part of each lag is then narrowed to 16 bits: e = sat16(rn(h, 4)).

Blocks of beams L, R, U and D are written to the beam bank of that beam as ``LAGS``/2 words of 64 bits. Word w, at address {term[4:0], w[2:0]}, holds ``[15:0]`` I and ``[31:16]`` Q of lag 2w, and ``[47:32]`` I and ``[63:48]`` Q of lag 2w+1. Words ``LAGS``/2 to 7 are never written. Boresight blocks and blocks with a reserved beam are not written to a bank. With the block's last beat at the ``pil_`` port in cycle T, its writes take the ``LAGS``/2 consecutive cycles from T+6. A new block may start in the cycle after the last beat of the previous one.

Freshness flags
---------------

The engine keeps one group of four freshness flags (L, R, U, D) and the terminal that the group belongs to. A frame serves each terminal as one dwell group: its four offset blocks in any order, then its boresight block. Once an offset block's last bank word is written, and for a boresight block once it is complete, the following rules apply, in this order:

1. A boresight block clears the group.
2. An offset block clears the group first if the group belongs to another terminal, or if its own flag is already set. The block's flag is then set and the group belongs to its terminal.
3. When all four flags are set, a monopulse request for the terminal is raised and the group is cleared.

The group is also cleared when ``CTRL.ENABLE`` is 0, and when 4,096 cycles have passed since its first flag was set. An offset block whose last beat comes 4,095 cycles after the last beat of the group's first block still joins the group, and one that comes 4,096 cycles or more after it does not. So a set of four estimates always comes from one dwell group, and a lost or cut block costs that terminal one steering command and never causes a mixed one. A single terminal served alone needs a frame longer than 4,096 cycles for the timeout to separate its groups; with several terminals the change of terminal does that.

Monopulse error
---------------

A monopulse request is served by reading banks L and R for the azimuth axis, then U and D for elevation, over all ``LAGS`` lags of the terminal. Requests wait in a 32-bit mask and are served lowest terminal first; a request for a terminal already waiting merges with it.

For an axis with banks A and B (L and R, or U and D), for each lag l with 16-bit parts A_I, A_Q, B_I, B_Q:

* S = A + B and Delta = A - B, per part (17 bits).
* num[l] = rn(Delta_I S_I, 10) + rn(Delta_Q S_Q, 10)
* den[l] = rn(S_I S_I, 10) + rn(S_Q S_Q, 10)
* N = sum of num[l], D = sum of den[l] over the lags (exact).

The error q of the axis, a 16-bit number with 14 fraction bits, approximates N/D through the reciprocal table:

* If D = 0, q = 0.
* Otherwise e is the position of D's leading one (D in [2^e, 2^(e+1))). The index i is the 8 bits of D below the leading one, filled with zeros on the right when e < 8: i = floor(D 2^(8-e)) - 256.
* r = ``RECIP``\ [i], an unsigned 16-bit value.
* q = sat16(rn(N r, e + 2)).

The table is loaded by software. The intended contents are RECIP[i] = min(65535, round(65536 x 256 / (256 + i))), which make q = 2^14 N/D to within the table's precision.

Angle loop
----------

Each terminal and axis has a 32-bit angle and a 32-bit rate, stored at address {term[4:0], axis} (axis 0 azimuth, 1 elevation) of the angle-state memory as ``[31:0]`` angle and ``[63:32]`` rate. While a terminal's bit in ``ANGLE_VALID`` is 0, its stored state reads as zero angle and zero rate, whatever the memory holds.

For each axis, with the error q and the unsigned gains K1 and K2 of ``LOOP_GAIN``:

* a = rn(K1 q, 8), b = rn(K2 q, 8)
* rate' = sat32(rate + b)
* angle' = sat32(angle + rate' + a)

An update takes K1 and K2 once, at its start, for both axes. Both axes are updated and written back, and the terminal's ``ANGLE_VALID`` bit is set. The steering command is then ``steer_term`` = the terminal, ``steer_az`` = angle'[31:16] of azimuth and ``steer_el`` = angle'[31:16] of elevation.

Steering command
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``steer_valid``
     - out
     - A command is offered. Held, with its fields unchanged, until accepted.
   * - ``steer_ready``
     - in
     - The beamformer controller takes the command in a cycle with both ``steer_valid`` and ``steer_ready`` high.
   * - ``steer_term[4:0]``, ``steer_az[15:0]``, ``steer_el[15:0]``
     - out
     - Terminal, azimuth and elevation commands (two's complement, full scale plus or minus half a turn of the steering range).

Commands leave through a queue of two entries in the order they were made. The loop never waits for the queue. When the queue is full as an update finishes, the state is still written and the terminal is marked pending. When the queue has room and the loop is idle, the lowest pending terminal's stored angles are read and queued, and its mark is cleared. An update of a pending terminal that finds room queues its own command and clears the mark. So the controller always receives each terminal's latest angles, possibly with commands merged.

When ``steer_ready`` is high from the last pilot beat (at the port) of the block that completed a terminal's set of four, the terminal's command is offered within 80 cycles of that beat.

Capture and LMS training
------------------------

Each boresight block is written, as it arrives, into one of eight capture slots: four in capture memory A and four in B. Slots are taken in the order 0 to 7 and around again; slot k is in memory A for even k and B for odd k, at addresses {k div 2, beat}. Word b holds the beat's ``pil_data`` unchanged. If the next slot in order is still in use at the block's first beat, the block is dropped, and ``DROP_COUNT`` counts it when it completes (a dropped block that is then cut counts only as cut). A cut block frees its slot, and the next block takes the same slot. A slot is freed once the trainer has read its last word. A complete block waits for the trainer, which serves slots in order. A capture write always has the memory port. The trainer reads six words ahead, so a capture burst of up to 64 beats into the memory it replays never makes it wait. A longer burst into one memory (a block cut after many beats, followed at once by another boresight block in the same slot) holds the replay until the burst ends, and the results are unchanged.

The trainer adapts 16 complex taps w[k], k = 0 to 15, of 24 bits per part (unit gain is 2^20), with the centre tap at C = 8. At the start of a retrain of terminal t, if bit t of ``TAP_VALID`` is 1 the taps are read from the working-tap memories (word {t, j} of memory I holds the I parts of taps 2j in ``[23:0]`` and 2j+1 in ``[47:24]``; memory Q likewise). Otherwise w[8] = 2^20 and all other parts are 0.

With x[n] the 128 captured symbols and x[n] = 0 outside 0 to 127, and w_n the taps at the start of pass n, passes n = 0 to 127 compute:

* y_I[n] = sum over k of ( rn(w_I[k] x_I[n+C-k], 20) - rn(w_Q[k] x_Q[n+C-k], 20) )
* y_Q[n] = sum over k of ( rn(w_I[k] x_Q[n+C-k], 20) + rn(w_Q[k] x_I[n+C-k], 20) )
* d[n] = 1024 (s_I[n] + j s_Q[n]), from the pilot pattern
* e[n] = sat16(d[n] - y[n]), per part
* For n >= 2, with m = n - 2 and s = ``LMS_STEP.MU_SHIFT``, each tap takes the error delayed by two symbols: u_I[k] = rn(e_I[m] x_I[m+C-k], s) + rn(e_Q[m] x_Q[m+C-k], s), u_Q[k] = rn(e_Q[m] x_I[m+C-k], s) - rn(e_I[m] x_Q[m+C-k], s), and w_{n+1}[k] = sat24(w_n[k] + u[k]) per part. For n < 2, w_{n+1} = w_n. The step s is taken when the retrain starts, and a write to ``MU_SHIFT`` during a retrain applies from the next one.

e[126] and e[127] are not applied. The result w_128 is written back to the working-tap memories, and rounded to 16 bits, sat16(rn(w, 8)), into the rounded-tap memory: word {t, j} holds ``[15:0]`` I and ``[31:16]`` Q of tap 2j, ``[47:32]`` I and ``[63:48]`` Q of tap 2j+1. Bit t of ``TAP_VALID`` is then set, and the terminal is queued for sending.

A retrain finishes when the last beat of its tap update leaves the tap bus. Retrains are served one at a time. When the last beats of successive boresight blocks are at least 1,100 cycles apart, every retrain finishes within 2,100 cycles of the last beat of its block. Closer blocks queue in the capture slots; a retrain whose last tap beat leaves the ``tap_`` port more than 2,100 cycles after its block's last beat entered the ``pil_`` port is counted in ``LATE_COUNT``.

Tap update bus
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tap_valid``
     - out
     - One tap of an update. There is no ready.
   * - ``tap_last``
     - out
     - High with tap 15, the last of the update.
   * - ``tap_term[4:0]``
     - out
     - Terminal.
   * - ``tap_index[3:0]``
     - out
     - Tap number k.
   * - ``tap_data[31:0]``
     - out
     - ``[31:16]`` I and ``[15:0]`` Q of the 16-bit rounded tap.
   * - ``tap_parity[4:0]``
     - out
     - Even parity: bit i (i = 0 to 3) is the XOR of ``tap_data[8i+7:8i]``; bit 4 is the XOR of ``tap_term`` and ``tap_index``.

An update is 16 beats on consecutive cycles, taps 0 to 15 in order, all outputs registered. Terminals wait for sending in a 32-bit mask and are served lowest first; a request for a terminal already waiting merges with it. Requests come from finished retrains and from writes to ``TAP_RESEND``. The terminal of a write-back that has just ended is sent next, ahead of every other waiting terminal. An update is read from the rounded-tap memory as one consistent set: a retrain's write-back does not start while an update is being sent, and an update does not start while a write-back is in progress. A terminal whose ``TAP_VALID`` bit is 0 is sent the unit centre tap (tap 8 = I 4096, Q 0, every other tap 0), whatever the memory holds.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB4 control.
   * - ``apb_paddr[15:0]``
     - in
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - Write data and byte strobes.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - Read data, ready and error, registered on ``pclk``.

PPROT is not used. Each access is passed to the core domain and completes when the core domain has served it, which takes some ``clk`` cycles plus the synchronizers on each side, and longer when a memory window waits for its port. An access starts on ``apb_psel`` in either phase. An unmapped address, a write to a read-only location, and a write to the reciprocal table without both low strobes complete with ``apb_pslverr`` = 1, read data 0 and no effect.

Registers
---------

Registers reset to 0 on ``rst_n`` unless stated. Writes honour ``apb_pstrb`` per byte. Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - [0] ``ENABLE``
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] monopulse busy (a request waits or is served, until the loop takes its errors), [1] angle loop busy (an update or a pending terminal's read runs, or a terminal is marked pending behind a full steering queue), [2] trainer busy, [3] tap sender busy (an update is being sent or a terminal waits to be sent), [11:8] capture slots in use (0 to 8)
   * - 0x0008
     - ``LOOP_GAIN``
     - RW
     - [15:0] K1, [31:16] K2 (unsigned)
   * - 0x000C
     - ``LMS_STEP``
     - RW
     - [4:0] ``MU_SHIFT``, reset value 8
   * - 0x0010
     - ``TAP_RESEND``
     - WO
     - A write with strobe 0 set queues terminal [4:0] for sending. Reads 0.
   * - 0x0014
     - ``ANGLE_VALID``
     - RO
     - Bit t: terminal t's angle state has been written since reset.
   * - 0x0018
     - ``TAP_VALID``
     - RO
     - Bit t: terminal t's taps have been written since reset.
   * - 0x0020 to 0x003C
     - ``PATTERN0`` to ``PATTERN7``
     - RW
     - Pilot pattern, 32 bits each.
   * - 0x0040
     - ``CUT_COUNT``
     - RW
     - [15:0] blocks cut short. Counts up to 65535 and stays there. Any write clears it, whatever its strobes.
   * - 0x0044
     - ``DROP_COUNT``
     - RW
     - [15:0] boresight blocks dropped for lack of a slot. As ``CUT_COUNT``.
   * - 0x0048
     - ``LATE_COUNT``
     - RW
     - [15:0] retrains finished later than 2,100 cycles. As ``CUT_COUNT``.

A counter that counts in the same cycle as a write is cleared; the count is lost.

Memory windows
--------------

Memories are reached through windows of 32-bit registers. Word w of a 64-bit memory has its bits [31:0] at offset 8w and [63:32] at offset 8w+4. An APB access waits for the memory port, after every access of the engine itself, and takes the port for one cycle. Only the reciprocal table can be written. The angle-state window reads 0 for a terminal whose ``ANGLE_VALID`` bit is 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Memory
     - Access
   * - 0x1000 to 0x17FF
     - Beam bank L (256 x 64)
     - RO
   * - 0x1800 to 0x1FFF
     - Beam bank R
     - RO
   * - 0x2000 to 0x27FF
     - Beam bank U
     - RO
   * - 0x2800 to 0x2FFF
     - Beam bank D
     - RO
   * - 0x3000 to 0x33FF
     - ``RECIP``, the reciprocal table (256 x 16), entry i at 0x3000 + 4i, bits [15:0]
     - RW
   * - 0x3400 to 0x35FF
     - Angle state (64 x 64)
     - RO
   * - 0x3800 to 0x3FFF
     - Rounded taps (256 x 64)
     - RO

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Beam bank port
     - Correlator write, monopulse read, APB window read
     - The correlator write goes first, then the monopulse read, then APB. The monopulse reads both banks of an axis in one cycle and waits while either has a write. A read returns the word as written by every earlier write.
   * - Reciprocal table port
     - Monopulse lookup, APB read or write
     - The lookup goes first. An APB write that loses waits, and a lookup after the write sees the new entry. Loading the table while the engine is enabled is allowed but the order against a given lookup is then free.
   * - Angle-state port
     - Loop update, pending-command read, APB read
     - In that order. APB waits.
   * - Capture memory port
     - Capture write, trainer read
     - The capture write goes first; the trainer's read-ahead of six words covers a whole 64-beat capture burst at any phase.
   * - Rounded-tap memory port
     - Trainer write-back, tap sender read, APB read
     - Write-back and sending exclude each other as a whole (see the tap update bus). APB waits for both.
   * - Tap sender
     - Retrain finished, ``TAP_RESEND`` write
     - Both set the terminal's request bit; requests of one terminal merge, and the set that is sent is the one in memory when its send starts.
   * - Steering queue
     - New command, pending terminal
     - A new command is queued first when there is room; pending terminals are served when the loop is idle.
   * - Monopulse request mask
     - Two terminals completing their groups
     - Served lowest terminal first, one at a time.
