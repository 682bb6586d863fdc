create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Test logic is idle in operation: the reset bypass and the scan path are off and every clock gate follows its enable.
set_case_analysis 0 [get_ports {test_mode scan_en}]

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
# The clocks are asynchronous. Every crossing ends in a synchronizer or in a word that the handshake holds until its
# synchronized toggle is seen, so the path is bounded to one clk period without latency.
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

# soft-symbol pass-through
set soft_budget 3.33
set_input_delay {*}$core -max $soft_budget [get_ports soft_in_*]
set_input_delay {*}$core -min 0.0 [get_ports soft_in_*]
set_output_delay {*}$core -max $soft_budget [get_ports soft_out_*]
set_output_delay {*}$core -min 0.0 [get_ports soft_out_*]

# pilot stream
set pilot_budget 3.85
set_input_delay {*}$core -max $pilot_budget [get_ports pil_*]
set_input_delay {*}$core -min 0.0 [get_ports pil_*]

# steering command
set steer_budget 2.96
set_input_delay {*}$core -max $steer_budget [get_ports steer_ready]
set_input_delay {*}$core -min 0.0 [get_ports steer_ready]
set_output_delay {*}$core -max $steer_budget [get_ports -filter {direction == output} steer_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter {direction == output} steer_*]

# tap update
set tap_budget 4.07
set_output_delay {*}$core -max $tap_budget [get_ports tap_*]
set_output_delay {*}$core -min 0.0 [get_ports tap_*]

# apb
set apb_budget 8.0
set_input_delay {*}$apb -max $apb_budget [get_ports -filter {direction == input} apb_*]
set_input_delay {*}$apb -min 0.0 [get_ports -filter {direction == input} apb_*]
set_output_delay {*}$apb -max $apb_budget [get_ports -filter {direction == output} apb_*]
set_output_delay {*}$apb -min 0.0 [get_ports -filter {direction == output} apb_*]

# scan, idle in operation and held to 40% of the period as in test
set scan_budget 2.963
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max $apb_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $apb_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n is asserted asynchronously and released through its synchronizer on clk, so only the wire to the synchronizer is bounded.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
# same reason, no hold relation
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and released through its synchronizer on pclk, so only the wire to the synchronizer is bounded.
set_max_delay [get_property [get_clocks pclk] period] -ignore_clock_latency -from [get_ports presetn]
# same reason, no hold relation
set_false_path -hold -from [get_ports presetn]
