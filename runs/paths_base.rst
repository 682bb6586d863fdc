Worst paths of the closing run
==============================

Written by ``make paths`` (``scripts/path_report.tcl``, one session a mode and corner) on the final database of the closing run (``runs/third_pass.rst``, commit c6def52) with the sign-off's extracted parasitics, and copied here unchanged apart from the layout. Setup is at the slow corner and hold at the fast corner; recovery and removal checks are included with setup and hold. The capture and shift modes time the core clock at the 40 ns scan period, so their setup slacks are large. The ``clock`` column is the capturing clock.

Setup, func, slow corner
------------------------

.. code-block:: text

   # setup, bte_func, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
      0.003  clk  soft_in_data[2]  passthrough.west_data[2]$_DFF_P_/D
      0.034  clk  soft_in_data[38]  passthrough.west_data[38]$_DFF_P_/D
      0.037  clk  lms.ring[78]$_DFF_P_/Q  lms.filter_round[7]$_DFF_P_/D
      0.038  clk  angle_loop.angle_operands[45]$_DFF_P_/Q  angle_loop.angle_total[31]$_DFF_P_/D
      0.072  clk  lms.ring[56]$_DFF_P_/Q  lms.rt_wr_data[46]$_SDFF_PN1_/D
      0.087  clk  angle_loop.memory_rdata[34]$_DFF_P_/Q  angle_loop.angle_operands[47]$_DFF_P_/D
      0.092  clk  angle_loop.memory_rdata[34]$_DFF_P_/Q  angle_loop.angle_operands[54]$_DFF_P_/D
      0.101  clk  monopulse.stage_shift[4][1]$_DFF_P_/Q  angle_loop.err_az[2]$_DFFE_PP_/D
      0.103  clk  angle_loop.memory_rdata[34]$_DFF_P_/Q  angle_loop.angle_operands[49]$_DFF_P_/D
      0.103  clk  angle_loop.memory_rdata[34]$_DFF_P_/Q  angle_loop.angle_operands[48]$_DFF_P_/D
   # pilot_inputs worst setup slack 2.479 ns, pil_data[28] to pilot_in.pin_data[28]$_DFF_P_/D
   # tap_outputs worst setup slack 0.611 ns, tap_data[22]$_DFF_PN0_/Q to tap_data[22]

Hold, func, fast corner
-----------------------

.. code-block:: text

   # hold, bte_func, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.048  clk  lms.ring[7]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[7]
      0.048  clk  beam_banks.banks[1].sram.rdata[35]$_DFF_P_/Q  bank_wr_data[45]$_DFF_P_/SCD
      0.050  clk  lms.ring[9]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[9]
      0.050  clk  lms.ring[20]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[20]
      0.051  clk  lms.term[2]$_DFF_PN0_/Q  lms.taps_i.macro/A_ADDR[5]
      0.051  clk  tap_sender.first_stamp[3]$_DFF_PN0_/Q  tap_sender.send_stamp[3]$_DFF_PN0_/D
      0.053  clk  pilot_in.pin_data[14]$_DFF_P_/Q  pilot_in.pin_data[28]$_DFF_P_/SCD
      0.054  clk  bank_wr_data[4]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[4]
      0.054  clk  lms.ring[13]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[13]
      0.054  clk  tap_sender.first_stamp[0]$_DFF_PN0_/Q  tap_sender.send_stamp[0]$_DFF_PN0_/D
   # pilot_inputs worst hold slack 0.100 ns, pil_data[27] to pilot_in.pin_data[27]$_DFF_P_/D
   # tap_outputs worst hold slack 0.384 ns, tap_data[30]$_DFF_PN0_/Q to tap_data[30]

Setup, capture, slow corner
---------------------------

.. code-block:: text

   # setup, bte_capture, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.926  clk  soft_in_data[2]  passthrough.west_data[2]$_DFF_P_/D
     19.957  clk  soft_in_data[38]  passthrough.west_data[38]$_DFF_P_/D
     19.957  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     20.017  clk  steer_ready  angle_loop.tail_term[1]$_DFFE_PN0P_/D
     20.037  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D
     20.043  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     20.048  clk  steer_ready  angle_loop.tail_term[3]$_DFFE_PN0P_/D
     20.124  clk  soft_in_data[28]  passthrough.west_data[28]$_DFF_P_/D
     20.203  clk  soft_in_data[93]  passthrough.west_data[93]$_DFF_P_/D
     20.223  clk  steer_ready  _246541_/GATE

Hold, capture, fast corner
--------------------------

.. code-block:: text

   # hold, bte_capture, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.048  clk  lms.ring[7]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[7]
      0.048  clk  beam_banks.banks[1].sram.rdata[35]$_DFF_P_/Q  bank_wr_data[45]$_DFF_P_/SCD
      0.050  clk  lms.ring[9]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[9]
      0.050  clk  lms.ring[20]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[20]
      0.051  clk  lms.term[2]$_DFF_PN0_/Q  lms.taps_i.macro/A_ADDR[5]
      0.051  clk  tap_sender.first_stamp[3]$_DFF_PN0_/Q  tap_sender.send_stamp[3]$_DFF_PN0_/D
      0.053  clk  pilot_in.pin_data[14]$_DFF_P_/Q  pilot_in.pin_data[28]$_DFF_P_/SCD
      0.054  clk  bank_wr_data[4]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[4]
      0.054  clk  lms.ring[13]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[13]
      0.054  clk  tap_sender.first_stamp[0]$_DFF_PN0_/Q  tap_sender.send_stamp[0]$_DFF_PN0_/D

Setup, shift, slow corner
-------------------------

.. code-block:: text

   # setup, bte_shift, slow corner, slow_1p08V_125C.spef
   # slack_ns  clock  startpoint  endpoint
     19.926  clk  soft_in_data[2]  passthrough.west_data[2]$_DFF_P_/D
     19.957  clk  soft_in_data[38]  passthrough.west_data[38]$_DFF_P_/D
     19.957  clk  steer_ready  angle_loop.tail_valid$_DFFE_PN0P_/D
     20.017  clk  steer_ready  angle_loop.tail_term[1]$_DFFE_PN0P_/D
     20.037  clk  steer_ready  angle_loop.tail_term[2]$_DFFE_PN0P_/D
     20.043  clk  steer_ready  angle_loop.tail_term[4]$_DFFE_PN0P_/D
     20.048  clk  steer_ready  angle_loop.tail_term[3]$_DFFE_PN0P_/D
     20.124  clk  soft_in_data[28]  passthrough.west_data[28]$_DFF_P_/D
     20.203  clk  soft_in_data[93]  passthrough.west_data[93]$_DFF_P_/D
     20.223  clk  steer_ready  _246541_/GATE

Hold, shift, fast corner
------------------------

.. code-block:: text

   # hold, bte_shift, fast corner, fast_1p32V_m40C.spef
   # slack_ns  clock  startpoint  endpoint
      0.048  clk  lms.ring[7]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[7]
      0.048  clk  beam_banks.banks[1].sram.rdata[35]$_DFF_P_/Q  bank_wr_data[45]$_DFF_P_/SCD
      0.050  clk  lms.ring[9]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[9]
      0.050  clk  lms.ring[20]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[20]
      0.051  clk  lms.term[2]$_DFF_PN0_/Q  lms.taps_i.macro/A_ADDR[5]
      0.051  clk  tap_sender.first_stamp[3]$_DFF_PN0_/Q  tap_sender.send_stamp[3]$_DFF_PN0_/D
      0.053  clk  pilot_in.pin_data[14]$_DFF_P_/Q  pilot_in.pin_data[28]$_DFF_P_/SCD
      0.054  clk  bank_wr_data[4]$_DFF_P_/Q  beam_banks.banks[2].sram.macro/A_DIN[4]
      0.054  clk  lms.ring[13]$_DFF_P_/Q  lms.taps_i.macro/A_DIN[13]
      0.054  clk  tap_sender.first_stamp[0]$_DFF_PN0_/Q  tap_sender.send_stamp[0]$_DFF_PN0_/D
