First synthesis and the lag count
=================================

The first full synthesis (ORFS with the project's ``flow/synth.mk``, slow corner, ABC buffers removed) was run at ``LAGS`` 16 and again at 12. Cell counts are of ``1_synth.v``, before scan replacement. Areas are summed from the slow-corner Liberty.

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - Standard cells
     - Flops
     - Clock gates
     - Standard-cell area (mm2)
   * - 16
     - 64,654
     - 7,740
     - 73
     - 0.945
   * - 12
     - 62,094
     - 7,522
     - 71
     - 0.909

The plan expected about 32,000 cells at 16 lags. The count is about twice that, and the lag count is not what moves it. Per-module synthesis (Yosys, slow corner, before scan) gives the trainer 23,137 cells against 9,000 planned and the monopulse unit 14,125 against 6,000. Most of both is their multipliers: the library has no full-adder cell, and sixteen 24x12 and 16x12 products in the trainer take about 11,000 cells, eight 17x17 products in the monopulse unit about 7,900. The correlator costs about 560 cells a lag, close to the planned 650.

``LAGS`` was set to 12, the count in the accepted range of 12 to 16 that comes nearest the planned size. The bench passes at 12 with a steering latency of 47 cycles (53 at 16).

What was not tried: halving the monopulse multipliers to four, one lag a cycle, would save about 5,000 cells (an estimate) and cost 16 cycles of steering latency, about 70 of the 80 allowed. A three-multiplier complex product in the trainer would change the rounding that the specification fixes. Both stay open as size reductions.

The synthesized size (62,094 cells) is within the size check's bound of 1.5 times the locked ``cells`` figure of 64,000. The core outline is sized from this area, not from the plan's estimate.
