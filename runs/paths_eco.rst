Worst paths of the interface ECO revision
=========================================

Written by ``make paths-bte_eco`` (``scripts/path_report.tcl``, one session a mode and corner) on the revision's final database of the release pass (``runs/release_pass.rst``, commit 9562e89) with the sign-off's extracted parasitics and the revision's constraints, and copied here unchanged apart from the layout. Setup is at the slow corner and hold at the fast corner, as in ``paths_base.rst``, whose figures the same run reproduced line for line on the base.

Under the revision's budgets the pilot inputs keep 1.727 ns of setup slack (2.615 ns in the base, whose budget was 0.89 ns looser) and the tap outputs 1.533 ns (1.505 ns in the base, whose budget was 0.74 ns looser), since the moved tap pins lie beside the tap registers and the old wires and repeaters are gone.

Setup, func, slow corner
------------------------

.. code-block:: text

   # setup, bte_eco_func, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
      0.052  clk  soft_in_data[33]  passthrough.west_data[33]$_DFF_P_/D
      0.057  clk  soft_in_data[10]  passthrough.west_data[10]$_DFF_P_/D
      0.105  clk  lms.ring[57]$_DFF_P_/Q  lms.rt_wr_data[46]$_SDFF_PN1_/D
      0.107  clk  angle_loop.update_stage[0]$_DFF_PN0_/Q  angle_loop.product_sum[11]$_DFF_P_/D
      0.137  clk  soft_in_data[18]  passthrough.west_data[18]$_DFF_P_/D
      0.154  clk  angle_loop.update_stage[0]$_DFF_PN0_/Q  angle_loop.product_sum[9]$_DFF_P_/D
      0.190  clk  lms.state[0]$_DFFE_PN0P_/Q  lms.update_x[9]$_DFF_PN0_/D
      0.191  clk  lms.state[0]$_DFFE_PN0P_/Q  lms.update_x[10]$_DFF_PN0_/D
      0.195  clk  angle_loop.update_stage[0]$_DFF_PN0_/Q  angle_loop.product_sum[10]$_DFF_P_/D
      0.222  clk  soft_in_data[28]  passthrough.west_data[28]$_DFF_P_/D
   # pilot_inputs worst setup slack 1.727 ns, pil_data[5] to pilot_in.pin_data[5]$_DFF_P_/D
   # tap_outputs worst setup slack 1.533 ns, tap_data[22]$_DFF_PN0_/Q to tap_data[22]

Hold, func, fast corner
-----------------------

.. code-block:: text

   # hold, bte_eco_func, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.049  clk  monopulse.reciprocal_table.wdata[5]$_DFF_P_/Q  angle_loop.err_valid$_DFFE_PN0P_/SCD
      0.052  clk  bank_wr_data[1]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[1]
      0.052  clk  lms.window[99]$_DFF_PN0_/Q  lms.slot[0]$_DFFE_PN0P_/SCD
      0.053  clk  tap_sender.send_stamp[5]$_DFF_PN0_/Q  capture.cycle_count[6]$_DFF_PN0_/SCD
      0.053  clk  angle_loop.angle_operands[49]$_DFF_P_/Q  angle_loop.product_sum[21]$_DFF_P_/SCD
      0.054  clk  monopulse.denominator_carry[15]$_DFF_P_/Q  monopulse.square_carry[0][15]$_DFF_P_/SCD
      0.055  clk  lms.error_i[0]$_SDFF_PN1_/Q  lms.part_q[0]$_DFF_P_/SCD
      0.055  clk  lms.error_i[8]$_SDFF_PN1_/Q  lms.accumulator_i[0]$_DFF_P_/SCD
      0.055  clk  monopulse.stage_axis[2]$_DFF_P_/Q  monopulse.stage_axis[3]$_DFF_P_/D
      0.056  clk  bank_wr_data[45]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[45]
   # pilot_inputs worst hold slack 0.253 ns, pil_data[24] to pilot_in.pin_data[24]$_DFF_P_/D
   # tap_outputs worst hold slack 0.169 ns, tap_term[3]$_DFF_PN0_/Q to tap_term[3]

Setup, capture, slow corner
---------------------------

.. code-block:: text

   # setup, bte_eco_capture, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.975  clk  soft_in_data[33]  passthrough.west_data[33]$_DFF_P_/D
     19.980  clk  soft_in_data[10]  passthrough.west_data[10]$_DFF_P_/D
     20.060  clk  soft_in_data[18]  passthrough.west_data[18]$_DFF_P_/D
     20.103  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     20.145  clk  soft_in_data[28]  passthrough.west_data[28]$_DFF_P_/D
     20.150  clk  soft_in_data[2]  passthrough.west_data[2]$_DFF_P_/D
     20.161  clk  soft_in_data[37]  passthrough.west_data[37]$_DFF_P_/D
     20.221  clk  steer_ready  angle_loop.tail_term[1]$_DFFE_PN0P_/D
     20.236  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     20.245  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D

Hold, capture, fast corner
--------------------------

.. code-block:: text

   # hold, bte_eco_capture, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.049  clk  monopulse.reciprocal_table.wdata[5]$_DFF_P_/Q  angle_loop.err_valid$_DFFE_PN0P_/SCD
      0.052  clk  bank_wr_data[1]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[1]
      0.052  clk  lms.window[99]$_DFF_PN0_/Q  lms.slot[0]$_DFFE_PN0P_/SCD
      0.053  clk  tap_sender.send_stamp[5]$_DFF_PN0_/Q  capture.cycle_count[6]$_DFF_PN0_/SCD
      0.053  clk  angle_loop.angle_operands[49]$_DFF_P_/Q  angle_loop.product_sum[21]$_DFF_P_/SCD
      0.054  clk  monopulse.denominator_carry[15]$_DFF_P_/Q  monopulse.square_carry[0][15]$_DFF_P_/SCD
      0.055  clk  lms.error_i[0]$_SDFF_PN1_/Q  lms.part_q[0]$_DFF_P_/SCD
      0.055  clk  lms.error_i[8]$_SDFF_PN1_/Q  lms.accumulator_i[0]$_DFF_P_/SCD
      0.055  clk  monopulse.stage_axis[2]$_DFF_P_/Q  monopulse.stage_axis[3]$_DFF_P_/D
      0.056  clk  bank_wr_data[45]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[45]

Setup, shift, slow corner
-------------------------

.. code-block:: text

   # setup, bte_eco_shift, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.975  clk  soft_in_data[33]  passthrough.west_data[33]$_DFF_P_/D
     19.980  clk  soft_in_data[10]  passthrough.west_data[10]$_DFF_P_/D
     20.060  clk  soft_in_data[18]  passthrough.west_data[18]$_DFF_P_/D
     20.103  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     20.145  clk  soft_in_data[28]  passthrough.west_data[28]$_DFF_P_/D
     20.150  clk  soft_in_data[2]  passthrough.west_data[2]$_DFF_P_/D
     20.161  clk  soft_in_data[37]  passthrough.west_data[37]$_DFF_P_/D
     20.221  clk  steer_ready  angle_loop.tail_term[1]$_DFFE_PN0P_/D
     20.236  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     20.245  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D

Hold, shift, fast corner
------------------------

.. code-block:: text

   # hold, bte_eco_shift, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.049  clk  monopulse.reciprocal_table.wdata[5]$_DFF_P_/Q  angle_loop.err_valid$_DFFE_PN0P_/SCD
      0.052  clk  bank_wr_data[1]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[1]
      0.052  clk  lms.window[99]$_DFF_PN0_/Q  lms.slot[0]$_DFFE_PN0P_/SCD
      0.053  clk  tap_sender.send_stamp[5]$_DFF_PN0_/Q  capture.cycle_count[6]$_DFF_PN0_/SCD
      0.053  clk  angle_loop.angle_operands[49]$_DFF_P_/Q  angle_loop.product_sum[21]$_DFF_P_/SCD
      0.054  clk  monopulse.denominator_carry[15]$_DFF_P_/Q  monopulse.square_carry[0][15]$_DFF_P_/SCD
      0.055  clk  lms.error_i[0]$_SDFF_PN1_/Q  lms.part_q[0]$_DFF_P_/SCD
      0.055  clk  lms.error_i[8]$_SDFF_PN1_/Q  lms.accumulator_i[0]$_DFF_P_/SCD
      0.055  clk  monopulse.stage_axis[2]$_DFF_P_/Q  monopulse.stage_axis[3]$_DFF_P_/D
      0.056  clk  bank_wr_data[45]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[45]
