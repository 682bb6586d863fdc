set ::clock_tree_built 1
set stage_input 6_0_match.odb
source flow/load.tcl

# the global-route stage's second session, after the clock matching of flow/global_route.tcl
set start [clock seconds]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route again
# Incremental routes in a session that read its routes from the database removed no overflow: the last one, after
# antenna repair, stopped with GRT-0116, where the same repairs after a global route in the session had routed clean.
# The matched netlist is therefore routed again in full, and its clock read once more.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_1_congestion.rpt -verbose
puts [format "runtime: global route %d s" [expr {[clock seconds] - $start}]]
source flow/clock_match.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
clock_match_print clock_routed [clock_match_spans]

# repair on global-route parasitics
estimate_parasitics -global_routing
report_stage 6_1_before
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0 -verbose
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_timing.rpt
set_case_analysis 0 [get_ports {test_mode scan_en}]

# antennas
repair_antennas -iterations 5 -ratio_margin 20

# electrical repair once more, for the load that timing repair and the diodes added
# The margins cover the difference between global-route estimates and extraction, which left two nets 7% over their
# slew limit.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_final.rpt
check_placement -verbose -report_file_name $reports/6_1_grt_check.rpt
global_connect
check_antennas -report_file $reports/6_1_antennas.rpt
puts [format "runtime: global route with repair %d s" [expr {[clock seconds] - $start}]]

estimate_parasitics -global_routing
report_stage 6_1_grt
write_guides $::env(BTE_BUILD)/6_1_grt.guide
write_db $::env(BTE_BUILD)/6_1_grt.odb
