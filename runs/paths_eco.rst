Worst paths of the interface ECO revision, release 1.2
======================================================

Written by ``scripts/paths_rst.py`` from the reports of ``make paths`` (``scripts/path_report.tcl``, one session a mode and corner) in ``build/paths/bte_eco``. The reports were written in the clone of the release 1.2 run (``runs/release_1_2.rst``, commit d2b4b04) from the revision's final database, the sign-off's extracted parasitics and the revision's constraints, one session a mode and corner. The records of releases 1.0 and 1.1 are in this file at their tags. Setup is at the slow corner and hold at the fast corner; recovery and removal checks are included with setup and hold. The capture and shift modes time the core clock at the 40 ns scan period, so their setup slacks are large. The ``clock`` column is the capturing clock.

Setup, func, slow corner
------------------------

.. code-block:: text

   # setup, bte_eco_func, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
      0.054  clk  monopulse.stage_shift[4][0]$_DFF_P_/Q  angle_loop.err_az[2]$_DFFE_PP_/D
      0.076  clk  monopulse.stage_shift[4][0]$_DFF_P_/Q  angle_loop.err_el[2]$_DFFE_PP_/D
      0.155  clk  correlator.symbol1_sum[10]$_DFF_P_/Q  correlator.pair_word[173]$_DFF_P_/D
      0.173  clk  correlator.symbol1_sum[10]$_DFF_P_/Q  correlator.pair_word[124]$_DFF_P_/D
      0.184  clk  correlator.symbol1_sum[10]$_DFF_P_/Q  correlator.pair_word[174]$_DFF_P_/D
      0.196  clk  correlator.symbol1_sum[10]$_DFF_P_/Q  correlator.pair_word[123]$_DFF_P_/D
      0.253  clk  monopulse.stage_shift[4][0]$_DFF_P_/Q  angle_loop.err_el[15]$_DFFE_PP_/D
      0.255  clk  lms.filter_x[0]$_DFF_PN0_/Q  lms.filter_round[0]$_DFF_P_/D
      0.261  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
      0.268  clk  monopulse.stage_shift[4][0]$_DFF_P_/Q  angle_loop.err_az[15]$_DFFE_PP_/D
   # pilot_inputs worst setup slack 1.827 ns, pil_data[36] to pilot_in.pin_data[36]$_DFF_P_/D
   # tap_outputs worst setup slack 1.982 ns, tap_data[22]$_DFF_PN0_/Q to tap_data[22]

Hold, func, fast corner
-----------------------

.. code-block:: text

   # hold, bte_eco_func, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.050  clk  bank_wr_data[27]$_DFF_P_/Q  beam_banks.banks[1].sram.macro/A_DIN[27]
      0.051  clk  angle_loop.err_el[9]$_DFFE_PP_/Q  angle_loop.error_elevation[9]$_DFF_P_/D
      0.051  clk  angle_loop.err_az[7]$_DFFE_PP_/Q  angle_loop.angle_total[19]$_DFF_P_/SCD
      0.051  clk  lms.rt_wr_data[48]$_SDFF_PN1_/Q  tap_sender.hold_upper[27]$_DFF_P_/SCD
      0.052  clk  angle_loop.err_el[1]$_DFFE_PP_/Q  angle_loop.error_elevation[1]$_DFF_P_/D
      0.052  clk  angle_loop.err_az[9]$_DFFE_PP_/Q  angle_loop.error_azimuth[9]$_DFF_P_/D
      0.053  clk  regs.drop_count[13]$_DFF_PN0_/Q  angle_loop.gain_angle[6]$_DFF_P_/SCD
      0.053  clk  lms.rt_wr_data[56]$_SDFF_PN1_/Q  tap_sender.hold_upper[26]$_DFF_P_/SCD
      0.054  clk  bank_wr_addr[1]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_ADDR[1]
      0.054  clk  lms.term[4]$_DFF_PN0_/Q  lms.tap_valid[1]$_DFF_PN0_/SCD
   # pilot_inputs worst hold slack 0.249 ns, pil_data[18] to pilot_in.pin_data[18]$_DFF_P_/D
   # tap_outputs worst hold slack 0.111 ns, tap_data[0]$_DFF_PN0_/Q to tap_data[0]

Setup, capture, slow corner
---------------------------

.. code-block:: text

   # setup, bte_eco_capture, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.814  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     19.856  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     19.895  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D
     19.905  clk  steer_ready  angle_loop.tail_term[0]$_DFFE_PN0P_/D
     19.906  clk  steer_ready  steer_term[2]$_DFFE_PN0P_/D
     19.910  clk  steer_ready  angle_loop.tail_term[3]$_DFFE_PN0P_/D
     20.063  clk  steer_ready  steer_term[3]$_DFFE_PN0P_/D
     20.109  clk  steer_ready  steer_el[15]$_DFF_PN0_/D
     20.167  clk  steer_ready  steer_el[10]$_DFF_PN0_/D
     20.175  clk  steer_ready  steer_az[4]$_DFF_PN0_/D

Hold, capture, fast corner
--------------------------

.. code-block:: text

   # hold, bte_eco_capture, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.050  clk  bank_wr_data[27]$_DFF_P_/Q  beam_banks.banks[1].sram.macro/A_DIN[27]
      0.051  clk  angle_loop.err_el[9]$_DFFE_PP_/Q  angle_loop.error_elevation[9]$_DFF_P_/D
      0.051  clk  angle_loop.err_az[7]$_DFFE_PP_/Q  angle_loop.angle_total[19]$_DFF_P_/SCD
      0.051  clk  lms.rt_wr_data[48]$_SDFF_PN1_/Q  tap_sender.hold_upper[27]$_DFF_P_/SCD
      0.052  clk  angle_loop.err_el[1]$_DFFE_PP_/Q  angle_loop.error_elevation[1]$_DFF_P_/D
      0.052  clk  angle_loop.err_az[9]$_DFFE_PP_/Q  angle_loop.error_azimuth[9]$_DFF_P_/D
      0.053  clk  regs.drop_count[13]$_DFF_PN0_/Q  angle_loop.gain_angle[6]$_DFF_P_/SCD
      0.053  clk  lms.rt_wr_data[56]$_SDFF_PN1_/Q  tap_sender.hold_upper[26]$_DFF_P_/SCD
      0.054  clk  bank_wr_addr[1]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_ADDR[1]
      0.054  clk  lms.term[4]$_DFF_PN0_/Q  lms.tap_valid[1]$_DFF_PN0_/SCD

Setup, shift, slow corner
-------------------------

.. code-block:: text

   # setup, bte_eco_shift, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.814  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     19.856  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     19.895  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D
     19.905  clk  steer_ready  angle_loop.tail_term[0]$_DFFE_PN0P_/D
     19.906  clk  steer_ready  steer_term[2]$_DFFE_PN0P_/D
     19.910  clk  steer_ready  angle_loop.tail_term[3]$_DFFE_PN0P_/D
     20.063  clk  steer_ready  steer_term[3]$_DFFE_PN0P_/D
     20.109  clk  steer_ready  steer_el[15]$_DFF_PN0_/D
     20.167  clk  steer_ready  steer_el[10]$_DFF_PN0_/D
     20.175  clk  steer_ready  steer_az[4]$_DFF_PN0_/D

Hold, shift, fast corner
------------------------

.. code-block:: text

   # hold, bte_eco_shift, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.050  clk  bank_wr_data[27]$_DFF_P_/Q  beam_banks.banks[1].sram.macro/A_DIN[27]
      0.051  clk  angle_loop.err_el[9]$_DFFE_PP_/Q  angle_loop.error_elevation[9]$_DFF_P_/D
      0.051  clk  angle_loop.err_az[7]$_DFFE_PP_/Q  angle_loop.angle_total[19]$_DFF_P_/SCD
      0.051  clk  lms.rt_wr_data[48]$_SDFF_PN1_/Q  tap_sender.hold_upper[27]$_DFF_P_/SCD
      0.052  clk  angle_loop.err_el[1]$_DFFE_PP_/Q  angle_loop.error_elevation[1]$_DFF_P_/D
      0.052  clk  angle_loop.err_az[9]$_DFFE_PP_/Q  angle_loop.error_azimuth[9]$_DFF_P_/D
      0.053  clk  regs.drop_count[13]$_DFF_PN0_/Q  angle_loop.gain_angle[6]$_DFF_P_/SCD
      0.053  clk  lms.rt_wr_data[56]$_SDFF_PN1_/Q  tap_sender.hold_upper[26]$_DFF_P_/SCD
      0.054  clk  bank_wr_addr[1]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_ADDR[1]
      0.054  clk  lms.term[4]$_DFF_PN0_/Q  lms.tap_valid[1]$_DFF_PN0_/SCD
