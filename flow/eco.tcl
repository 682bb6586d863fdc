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

# clocks on routed arrivals
# The tree stage pads early leaves on placement estimates, and the routed tree arrives later and spreads wider. In the
# closing run this stage then put a buf_4 ahead of every leaf more than 0.45 ns ahead of the latest register, and with
# that register far out in the tail the three rounds added 3,366 buffers, lifted the bulk of the tree towards it and
# left insertion at 3.146 ns. The stage now first brings the tail down and then lifts only what lies below the window:
# - The tail: a padding buffer on the path of a register later than the aim is taken out of the tree when every pin
#   below it would still arrive within the window. Of the aims at most 2.90 ns that this reaches, the one that leaves
#   fewest drivers short of the window and then adds fewest cells wins.
# - The window: a driver whose pins arrive more than 0.50 ns ahead of the aim gets as many buf_4 as its gap needs, at
#   the padding delay measured on this database, unless that would make a pin below it later than the aim.
# Both rules are judged on every pin below the buffer in question, SRAM clock pins included.
set_propagated_clock [all_clocks]
set window 0.50e-9
set paths [clock_paths]
set macros [::clock_arrival::macros]
proc output_arrival {name pin} {
  set found [::clock_arrival::at_vertex [lindex [[stage_pin $name $pin] vertices] 0] rise]
  return [dict get $found clk slow]
}
# the padding buffers on the tree, with the delay that each adds and the pins below it
set pads [dict create]
set pad_delays {}
# Besides the paddings, an SRAM's chain buffers other than the one beside the macro qualify: in the run of the closing
# run's scripts, the chain of lms.taps_q hung on a leaf that the routed tree made late, and the macro was the latest
# pin of all at 2.892 ns.
proc removable {name} {
  if {[regexp {^clkbuf_(pad|routed|sram_late)_} $name]} {
    return 1
  }
  if {![regexp {^clkbuf_sram_[0-9]+_} $name]} {
    return 0
  }
  foreach iterm [[[[[ord::get_db_block] findInst $name] findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}
dict for {pin entry} $paths {
  lassign $entry arrival path
  foreach name $path {
    if {[dict exists $pads $name] || [removable $name]} {
      dict lappend pads $name $pin
    }
  }
}
set delays [dict create]
foreach name [dict keys $pads] {
  set delay [expr {[output_arrival $name X] - [output_arrival $name A]}]
  dict set delays $name $delay
  lappend pad_delays $delay
}
set pad_delay [expr {[llength $pad_delays] > 0 ? [lindex [lsort -real $pad_delays] [expr {[llength $pad_delays] / 2}]] : 0.15e-9}]
set latest 0.0
dict for {pin entry} $paths {
  if {[[[$pin instance] cell] name] ni $macros} {
    set latest [expr {max($latest, [lindex $entry 0])}]
  }
}
# Each aim from the latest pin down in steps of 10 ps gives the pads that come out and the buffers that the window then
# needs. Of the aims at most 2.90 ns, the one whose window leaves fewest drivers short and then adds fewest cells wins;
# when the tail cannot come down that far, the lowest aim that it reaches.
set order [lsort -real -decreasing -index 1 [lmap {pin entry} $paths {list $pin [lindex $entry 0]}]]
set latest_pin [lindex $order 0 1]
proc plan_tail {aim} {
  upvar paths paths pads pads delays delays window window order order
  set shift [dict create]
  set arrivals [dict create]
  dict for {pin entry} $paths {
    dict set arrivals $pin [lindex $entry 0]
  }
  foreach item $order {
    set pin [lindex $item 0]
    if {[lindex $item 1] <= $aim} {
      break
    }
    foreach name [lindex [dict get $paths $pin] 1] {
      if {[dict get $arrivals $pin] <= $aim} {
        break
      }
      if {![dict exists $pads $name] || [dict exists $shift $name]} {
        continue
      }
      set delay [dict get $delays $name]
      set earliest [tcl::mathfunc::min {*}[lmap below [dict get $pads $name] {dict get $arrivals $below}]]
      if {$earliest - $delay < $aim - $window} {
        continue
      }
      dict set shift $name $delay
      foreach below [dict get $pads $name] {
        dict set arrivals $below [expr {[dict get $arrivals $below] - $delay}]
      }
    }
    if {[dict get $arrivals $pin] > $aim} {
      return [list 0 {}]
    }
  }
  return [list 1 $shift]
}
proc plan_window {aim shift} {
  upvar paths paths window window pad_delay pad_delay
  lassign [clock_spread $paths $shift] drivers below
  set plan [dict create]
  set short 0
  dict for {name direct} $drivers {
    lassign $direct early late pins
    if {$early >= $aim - $window} {
      continue
    }
    set needed [expr {int(ceil(($aim - $window - $early) / $pad_delay))}]
    set room [expr {int(floor(($aim - $late) / $pad_delay))}]
    if {$room < $needed} {
      incr short
    }
    if {$room > 0} {
      dict set plan $name [list [expr {min($needed, $room)}] $pins]
    }
  }
  return [list $plan $short]
}
set best {}
for {set step 0} {$step <= 40} {incr step} {
  set aim [expr {$latest_pin - $step * 0.01e-9}]
  lassign [plan_tail $aim] reached shift
  if {!$reached} {
    break
  }
  lassign [plan_window $aim $shift] plan short
  set buffers [tcl::mathop::+ 0 {*}[lmap {name entry} $plan {lindex $entry 0}]]
  set cost [expr {$buffers - [dict size $shift]}]
  puts [format "eco: aim %.3f ns: %d pads out, %d buffers in, %d drivers short of the window" [expr {$aim * 1e9}] \
    [dict size $shift] $buffers $short]
  # ranked by: how far above 2.90 ns, drivers short of the window, cells added
  set rank [list [expr {max(0.0, $aim - 2.90e-9)}] $short $cost]
  if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0]
    || ([lindex $rank 0] == [lindex $best 0 0] && ([lindex $rank 1] < [lindex $best 0 1]
      || ([lindex $rank 1] == [lindex $best 0 1] && [lindex $rank 2] < [lindex $best 0 2])))} {
    set best [list $rank $aim $shift $plan]
  }
}
if {$best eq ""} {
  error "eco: no clock aim found"
}
lassign $best rank aim shift plan
puts [format "eco: clock aim %.3f ns (latest pin %.3f ns, latest register %.3f ns, padding delay %.3f ns), %d pads out, %d drivers padded" \
  [expr {$aim * 1e9}] [expr {$latest_pin * 1e9}] [expr {$latest * 1e9}] [expr {$pad_delay * 1e9}] [dict size $shift] [dict size $plan]]
set rewired {}
dict for {name delay} $shift {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend rewired $input
}
# Each further buffer of a driver goes ahead of the one before, which then drives the driver's pins alone.
dict for {name entry} $plan {
  lassign $entry count pins
  for {set index 0} {$index < $count} {incr index} {
    set driver [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    pad_clock_driver [$driver getName] $pins clkbuf_routed_${round}_${index}_[regsub -all {[^A-Za-z0-9]+} $name _]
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
