# The port budgets count from the tree's mean arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
set stage_input 5_1_cts.odb
source flow/load.tcl
estimate_parasitics -placement
report_stage 5_2_before

# setup, then hold at both corners
# The margins cover the estimate's error against extraction. Scan enable is left free so that shift paths get hold
# repair as well.
set start [clock seconds]
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0 -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_placement_padding -global -left 1 -right 1
join_fences
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/5_2_repair_check.rpt
puts [format "runtime: repair %d s" [expr {[clock seconds] - $start}]]

estimate_parasitics -placement
report_stage 5_2_repair
write_db $::env(BTE_BUILD)/5_cts.odb
