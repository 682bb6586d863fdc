Global routing at the corridor ends
===================================

The third full pass was to be the closing run of the base revision: synthesis with the RTL's constant and duplicate registers removed, the port and read registers fenced at their pins, the reset stage, the padded clock tree and the ECO rounds. It was run stage by stage in the working build folder, with eight threads, and every attempt stopped at global routing with overflow at the west end of the pass-through corridor. No attempt reached detailed routing, so there is no routed database of this pass and no sign-off of it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Slow WNS at placement (ns)
     - Global-route overflow
     - Where
   * - 448fd1e
     - fences, port buffers on whole nets
     - -1.366
     - not run (stopped after the tree)
     - 
   * - 58fa0a2
     - port buffer of an output on the port alone
     - 0.40 (clk group)
     - 723
     - x 0 to 190 um, y 500 to 820 um
   * - a8b248b
     - pass-through fences at three times their registers' area
     - 0.534
     - 549
     - the same
   * - fdb4dbf
     - lower reserves in two boxes at the corridor ends
     - 0.534
     - 3,643
     - the router then reported 35.5 million tracks of resource against 2.3 million; taken back
   * - bfaeb5f
     - each fenced register in a slot of twice its width
     - 0.450
     - 659
     - x 0 to 200 um, y 500 to 800 um
   * - bfaeb5f, trial
     - fence four times and slot three times the registers' area
     - not read
     - 1,085
     - the same, and x 100 to 200 um, y 900 um
   * - dc24ec5
     - each port buffer beside its fenced register, not at its pin (slots of fd5dabd)
     - 0.534
     - 140 (124 gcells)
     - x 50 to 200 um, y 600 to 930 um, and 5 at x 2350 um
   * - af7498e
     - Metal3 reserve 0.35 in place of 0.5
     - 0.534
     - 0
     - 
   * - af7498e, trial
     - Metal3 reserve 0.25
     - 0.534
     - 0
     - not taken further

Lines from the first failing run:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          267471        132042           49.37%             0 /  3 / 209
   Metal3          507263        274504           54.11%             5 /  0 / 187
   Metal4          682384        128252           18.79%             0 /  5 / 227
   Metal5          839583        228847           27.26%             6 /  0 / 100
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

Every overflowing gcell lies within 200 um of the west edge, between the capture row (capture A, top at 656.8 um) and the angle-state macro (bottom at 936.6 um). The nets named in the congestion report are the pass-through inputs (``soft_in_data``, about half the entries), the west stage's outputs (``passthrough.west_data``) and the nets of the new port buffers. About 60% of the overflowing gcells have no capacity at all: they lie over capture A, where the macro blocks Metal1 to Metal4 and its supply straps take Metal5, so the router was driven there by the demand at the corridor's end. The east end, which carries the same 194 wires, did not overflow, because the rounded-tap macro is set back 150 um from the east edge and leaves room above the corridor there.

Spreading the west stage over a larger fence made the overflow worse, not better, so the stage's own density is not the cause. What remains common to every failing run is the 194 input port buffers, placed at their pins in a column about 45 um wide beside an 81 um span of pins, in front of the west stage. A sixth attempt, run from the working tree on top of bfaeb5f and not committed, placed each port buffer beside its register instead of at its pin. Global routing then ended with 20 overflowing gcells (Metal2 to Metal5 total, 2 horizontal at most in one gcell), against 659, so the column of port buffers stacked at the pins is the main cause, and this placement of the buffers is the next step. The slots of bfaeb5f were taken back (fd5dabd), since they did not help and put ``soft_out_frame`` 221 um from its pin, over the placement check's bound, which failed CI. The second pass, which had neither the fences nor the input buffers, routed without overflow. The remaining candidates for the last 20 gcells are the pins themselves (194 in 81 um beside capture A, where the first pass had the corridor's pins spread wider) and the west end's share of the spine logic under the angle-state macro, to be judged at global route.

Port buffers beside their registers, and the Metal3 reserve
------------------------------------------------------------

The sixth attempt was committed on the slots of fd5dabd (each register in a slot of its own width) as dc24ec5. Global routing then overflowed in 124 gcells, 140 tracks in all, against 549 for the same fences with the buffers at the pins:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          267471        135170           50.54%             0 /  0 /  0
   Metal3          507263        288577           56.89%             2 /  0 / 29
   Metal4          682384        138926           20.36%             0 /  1 /  2
   Metal5          839583        254423           30.30%             2 /  0 / 109
   Total          2296701        817096           35.58%             4 /  1 / 140

All but two of the gcells were horizontal, one or two tracks over a capacity of 20 to 22, spread over x 50 to 200 um and y 600 to 930 um: the corridor's west end and the spine's logic above it under the angle-state macro. The nets named there are the pass-through's inputs and its west stage's outputs, the angle loop's read data from the angle-state macro (``angle_loop.memory_rdata``) and the spine's own nets, all running east side by side. With half of Metal3 and 15% of Metal5 held back, a 7.2 um gcell carries about 8 Metal3 and 14 Metal5 tracks; the demand at that end is short by one or two. Metal3 is held back to spare the detailed router, whose time Metal2 and Metal3 crowding sets, not because the layer is short elsewhere (usage 57% of the derated resource over the block).

af7498e lowers the Metal3 reserve to 0.35, which adds about 2.5 tracks to each gcell. Global routing then ended without overflow in 155 s, with Metal3 at 50.4% of its resource. A trial at 0.25 also ended without overflow and was stopped there. After global-route repair the stage reported a slow-corner setup WNS of -0.126 ns (TNS -0.228 ns) on global-route parasitics, and hold of +0.119 ns (slow) and +0.046 ns (fast), with the ECO rounds on extracted parasitics still to come.

Not done in this record
-----------------------

Detailed routing, the ECO rounds and the sign-off of this placement are recorded with the closing run.
