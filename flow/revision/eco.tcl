set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT).odb
set round $::env(ECO_ROUND)
source flow/load.tcl
source flow/revision/procs.tcl

set clock_cells [hold_clock_tree $block]
set clock_places [cell_places $clock_cells]

# repair on the sign-off's parasitics
# Extraction in this session would drop the router's patches, so the round reads the SPEF of a sign-off run of the
# database before it instead.
set spef_dir $::env(ECO_PARASITICS)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
report_stage 6_3_${round}_before
report_ports

set start [clock seconds]
remove_fillers
set before [cell_places [$block getInsts]]
global_route -start_incremental

# long nets on extracted loads
# The resizer sizes its buffers by estimated wires, which miss the detours around the macro rows, so a buf_8 beside the
# driver of each signal net over its slew or load limit takes the whole net. Clock nets are left as built.
report_check_types -max_slew -max_capacitance -violators > $reports/6_3_${round}_electrical.rpt
set report [open $reports/6_3_${round}_electrical.rpt]
set long_nets [dict create]
foreach line [split [read $report] \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  if {[regexp {^(.*)/([^/]+)$} $name -> instance terminal]} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $terminal]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  } else {
    set bterm [$block findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  if {$net eq "NULL"} {
    error "eco: no net found for $name in the electrical report"
  }
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    dict set long_nets [$net getName] $net
  }
}
close $report
dict for {name net} $long_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -net [stage_net $name] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_long_${round}
}
puts "eco: [dict size $long_nets] nets over their slew or load limit, each driven by a buf_8"

# No margins here: the base passes its electrical check on the same extraction, and a margin sends repair to nets near
# their limits that end on the frozen tree's dont_touch pins, where it stops (RSZ-3006, as in the tap stage).
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -skip_buffer_removal
legalize_changed $block $before
clear_changed_wires $block $before {}
global_route -end_incremental -congestion_report_file $reports/6_3_${round}_congestion.rpt

detailed_route -output_drc $reports/6_3_${round}_route_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/6_3_${round}_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/6_3_${round}_antennas.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/6_3_${round}_eco_check.rpt
assert_clock_tree $block $clock_places
puts [format "runtime: eco round %s %d s, %d antenna rounds" $round [expr {[clock seconds] - $start}] $rounds]
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
write_db $::env(BTE_BUILD)/$::env(ECO_OUTPUT).odb
