# hold in the test modes
# The func constraints leave the reset without a hold check, but in capture and shift it is a timed input, and its
# removal at the reset synchronizer missed by up to 0.11 ns in the first routed pass, which had no repair in these
# modes. The margin is the repair stage's: at 0.15 ns this stage added 1,930 hold buffers (31,500 um2, 0.8 points of
# utilization) on paths that the repair stage had already brought to 0.08 ns, with scan enable and test mode free.
set ::clock_tree_built 1
set stage_input 5_cts.odb
set stage_sdc constraints/bte_capture.sdc
source flow/load.tcl
estimate_parasitics -placement
report_stage 5_3_before

set start [clock seconds]
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0 -verbose
set_placement_padding -global -left 1 -right 1
join_fences
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect
check_placement -verbose -report_file_name $reports/5_3_test_check.rpt
puts [format "runtime: test-mode hold %d s" [expr {[clock seconds] - $start}]]

estimate_parasitics -placement
report_stage 5_3_test
write_db $::env(BTE_BUILD)/5_test.odb
