Worst paths of the interface ECO revision, release 1.1
======================================================

Written by ``scripts/paths_rst.py`` from the reports of ``make paths`` (``scripts/path_report.tcl``, one session a mode and corner) in ``build/paths/bte_eco``. The reports were written in the clone of the release 1.1 run (``runs/release_1_1.rst``, commit 58c99a8) from the revision's final database, the sign-off's extracted parasitics and the revision's constraints, one session a mode and corner. Release 1.0's record is in this file at the tag ``release-1.0``. Setup is at the slow corner and hold at the fast corner; recovery and removal checks are included with setup and hold. The capture and shift modes time the core clock at the 40 ns scan period, so their setup slacks are large. The ``clock`` column is the capturing clock.

Setup, func, slow corner
------------------------

.. code-block:: text

   # setup, bte_eco_func, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
      0.057  clk  lms.ring[57]$_DFF_P_/Q  lms.rt_wr_data[46]$_SDFF_PN1_/D
      0.181  clk  monopulse.stage_shift[4][1]$_DFF_P_/Q  angle_loop.err_az[2]$_DFFE_PP_/D
      0.223  clk  beam_banks.mono_axis_delay[1]$_DFF_P_/Q  monopulse.booth_digits[72]$_DFF_P_/D
      0.236  clk  soft_in_data[27]  passthrough.west_data[27]$_DFF_P_/D
      0.238  clk  monopulse.stage_shift[4][1]$_DFF_P_/Q  angle_loop.err_el[2]$_DFFE_PP_/D
      0.273  clk  beam_banks.window_bank[0]$_DFF_P_/Q  apb.rsp_rdata[18]$_DFF_PN0_/D
      0.297  clk  monopulse.sum_q[1][1]$_DFF_P_/Q_N  monopulse.general_sum[3][19]$_DFF_P_/D
      0.309  clk  monopulse.stage_shift[4][1]$_DFF_P_/Q  angle_loop.err_el[1]$_DFFE_PP_/D
      0.316  clk  monopulse.stage_shift[4][1]$_DFF_P_/Q  angle_loop.err_el[10]$_DFFE_PP_/D
      0.327  clk  monopulse.stage_shift[4][1]$_DFF_P_/Q  angle_loop.err_az[10]$_DFFE_PP_/D
   # pilot_inputs worst setup slack 1.785 ns, pil_data[9] to pilot_in.pin_data[9]$_DFF_P_/D
   # tap_outputs worst setup slack 2.046 ns, tap_data[22]$_DFF_PN0_/Q to tap_data[22]

Hold, func, fast corner
-----------------------

.. code-block:: text

   # hold, bte_eco_func, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.050  clk  pilot_in.pin_data[31]$_DFF_P_/Q  beat_data[31]$_DFF_P_/D
      0.051  clk  monopulse.numerator_sum[18]$_DFF_P_/Q  monopulse.general_sum[0][24]$_DFF_P_/SCD
      0.052  clk  cap_rd_word[2]$_DFFE_PN0P_/Q  capture.capture_b.macro/A_ADDR[2]
      0.052  clk  monopulse.numerator_total[9]$_DFF_P_/Q  monopulse.axis_numerator[0][9]$_DFFE_PP_/SCD
      0.053  clk  pilot_in.pin_data[6]$_DFF_P_/Q  beat_data[6]$_DFF_P_/D
      0.053  clk  bank_wr_addr[5]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_ADDR[5]
      0.053  clk  bank_wr_data[55]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_DIN[55]
      0.054  clk  cap_rd_word[3]$_DFFE_PN0P_/Q  capture.capture_b.macro/A_ADDR[3]
      0.054  clk  angle_loop.term[0]$_DFFE_PN0P_/Q  angle_loop.state_memory.macro/A_ADDR[1]
      0.054  clk  correlator.stage_term[0]$_DFF_P_/Q  monopulse.return_last[1]$_DFF_P_/SCD
   # pilot_inputs worst hold slack 0.290 ns, pil_data[33] to pilot_in.pin_data[33]$_DFF_P_/D
   # tap_outputs worst hold slack 0.078 ns, tap_data[1]$_DFF_PN0_/Q to tap_data[1]

Setup, capture, slow corner
---------------------------

.. code-block:: text

   # setup, bte_eco_capture, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.953  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     20.159  clk  soft_in_data[27]  passthrough.west_data[27]$_DFF_P_/D
     20.290  clk  steer_ready  angle_loop.tail_term[3]$_DFFE_PN0P_/D
     20.378  clk  steer_ready  angle_loop.tail_term[1]$_DFFE_PN0P_/D
     20.390  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     20.407  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D
     20.433  clk  soft_in_data[103]  passthrough.west_data[103]$_DFF_P_/D
     20.465  clk  soft_in_data[8]  passthrough.west_data[8]$_DFF_P_/D
     20.490  clk  soft_in_data[118]  passthrough.west_data[118]$_DFF_P_/D
     20.552  clk  soft_in_data[93]  passthrough.west_data[93]$_DFF_P_/D

Hold, capture, fast corner
--------------------------

.. code-block:: text

   # hold, bte_eco_capture, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.050  clk  pilot_in.pin_data[31]$_DFF_P_/Q  beat_data[31]$_DFF_P_/D
      0.051  clk  monopulse.numerator_sum[18]$_DFF_P_/Q  monopulse.general_sum[0][24]$_DFF_P_/SCD
      0.052  clk  cap_rd_word[2]$_DFFE_PN0P_/Q  capture.capture_b.macro/A_ADDR[2]
      0.052  clk  monopulse.numerator_total[9]$_DFF_P_/Q  monopulse.axis_numerator[0][9]$_DFFE_PP_/SCD
      0.053  clk  pilot_in.pin_data[6]$_DFF_P_/Q  beat_data[6]$_DFF_P_/D
      0.053  clk  bank_wr_addr[5]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_ADDR[5]
      0.053  clk  bank_wr_data[55]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_DIN[55]
      0.054  clk  cap_rd_word[3]$_DFFE_PN0P_/Q  capture.capture_b.macro/A_ADDR[3]
      0.054  clk  angle_loop.term[0]$_DFFE_PN0P_/Q  angle_loop.state_memory.macro/A_ADDR[1]
      0.054  clk  correlator.stage_term[0]$_DFF_P_/Q  monopulse.return_last[1]$_DFF_P_/SCD

Setup, shift, slow corner
-------------------------

.. code-block:: text

   # setup, bte_eco_shift, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.953  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     20.159  clk  soft_in_data[27]  passthrough.west_data[27]$_DFF_P_/D
     20.290  clk  steer_ready  angle_loop.tail_term[3]$_DFFE_PN0P_/D
     20.378  clk  steer_ready  angle_loop.tail_term[1]$_DFFE_PN0P_/D
     20.390  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     20.407  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D
     20.433  clk  soft_in_data[103]  passthrough.west_data[103]$_DFF_P_/D
     20.465  clk  soft_in_data[8]  passthrough.west_data[8]$_DFF_P_/D
     20.490  clk  soft_in_data[118]  passthrough.west_data[118]$_DFF_P_/D
     20.552  clk  soft_in_data[93]  passthrough.west_data[93]$_DFF_P_/D

Hold, shift, fast corner
------------------------

.. code-block:: text

   # hold, bte_eco_shift, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.050  clk  pilot_in.pin_data[31]$_DFF_P_/Q  beat_data[31]$_DFF_P_/D
      0.051  clk  monopulse.numerator_sum[18]$_DFF_P_/Q  monopulse.general_sum[0][24]$_DFF_P_/SCD
      0.052  clk  cap_rd_word[2]$_DFFE_PN0P_/Q  capture.capture_b.macro/A_ADDR[2]
      0.052  clk  monopulse.numerator_total[9]$_DFF_P_/Q  monopulse.axis_numerator[0][9]$_DFFE_PP_/SCD
      0.053  clk  pilot_in.pin_data[6]$_DFF_P_/Q  beat_data[6]$_DFF_P_/D
      0.053  clk  bank_wr_addr[5]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_ADDR[5]
      0.053  clk  bank_wr_data[55]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_DIN[55]
      0.054  clk  cap_rd_word[3]$_DFFE_PN0P_/Q  capture.capture_b.macro/A_ADDR[3]
      0.054  clk  angle_loop.term[0]$_DFFE_PN0P_/Q  angle_loop.state_memory.macro/A_ADDR[1]
      0.054  clk  correlator.stage_term[0]$_DFF_P_/Q  monopulse.return_last[1]$_DFF_P_/SCD
