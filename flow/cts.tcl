set stage_input 4_reset.odb
source flow/load.tcl
set start [clock seconds]
set_propagated_clock [all_clocks]

proc microns {x y} {
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centroid {iterms} {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {round($x_sum / [llength $iterms])}] [expr {round($y_sum / [llength $iterms])}]]
}

proc partition {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set first_groups [expr {$groups / 2}]
  set count [expr {round(double([llength $loads]) * $first_groups / $groups)}]
  return [concat [partition [lrange $loads 0 $count-1] $first_groups] \
    [partition [lrange $loads $count end] [expr {$groups - $first_groups}]]]
}

proc timing_pin {iterm} {
  return [stage_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# a free row spot near a point, outside macros, fences and the corridor blockage
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc free_point {x y} {
  set margin [expr {4 * $::dbu}]
  set best {}
  set best_distance {}
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    set near_y [expr {($y0 + $y1) / 2}]
    if {abs($near_y - $y) > 200 * $::dbu} {
      continue
    }
    set candidates [list [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]]
    foreach keepout $::keepouts {
      lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
      if {$near_y > $keep_y0 && $near_y < $keep_y1} {
        lappend candidates [expr {$keep_x0 - $margin}] [expr {$keep_x1 + $margin}]
      }
    }
    foreach near_x $candidates {
      if {$near_x < $x0 || $near_x > $x1} {
        continue
      }
      set inside 0
      foreach keepout $::keepouts {
        lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
        if {$near_x > $keep_x0 && $near_x < $keep_x1 && $near_y > $keep_y0 && $near_y < $keep_y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $near_x $near_y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no free row near [microns $x $y] um"
  }
  return $best
}

# SRAM clock pins
# The tree builder balances the SRAMs against an insertion delay of its own and pads the register tree by 0.9 ns to
# match, so the SRAMs are taken off the clock for the build and become subtrees of their own afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "cts: [$inst getName] is not clocked by clk"
    }
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# subtrees
# Every register of clk belongs to one subtree: its fence (port registers, read strips), or else the channel that
# holds it. Every clock gate starts a subtree of its own.
proc channel {y} {
  if {$y >= 1080 * $::dbu} {
    return tracking
  }
  if {$y >= 597 * $::dbu} {
    return spine
  }
  return training
}
repair_clock_inverters
set region_pins {}
set gates {}
foreach iterm [input_sinks [$block findNet clk]] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
    continue
  }
  set group [$inst getGroup]
  lassign [$iterm getAvgXY] found x y
  if {$group ne "NULL"} {
    set name [regsub -all {[^A-Za-z0-9]+} [regsub {\.macro$} [$group getName] {}] _]
  } else {
    set name [channel $y]_[expr {$x < 800 * $::dbu ? "west" : ($x < 1540 * $::dbu ? "middle" : "east")}]
  }
  dict lappend region_pins $name $iterm
}

set subtrees {}
set subtree_nets {}
# The tree builder skips a net that a buffer drives, so each region's root is a pair of inverters.
proc add_cell {master name input output x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
# Fenced registers get a tree by bisection, with every buffer at its group's centre, since the tree builder put
# branches of the pass-through stages below the capture row, out of the fence's narrow band.
proc bisect_tree {name iterms} {
  set loads {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y [timing_pin $iterm]]
  }
  set level 0
  while {1} {
    set groups [expr {([llength $loads] + 7) / 8}]
    set next {}
    set index 0
    foreach group [partition $loads $groups] {
      set x_sum 0
      set y_sum 0
      foreach load $group {
        incr x_sum [lindex $load 0]
        incr y_sum [lindex $load 1]
      }
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      set buffer [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group {lindex $load 2}] \
        -location [microns $x $y] -buffer_name clkbuf_region_${name}_${level}_${index}_ \
        -net_name clknet_region_${name}_${level}_${index}_]]
      lappend next [list $x $y [sta::find_pin $buffer/A]]
      incr index
    }
    if {$groups == 1} {
      return $buffer
    }
    set loads $next
    incr level
  }
}
dict for {name iterms} $region_pins {
  if {![regexp {^(tracking|spine|training)_} $name]} {
    lassign [centroid $iterms] x y
    dict set subtrees [bisect_tree $name $iterms] [list A [llength $iterms] [channel $y]]
    continue
  }
  lassign [free_point {*}[centroid $iterms]] x y
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 \
    -load_pins [lmap iterm $iterms {timing_pin $iterm}] -location [microns $x $y] -buffer_name root_${name}_ \
    -net_name clknet_root_${name}_]]]
  set input [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  set middle [odb::dbNet_create $block clknet_root_${name}_inverted]
  $middle setSigType CLOCK
  set first [add_cell sg13g2_inv_4 root_${name}_first $input $middle $x $y]
  add_cell sg13g2_inv_8 root_$name $middle $net $x $y
  dict set subtrees [$first getName] [list A [llength $iterms] [channel $y]]
  lappend subtree_nets [$net getName]
}
foreach gate $gates {
  set name [$gate getName]
  lassign [$gate getLocation] x y
  dict set subtrees $name [list CLK [llength [input_sinks [[$gate findITerm GCLK] getNet]]] [channel $y]]
  lappend subtree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach iterm [input_sinks [$block findNet pclk]] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend subtree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach net $subtree_nets {
  if {[$block findNet $net] eq "NULL"} {
    error "cts: no net $net"
  }
}
puts "cts: [dict size $subtrees] subtrees of clk, [llength $gates] behind clock gates"

# subtree build
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take eight sinks at most. Each subtree is built on
# its own and none crosses a macro row, since each lies in one channel or fence.
clock_tree_synthesis -clk_nets [join [list pclk {*}$subtree_nets] " "] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 500 -obstruction_aware -repair_clock_nets \
  -dont_use_dummy_load

# clock fanout
# The tree builder gives the first buffer below a clock gate up to 16 branches. A copy of the buffer beside it, on the
# same input, takes each further group of eight branches, so that no clock net drives more than eight pins and no level
# is added. The weak clock gate then sees only a second buffer input, with no wire.
set clones 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set loads [lsort -integer -index 0 $loads]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set name [$inst getName]_copy_[expr {$first / 8}]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block clknet_[$inst getName]_copy_[expr {$first / 8}]]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    incr clones
  }
}
puts "cts: $clones buffer copies for clock nets of more than eight pins"

# clock gate outputs
# The scan clock gate (sg13g2_slgcp_1) is weak, and driving the wire to its branch's first buffer took 0.61 ns at a
# slew of 0.77 ns in the first routed pass. A buf_8 beside each gate takes that wire.
foreach gate $gates {
  lassign [$gate getLocation] x y
  dict set gate_drive [$gate getName] [get_full_name [insert_buffer -net [stage_net [[[$gate findITerm GCLK] getNet] getName]] -buffer_cell sg13g2_buf_8 \
    -location [microns $x $y] -buffer_name drive_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_ \
    -net_name clknet_drive_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_]]
}

# pclk root at its pin
set box [lindex [[lindex [[$block findBTerm pclk] getBPins] 0] getBoxes] 0]
insert_buffer -net pclk -buffer_cell sg13g2_buf_16 \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 10}]] \
  -buffer_name pclk_root

# leaf sizes
# The builder makes every tree buffer a buf_16. A leaf drives at most eight register clock pins over a few tens of
# microns, which a buf_8 drives at half the area and input load: on the tree of the closing run's scripts, 820 such
# leaves as buf_8 raised the worst leaf slew from 65 to 105 ps at the slow corner on placement estimates and moved
# the registers' arrivals by -30 to +18 ps (median -6 ps), for 17,900 um2 less area, 0.44 points of utilization.
set leaves 0
set buf_8 [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
    continue
  }
  set registers 0
  set others 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      incr registers
    } else {
      incr others
    }
  }
  if {$others == 0 && $registers > 0 && $registers <= 8} {
    $inst swapMaster $buf_8
    incr leaves
  }
}
puts "cts: $leaves leaf buffers of at most eight registers made buf_8"

# subtree latencies
estimate_parasitics -placement
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [list [dict get $found clk slow] [dict get $found clk fast]]
}
proc subtree_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[dict exists $::subtrees [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
  }
}
proc subtree_means {} {
  set below {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict lappend below [subtree_of [sta::sta_to_db_pin $pin]] [dict get $corners slow]
  }
  set means {}
  dict for {name iterm} $::sram_subtrees {
    dict set means $name [expr {[lindex [pin_arrival [timing_pin $iterm]] 0] + $::sram_lead}]
  }
  dict for {name entry} $::subtrees {
    if {[dict exists $::sram_subtrees $name]} {
      continue
    }
    set values [dict get $below $name]
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
proc subtree_latencies {} {
  set below {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [subtree_of [sta::sta_to_db_pin $pin]]
    dict lappend below $name [list [dict get $corners slow] [dict get $corners fast]]
  }
  set latency {}
  dict for {name entry} $::subtrees {
    lassign $entry pin_name count region
    lassign [pin_arrival [stage_pin $name $pin_name]] input_slow input_fast
    set slow {}
    set fast {}
    foreach pair [dict get $below $name] {
      lappend slow [expr {[lindex $pair 0] - $input_slow}]
      lappend fast [expr {[lindex $pair 1] - $input_fast}]
    }
    dict set latency $name [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
      [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
  }
  return $latency
}
set latency [subtree_latencies]
dict for {name entry} $latency {
  lassign $entry slow fast early late
  puts [format "subtree: %-48s %-9s %5d sinks, slow %.3f ns (%.3f to %.3f), fast %.3f ns" $name \
    [lindex [dict get $subtrees $name] 2] [lindex [dict get $subtrees $name] 1] [expr {$slow * 1e9}] \
    [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {$fast * 1e9}]]
}

# SRAM clock pins
# Each SRAM is a subtree of its own, a buf_8 beside its pin edge, so that A_CLK sees a sharp edge. It is aimed
# clock_sram_lead (flow/clock_match.tcl) ahead of the registers, for hold margin on its inputs and setup margin on its
# reads.
proc beside_pin {iterm} {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set gap [expr {2 * $::dbu}]
  if {[$box yCenter] - [$macro yMin] < [$macro yMax] - [$box yCenter]} {
    return [list [$box xCenter] [expr {[$macro yMin] - $gap}]]
  }
  return [list [$box xCenter] [expr {[$macro yMax] + $gap}]]
}
source flow/clock_match.tcl
set sram_lead $::clock_sram_lead
set sram_subtrees {}
foreach iterm $sram_clocks {
  set label [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
  lassign [beside_pin $iterm] x y
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  $iterm connect $net
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_sram_$label]
  [$inst findITerm X] connect $net
  $inst setLocation {*}[free_point $x $y]
  $inst setPlacementStatus PLACED
  dict set subtrees [$inst getName] [list A 1 [channel $y]]
  dict set sram_subtrees [$inst getName] $iterm
}

# trunk
# The root stands at the centre of the registers, in the gap between the reciprocal table and bank D, so that the
# trunk reaches every channel through macro-row gaps. A buf_16 at the pin drives the wire to it.
proc add_buffer {master name input output x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}
proc clip {value low high} {
  return [expr {min(max($value, $low * $::dbu), $high * $::dbu)}]
}
set clk_net [$block findNet clk]
set top_sinks [input_sinks $clk_net]
set x_sum 0.0
set y_sum 0.0
set total 0
dict for {name entry} $subtrees {
  lassign $entry pin_name count
  lassign [[[$block findInst $name] findITerm $pin_name] getAvgXY] found x y
  set x_sum [expr {$x_sum + $count * $x}]
  set y_sum [expr {$y_sum + $count * $y}]
  incr total $count
}
set root_x [clip [expr {round($x_sum / $total)}] 1300 1520]
set root_y [expr {round($y_sum / $total)}]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [$box xCenter]
set pin_y [expr {[$box yMax] + 10 * $dbu}]
puts [format "trunk: pin at %.1f %.1f um, root at %.1f %.1f um, %.0f um apart" {*}[microns $pin_x $pin_y] \
  {*}[microns $root_x $root_y] [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / double($dbu)}]]
foreach iterm $top_sinks {
  $iterm disconnect
}
set trunk_nets {}
set port_net [add_net clknet_trunk_port]
add_buffer sg13g2_buf_16 clkbuf_trunk_port $clk_net $port_net $pin_x $pin_y
set root_net [add_net clknet_trunk_root]
add_buffer sg13g2_buf_16 clkbuf_trunk_root $port_net $root_net $root_x $root_y
lappend trunk_nets $port_net $root_net

# channel taps
set tap_place [dict create tracking {1410 1300} spine {1410 800} training {1410 400}]
dict for {name entry} $subtrees {
  lassign $entry pin_name count region
  dict lappend channel_sinks $region $name
}
dict for {region names} $channel_sinks {
  lassign [dict get $tap_place $region] x y
  set net [add_net clknet_tap_$region]
  add_buffer sg13g2_buf_16 clkbuf_tap_$region $root_net $net [expr {$x * $dbu}] [expr {$y * $dbu}]
  lappend trunk_nets $net
  dict set tap_nets $region $net
}

# groups and ladders
# The subtrees of a channel are grouped by place, at most six to a group, and each group gets a buf_16 from its
# channel's tap at the group's centre. Beside it stands a ladder of buf_4 rungs, and each subtree hangs on the rung
# that brings its mean arrival nearest the latest subtree's. A buf_8 entry beside the ladder drives each subtree's
# wire, so that a move changes a rung's load by one buffer input and leaves the other subtrees' arrivals in place.
set rung_count 10
set ladders {}
set entry_index 0
set latest_latency [tcl::mathfunc::max {*}[lmap {name entry} $latency {lindex $entry 0}]]
dict for {region names} $channel_sinks {
  set loads {}
  set direct 0
  foreach name $names {
    if {[dict exists $latency $name] && [lindex [dict get $latency $name] 0] > $latest_latency - 0.2e-9} {
      lassign [dict get $subtrees $name] pin_name
      [[$block findInst $name] findITerm $pin_name] connect [dict get $tap_nets $region]
      puts "trunk: $name on the $region tap"
      incr direct
      continue
    }
    lassign [dict get $subtrees $name] pin_name
    lassign [[[$block findInst $name] findITerm $pin_name] getAvgXY] found x y
    lappend loads [list $x $y $name]
  }
  set index 0
  set groups [expr {([llength $loads] + 5) / 6}]
  if {$groups + $direct > 8} {
    error "cts: the $region tap would drive $groups groups and $direct subtrees"
  }
  foreach group [partition $loads $groups] {
    set x_sum 0
    set y_sum 0
    foreach load $group {
      incr x_sum [lindex $load 0]
      incr y_sum [lindex $load 1]
    }
    lassign [free_point [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]] x y
    set ladder ${region}_$index
    set net [add_net clknet_group_$ladder]
    add_buffer sg13g2_buf_16 clkbuf_group_$ladder [dict get $tap_nets $region] $net $x $y
    dict set ladders $ladder 0 $net
    for {set rung 1} {$rung < $rung_count} {incr rung} {
      set next [add_net clknet_rung_${ladder}_$rung]
      add_buffer sg13g2_buf_4 clkbuf_rung_${ladder}_$rung $net $next $x $y
      dict set ladders $ladder $rung $next
      set net $next
    }
    foreach load $group {
      set name [lindex $load 2]
      dict set ladder_of $name $ladder
      dict set assignment $name 0
      lassign [dict get $subtrees $name] pin_name
      set net [add_net clknet_entry_$entry_index]
      [[$block findInst $name] findITerm $pin_name] connect $net
      dict set entry_of $name [add_buffer sg13g2_buf_8 clkbuf_entry_$entry_index [dict get $ladders $ladder 0] $net $x $y]
      incr entry_index
    }
    incr index
  }
}
puts "trunk: [dict size $ladders] groups"

proc hang {name rung} {
  set iterm [[dict get $::entry_of $name] findITerm A]
  $iterm disconnect
  $iterm connect [dict get $::ladders [dict get $::ladder_of $name] $rung]
  dict set ::assignment $name $rung
}
proc rung_times {} {
  set times {}
  dict for {ladder entry} $::ladders {
    dict for {rung net} $entry {
      set driver [[$::block findNet [$net getName]] getFirstOutput]
      dict set times $ladder $rung [lindex [pin_arrival [stage_pin [[$driver getInst] getName] X]] 0]
    }
  }
  return $times
}
for {set pass 0} {$pass < 10} {incr pass} {
  estimate_parasitics -placement
  set times [rung_times]
  set means [subtree_means]
  set values [lsort -real [dict values $means]]
  if {$pass == 0} {
    set aim [tcl::mathfunc::max {*}[lmap {name mean} $means {expr {[dict exists $ladder_of $name] ? 0.0 : $mean}}]]
    if {$aim == 0.0} {
      set aim [lindex $values end]
    }
    foreach cell {clkbuf_trunk_port clkbuf_trunk_root clkbuf_tap_tracking clkbuf_tap_spine clkbuf_tap_training} {
      puts [format "trunk: %s output at %.3f ns" $cell [expr {[lindex [pin_arrival [stage_pin $cell X]] 0] * 1e9}]]
    }
    dict for {ladder entry} $times {
      puts "trunk: ladder $ladder [lmap {rung time} $entry {format %.3f [expr {$time * 1e9}]}]"
    }
  }
  set range [expr {[lindex $values end] - [lindex $values 0]}]
  if {$pass > 0 && (![info exists best_range] || $range < $best_range)} {
    set best_range $range
    set best_assignment $assignment
  }
  puts [format "trunk: pass %d, aim %.3f ns, subtrees at %.3f to %.3f ns" $pass [expr {$aim * 1e9}] \
    [expr {[lindex $values 0] * 1e9}] [expr {[lindex $values end] * 1e9}]]
  set moved 0
  dict for {name mean} $means {
    if {![dict exists $ladder_of $name]} {
      continue
    }
    set ladder [dict get $ladder_of $name]
    set own [dict get $times $ladder [dict get $assignment $name]]
    set best [dict get $assignment $name]
    set best_error [expr {abs($mean - $aim)}]
    set current [dict get $assignment $name]
    set low [expr {$pass == 0 ? 0 : max(0, $current - 1)}]
    set high [expr {$pass == 0 ? $rung_count - 1 : min($rung_count - 1, $current + 1)}]
    for {set rung $low} {$rung <= $high} {incr rung} {
      set error [expr {abs($mean - $own + [dict get $times $ladder $rung] - $aim)}]
      if {$error < $best_error - 0.01e-9} {
        set best $rung
        set best_error $error
      }
    }
    if {$best != [dict get $assignment $name]} {
      hang $name $best
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

dict for {name rung} $best_assignment {
  if {[dict get $assignment $name] != $rung} {
    hang $name $rung
  }
}
puts [format "trunk: kept the assignment with subtrees %.3f ns apart" [expr {$best_range * 1e9}]]

# entry strength
# A subtree still more than 30 ps off the aim gets a buf_16 or a buf_4 as its entry, about half a rung.
estimate_parasitics -placement
set resized 0
dict for {name mean} [subtree_means] {
  if {![dict exists $entry_of $name] || abs($mean - $aim) < 0.03e-9} {
    continue
  }
  [dict get $entry_of $name] swapMaster [[ord::get_db] findMaster [expr {$mean > $aim ? "sg13g2_buf_16" : "sg13g2_buf_4"}]]
  incr resized
}
estimate_parasitics -placement
set values [lsort -real [dict values [subtree_means]]]
puts [format "trunk: %d entries resized, subtrees at %.3f to %.3f ns" $resized [expr {[lindex $values 0] * 1e9}] \
  [expr {[lindex $values end] * 1e9}]]

# unused rungs
set rung_cells 0
dict for {ladder entry} $ladders {
  set used 0
  dict for {name rung} $assignment {
    if {[dict get $ladder_of $name] eq $ladder} {
      set used [expr {max($used, $rung)}]
    }
  }
  for {set rung [expr {$rung_count - 1}]} {$rung > $used} {incr rung -1} {
    set net [dict get $entry $rung]
    odb::dbInst_destroy [$block findInst clkbuf_rung_${ladder}_$rung]
    odb::dbNet_destroy $net
  }
  incr rung_cells $used
}
puts "trunk: $rung_cells rung buffers kept"

# dangling buffers
# The tree builder's -repair_clock_nets put repair buffers (wire*, max_length*, load_slew*) on the clock port's net
# ahead of the subtree roots. The trunk takes every load off that net and the ladders take the roots, which left those
# buffers with no driver: the sign-off's structure check failed the first routed base on two undriven inputs
# (wire29885.A, max_length29886.A). Each buffer without a driver is taken out, with its nets when they are left
# empty, until none is left; the buffers that this leaves undriven go in the next pass. A buffer that has a driver
# but no load is left, as in release 1.0, since removing those took out two of placement's port buffers as well.
set removed 0
while {1} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set driven [expr {$input ne "NULL" && ([$input getFirstOutput] ne "NULL" || [llength [$input getBTerms]] > 0)}]
    if {!$driven} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach inst $found {
    set nets {}
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    puts "trunk: [$inst getName] taken out, with no driver"
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "trunk: $removed dangling buffers taken out"

# trunk wires
# The trunk gets twice the width and spacing on Metal4 and Metal5, for a quarter of the coupling and half the
# resistance of its long nets.
create_ndr -name clock_trunk -spacing {Metal4 0.42 Metal5 0.42} -width {Metal4 0.4 Metal5 0.4}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# clock buffers in the fences
# Clock buffers join no fence, so legalization pushed the leaves of fenced registers out of their fences. In the west
# pass-through stage, leaf buffers ended 150 to 250 um from their registers, some below the capture macro, which left
# those registers 0.5 ns late and 208 ps of clock slew at the typical corner on the routed database. A clock buffer whose
# loads all lie in one fence now joins it, and a buffer that drives only such buffers follows it. With a majority in
# place of all, an upper buffer joined the read strip below capture B while it also drove leaves above that macro, and
# eleven pass-through registers arrived at 3.21 ns.
set joined 0
while {1} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads 0
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr groups [$group getName]
        }
      }
    }
    dict for {name count} $groups {
      if {$count == $loads} {
        [$block findGroup $name] addInst $inst
        incr added
      }
    }
  }
  incr joined $added
  if {$added == 0} {
    break
  }
}
puts "cts: $joined clock buffers joined the fences of their loads"

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect
check_placement -verbose -report_file_name $reports/5_1_cts_check.rpt
puts [format "runtime: clock tree %d s" [expr {[clock seconds] - $start}]]

# latency before repair, at each corner
estimate_parasitics -placement
foreach clock {clk pclk} {
  set arrivals [dict get [::clock_arrival::latencies] $clock]
  foreach scene {slow fast} {
    set values {}
    dict for {pin corners} $arrivals {
      lappend values [dict get $corners $scene]
    }
    set values [lsort -real $values]
    puts [format "clock: %s %s corner, %d sinks, insertion %.3f to %.3f ns, mean %.3f ns" $clock $scene [llength $values] \
      [expr {[lindex $values 0] * 1e9}] [expr {[lindex $values end] * 1e9}] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]]
  }
}

# arrivals by subtree
set by_subtree {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set db_pin [sta::sta_to_db_pin $pin]
  set name [expr {[[[$db_pin getInst] getMaster] isBlock] ? "sram" : [subtree_of $db_pin]}]
  dict lappend by_subtree $name [dict get $corners slow]
}
dict for {name values} $by_subtree {
  set values [lsort -real $values]
  puts [format "arrival: %-48s %5d pins, slow %.3f / %.3f / %.3f ns" $name [llength $values] [expr {[lindex $values 0] * 1e9}] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}] [expr {[lindex $values end] * 1e9}]]
}

# subtree table
set final_means [subtree_means]
dict for {name entry} $subtrees {
  lassign $entry pin_name count region
  set cell [expr {[dict exists $entry_of $name] ? [[[dict get $entry_of $name] getMaster] getName] : "-"}]
  set ladder [expr {[dict exists $ladder_of $name] ? [dict get $ladder_of $name] : "tap"}]
  set rung [expr {[dict exists $assignment $name] ? [dict get $assignment $name] : 0}]
  set own [expr {[dict exists $latency $name] ? [format %.3f [expr {[lindex [dict get $latency $name] 0] * 1e9}]] : "-"}]
  puts [format "table: %-48s %-9s %5d %-12s %d %-13s %6s %.3f" $name $region $count $ladder $rung $cell $own \
    [expr {[dict get $final_means $name] * 1e9}]]
}
report_stage 5_1_cts

write_db $::env(BTE_BUILD)/5_1_cts.odb
