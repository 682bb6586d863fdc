set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT).odb
set round $::env(ECO_ROUND)
source flow/load.tcl

# repair on the sign-off's parasitics
# Extraction in this session would drop the router's patches and corrupt the wires that it keeps, so the stage reads
# the SPEF of a sign-off run of the routed database instead.
set spef_dir $::env(ECO_PARASITICS)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
report_stage 6_3_${round}_before

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# electrical and timing repair
# Unchanged cells are locked, so that only new and resized cells move.
set start [clock seconds]
remove_fillers
global_route -start_incremental

# clock corrections
# The tree is built by plan and gets no padding here. The global-route stage's matching works on estimates, and the
# routed arrivals of some subtrees (the fenced pass-through and tap subtrees) lie 0.1 to 0.2 ns away from them. Each
# round therefore matches again on the sign-off's parasitics, by the same rule as at global route: a subtree whose
# middle (late arrivals at the slow corner, as the layout check reads them) lies more than 60 ps from the aim moves
# its entry buffer to the rung of its ladder that brings it nearest the aim, adding a buf_4 rung at the ladder's foot
# where needed, and is resized one step where it stays more than 25 ps off. Each move, resize and added rung is printed
# with its reason (eco_match_N lines), and rungs that no entry uses any more are taken out. The ladder nets whose pins
# change are routed again. Only the first round matches: on the working pass's routed base a second round of matching
# moved 19 entries, several of them back, and left 0.385 ns of skew against 0.374 ns after the first, while every move
# changes setup and hold on its subtree's paths, which only a later round can repair.
source flow/clock_match.tcl
set_propagated_clock [all_clocks]
set spans [clock_match_spans]
clock_match_print eco_clock_$round $spans
if {[llength [lsearch -all -glob [dict keys $spans] clkbuf_entry_*]] == 0} {
  error "eco: no subtree entry buffers on the clock tree"
}
set aim [clock_match_aim $spans]
proc eco_ladder_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clknet_(group|rung)_} [$net getName]]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return $pins
}
set rewired {}
if {$round == 1} {
  set ladder_pins [eco_ladder_pins]
  set changes [clock_match_pass eco_match_$round $spans $aim 0.06e-9]
  clock_match_prune eco_match_$round
  dict for {name pins} [eco_ladder_pins] {
    if {![dict exists $ladder_pins $name] || [dict get $ladder_pins $name] ne $pins} {
      lappend rewired [$block findNet $name]
    }
  }
  puts "eco: $changes clock changes, [llength $rewired] ladder nets routed again"
} else {
  puts "eco: round $round, no clock changes"
}

# non-default rules
# The trunk's nets carry a non-default rule of their own (twice the width and spacing on Metal4 and Metal5), and the
# tree builder gives its upper nets rules of its own (CTS_NDR_*). The first ECO round of the first build with the
# trunk's rule left two trunk nets open after its incremental routing (clknet_trunk_port and clknet_tap_spine: no or
# partial parasitics in the next round's extraction, then DRT-0206 in that round's routing), though neither net had a
# pin changed or moved. The rounds therefore take the rule off every net that carries one, the tree builder's included
# (245 nets on the first build), and route those nets again with the default width, once, in the first round that
# finds a rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "eco: [$net getName] routed again without its non-default rule [[$net getNonDefaultRule] getName]"
    $net setNonDefaultRule NULL
    lappend rewired $net
  }
}

# long nets on extracted loads
# The resizer sizes its buffers by estimated wires, which miss the detours that routing takes around the macro rows:
# one 314 um trainer net was routed over about 1.2 mm and loaded 0.22 pF. A buf_8 beside the driver of each signal net
# over its slew or load limit on the extracted parasitics takes the whole net.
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
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set long_nets [$net getName] $net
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
repair_design -slew_margin 5 -cap_margin 5

repair_timing -setup -setup_margin 0.02 -repair_tns 100
# Hold is repaired with scan enable and test mode free, as in the stages before, so that shift and capture paths
# that the rounds' rerouting moves are repaired too.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
    && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
join_fences
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net $rewired {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/6_3_${round}_congestion.rpt
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts [format "eco: %d cells added, %d nets routed again" $added [dict size $touched]]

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
puts [format "runtime: eco %d s" [expr {[clock seconds] - $start}]]
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
write_db $::env(BTE_BUILD)/$::env(ECO_OUTPUT).odb
