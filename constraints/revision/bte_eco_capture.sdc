create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# Capture: the tester drives both resets through their bypass, and every clock gate follows its enable.
set_case_analysis 1 [get_ports test_mode]
# scan path off while the response is captured
set_case_analysis 0 [get_ports scan_en]

# uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# crossings between clk and pclk
set crossing_bound [get_property [get_clocks clk] period]
# The clocks are asynchronous in operation, and each capture pulses only one of them. Every crossing ends in a synchronizer
# or in a word that the handshake holds until its synchronized toggle is seen, so the path is bounded to one clk period without latency.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# same reason, from pclk to clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation between the two clocks, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# same reason, from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set test_budget 16.0

# ports on clk
set core_inputs [concat \
  [get_ports {soft_in_* pil_* steer_ready rst_n test_mode scan_en}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_outputs [concat \
  [get_ports {soft_out_* tap_*}] \
  [get_ports -filter {direction == output} steer_*] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]
set_input_delay {*}$core -max $test_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $test_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ports on pclk
set apb_inputs [concat [get_ports -filter {direction == input} apb_*] [get_ports {presetn scan_in[7]}]]
set apb_outputs [concat [get_ports -filter {direction == output} apb_*] [get_ports {scan_out[7]}]]
set_input_delay {*}$apb -max $test_budget $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $test_budget $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
