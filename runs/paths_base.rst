Worst paths of the fourth pass
==============================

Written by ``make paths-bte`` (``scripts/path_report.tcl``, one session a mode and corner) on the base's final database of the fourth pass (``runs/fourth_pass.rst``, stages built at commit 14157b7) with the sign-off's extracted parasitics, and copied here unchanged apart from the layout. Setup is at the slow corner and hold at the fast corner; recovery and removal checks are included with setup and hold. The capture and shift modes time the core clock at the 40 ns scan period, so their setup slacks are large. The ``clock`` column is the capturing clock. ``make paths-bte`` on the release pass's base database (``runs/release_pass.rst``, commit 9562e89) wrote every line again unchanged.

The interface ECO tightens the pilot input budget by 0.89 ns and the tap output budget by 0.74 ns. In the base the pilot inputs keep 2.615 ns of setup slack and the tap outputs 1.505 ns, so both would keep slack under the revision's budgets even before the tap pins move closer to their registers.

Setup, func, slow corner
------------------------

.. code-block:: text

   # setup, bte_func, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
      0.050  clk  soft_in_data[33]  passthrough.west_data[33]$_DFF_P_/D
      0.054  clk  lms.ring[57]$_DFF_P_/Q  lms.rt_wr_data[46]$_SDFF_PN1_/D
      0.055  clk  soft_in_data[10]  passthrough.west_data[10]$_DFF_P_/D
      0.107  clk  angle_loop.update_stage[0]$_DFF_PN0_/Q  angle_loop.product_sum[11]$_DFF_P_/D
      0.135  clk  soft_in_data[18]  passthrough.west_data[18]$_DFF_P_/D
      0.154  clk  angle_loop.update_stage[0]$_DFF_PN0_/Q  angle_loop.product_sum[9]$_DFF_P_/D
      0.190  clk  lms.state[0]$_DFFE_PN0P_/Q  lms.update_x[9]$_DFF_PN0_/D
      0.191  clk  lms.state[0]$_DFFE_PN0P_/Q  lms.update_x[10]$_DFF_PN0_/D
      0.195  clk  angle_loop.update_stage[0]$_DFF_PN0_/Q  angle_loop.product_sum[10]$_DFF_P_/D
      0.215  clk  lms.ring[62]$_DFF_P_/Q  lms.rt_wr_data[36]$_SDFF_PN1_/D
   # pilot_inputs worst setup slack 2.615 ns, pil_data[5] to pilot_in.pin_data[5]$_DFF_P_/D
   # tap_outputs worst setup slack 1.505 ns, tap_data[22]$_DFF_PN0_/Q to tap_data[22]

Hold, func, fast corner
-----------------------

.. code-block:: text

   # hold, bte_func, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.038  clk  bank_wr_data[48]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_DIN[48]
      0.049  clk  monopulse.reciprocal_table.wdata[5]$_DFF_P_/Q  angle_loop.err_valid$_DFFE_PN0P_/SCD
      0.052  clk  bank_wr_data[1]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[1]
      0.052  clk  lms.window[99]$_DFF_PN0_/Q  lms.slot[0]$_DFFE_PN0P_/SCD
      0.054  clk  angle_loop.angle_operands[49]$_DFF_P_/Q  angle_loop.product_sum[21]$_DFF_P_/SCD
      0.054  clk  monopulse.denominator_carry[15]$_DFF_P_/Q  monopulse.square_carry[0][15]$_DFF_P_/SCD
      0.054  clk  tap_sender.send_stamp[5]$_DFF_PN0_/Q  capture.cycle_count[6]$_DFF_PN0_/SCD
      0.054  clk  lms.error_i[0]$_SDFF_PN1_/Q  lms.part_q[0]$_DFF_P_/SCD
      0.055  clk  lms.error_i[8]$_SDFF_PN1_/Q  lms.accumulator_i[0]$_DFF_P_/SCD
      0.055  clk  bank_wr_data[26]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_DIN[26]
   # pilot_inputs worst hold slack 0.254 ns, pil_data[24] to pilot_in.pin_data[24]$_DFF_P_/D
   # tap_outputs worst hold slack 0.430 ns, tap_index[2]$_DFF_PN0_/Q to tap_index[2]

Setup, capture, slow corner
---------------------------

.. code-block:: text

   # setup, bte_capture, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.973  clk  soft_in_data[33]  passthrough.west_data[33]$_DFF_P_/D
     19.978  clk  soft_in_data[10]  passthrough.west_data[10]$_DFF_P_/D
     20.058  clk  soft_in_data[18]  passthrough.west_data[18]$_DFF_P_/D
     20.085  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     20.143  clk  soft_in_data[28]  passthrough.west_data[28]$_DFF_P_/D
     20.148  clk  soft_in_data[2]  passthrough.west_data[2]$_DFF_P_/D
     20.159  clk  soft_in_data[37]  passthrough.west_data[37]$_DFF_P_/D
     20.202  clk  steer_ready  angle_loop.tail_term[1]$_DFFE_PN0P_/D
     20.217  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     20.226  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D

Hold, capture, fast corner
--------------------------

.. code-block:: text

   # hold, bte_capture, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.038  clk  bank_wr_data[48]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_DIN[48]
      0.049  clk  monopulse.reciprocal_table.wdata[5]$_DFF_P_/Q  angle_loop.err_valid$_DFFE_PN0P_/SCD
      0.052  clk  bank_wr_data[1]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[1]
      0.052  clk  lms.window[99]$_DFF_PN0_/Q  lms.slot[0]$_DFFE_PN0P_/SCD
      0.054  clk  angle_loop.angle_operands[49]$_DFF_P_/Q  angle_loop.product_sum[21]$_DFF_P_/SCD
      0.054  clk  monopulse.denominator_carry[15]$_DFF_P_/Q  monopulse.square_carry[0][15]$_DFF_P_/SCD
      0.054  clk  tap_sender.send_stamp[5]$_DFF_PN0_/Q  capture.cycle_count[6]$_DFF_PN0_/SCD
      0.054  clk  lms.error_i[0]$_SDFF_PN1_/Q  lms.part_q[0]$_DFF_P_/SCD
      0.055  clk  lms.error_i[8]$_SDFF_PN1_/Q  lms.accumulator_i[0]$_DFF_P_/SCD
      0.055  clk  bank_wr_data[26]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_DIN[26]

Setup, shift, slow corner
-------------------------

.. code-block:: text

   # setup, bte_shift, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.973  clk  soft_in_data[33]  passthrough.west_data[33]$_DFF_P_/D
     19.978  clk  soft_in_data[10]  passthrough.west_data[10]$_DFF_P_/D
     20.058  clk  soft_in_data[18]  passthrough.west_data[18]$_DFF_P_/D
     20.085  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     20.143  clk  soft_in_data[28]  passthrough.west_data[28]$_DFF_P_/D
     20.148  clk  soft_in_data[2]  passthrough.west_data[2]$_DFF_P_/D
     20.159  clk  soft_in_data[37]  passthrough.west_data[37]$_DFF_P_/D
     20.202  clk  steer_ready  angle_loop.tail_term[1]$_DFFE_PN0P_/D
     20.217  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     20.226  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D

Hold, shift, fast corner
------------------------

.. code-block:: text

   # hold, bte_shift, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.038  clk  bank_wr_data[48]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_DIN[48]
      0.049  clk  monopulse.reciprocal_table.wdata[5]$_DFF_P_/Q  angle_loop.err_valid$_DFFE_PN0P_/SCD
      0.052  clk  bank_wr_data[1]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[1]
      0.052  clk  lms.window[99]$_DFF_PN0_/Q  lms.slot[0]$_DFFE_PN0P_/SCD
      0.054  clk  angle_loop.angle_operands[49]$_DFF_P_/Q  angle_loop.product_sum[21]$_DFF_P_/SCD
      0.054  clk  monopulse.denominator_carry[15]$_DFF_P_/Q  monopulse.square_carry[0][15]$_DFF_P_/SCD
      0.054  clk  tap_sender.send_stamp[5]$_DFF_PN0_/Q  capture.cycle_count[6]$_DFF_PN0_/SCD
      0.054  clk  lms.error_i[0]$_SDFF_PN1_/Q  lms.part_q[0]$_DFF_P_/SCD
      0.055  clk  lms.error_i[8]$_SDFF_PN1_/Q  lms.accumulator_i[0]$_DFF_P_/SCD
      0.055  clk  bank_wr_data[26]$_DFF_P_/Q  beam_banks.banks[3].sram.macro/A_DIN[26]
