set ::clock_tree_built 1
set stage_input 5_test.odb
source flow/load.tcl

# global route
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve. Metal3 keeps a smaller one: at the west
# end of the spine the pass-through's 194 bits, the angle loop's read data and the spine's own nets all run east, and
# with half of Metal3 reserved that end overflowed in 124 horizontal gcells by one or two tracks
# (runs/global_route_corridor.rst).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set start [clock seconds]
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_1_congestion.rpt -verbose
puts [format "runtime: global route %d s" [expr {[clock seconds] - $start}]]

# clock matching on global-route estimates
# Global routing moved many subtrees' arrivals 0.1 to 0.25 ns from where placement estimates had matched them, since
# the wires from the ladders to the subtrees detour. Each entry moves again to the rung that brings its subtree's
# middle nearest the middle of the two gated subtrees on the training tap, and may take one size stronger or weaker,
# in up to four passes, each with its wires routed again; after the first, only subtrees more than 40 ps off move.
# A pass can end further apart than the one before (0.285 then 0.349 ns in runs/clock_plan_tree.rst), so the best
# state is kept. Unused rungs are then taken out.
source flow/clock_match.tcl
set_propagated_clock [all_clocks]
clock_match_run 4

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
