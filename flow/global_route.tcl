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

# The matching's netlist edits leave the parasitics estimator of this session inconsistent: repair_design then stops
# with EST-0104, with or without the unused rungs taken out. A database written here is routed again and repaired by a
# new session (flow/global_repair.tcl).
write_db $::env(BTE_BUILD)/6_0_match.odb
