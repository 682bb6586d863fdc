Placement with electrical repair
================================

After the decode fix, placement met setup, but its electrical report held 14,713 violations. Nearly all were on two nets:

.. code-block:: text

   beam_banks.banks[1].sram.rdata[63]$_DFF_P_/SCE    2.51  203.41 -200.90 (VIOLATED)
   lms.taps_i.macro/A_BM[0]                          0.38  116.87 -116.49 (VIOLATED)

``scan_en`` reached its 7,605 scan-enable pins from the port with no buffer, because the func constraints hold it at 0 by case analysis and ``repair_design`` leaves a constant net alone. One tie-high cell drove every SRAM byte-mask pin and the reset pin of every flop without a reset. The fix runs ``repair_tie_fanout`` for both tie cells, and lifts the case analysis on ``scan_en`` and ``test_mode`` around ``repair_design``. A trial on the placed database inserted 1,354 buffers on the scan-enable net, after which its load at the port was one pin.

The TopMetal1 strap pitch was also narrowed from 75.6 to 37.8 um in this run, for IR margin (see the power grid in the plan). The run is the commit that carries this record, ``LAGS`` 12, eight threads.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Slow-corner WNS (ns)
     - +0.287
     - +0.287
   * - Electrical violations
     - 14,713
     - 1
   * - Utilization after placement
     - 49.4%
     - 51.0%
   * - Global placement (s)
     - 209
     - 252
   * - Placement with repair (s)
     - 263
     - 310

The one remaining violation is a slew of 0.65 ns against 0.60 ns on ``beam_banks.banks[2].sram.macro/A_REN``. The ten worst setup paths:

.. code-block:: text

   0.29  monopulse.stage_shift[0][20]  ->  monopulse.error_value[0][1]
   0.29  monopulse.stage_shift[0][20]  ->  monopulse.error_value[1][1]
   0.34  lms.ring[50]                  ->  lms.filter_round[4]
   0.41  monopulse.stage_shift[0][20]  ->  monopulse.error_value[0][4]
   0.41  monopulse.stage_shift[0][20]  ->  monopulse.error_value[1][4]
   0.43  monopulse.stage_shift[0][20]  ->  monopulse.error_value[0][2]
   0.45  monopulse.stage_shift[0][20]  ->  monopulse.error_value[1][2]
   0.48  angle_loop.update_stage[0]    ->  angle_loop.product_sum[21]
   0.49  monopulse.numerator_sum[7]    ->  monopulse.numerator_total[27]
   0.53  lms.ring[10]                  ->  lms.filter_round[0]

The added buffers and tie cells raise utilization after placement to 51.0%. The clock tree and hold repair will add more, so the outline drawn at 48% is expected to land above 52% and must be enlarged at RTL freeze from the first routed pass. Slack from one placement to the next moved by about 0.7 ns on the earlier runs, so the margin of +0.29 ns is small. Hold, the shift and capture modes, and congestion are not judged at this stage. A default-activity IR estimate on an earlier placement gave 3.57% on VDD at one rail end beside bank L's halo and 0.89% on VSS; the sign-off IR check with the workload's activity has not been run.
