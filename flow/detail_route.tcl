set ::clock_tree_built 1
set stage_input 6_1_grt.odb
source flow/load.tcl

# detailed route
set start [clock seconds]
detailed_route -output_drc $reports/6_2_route_drc.rpt -output_maze $::env(BTE_BUILD)/6_2_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
puts [format "runtime: detailed route %d s" [expr {[clock seconds] - $start}]]

# antennas left by the router
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/6_2_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/6_2_antennas.rpt
puts [format "runtime: detailed route with antennas %d s, %d antenna rounds" [expr {[clock seconds] - $start}] $rounds]

# fill without decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/6_2_route_check.rpt

if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}
write_db $::env(BTE_BUILD)/6_2_route.odb
