set stage_input 4_reset.odb
source flow/load.tcl
set start [clock seconds]

# SRAM clock pins
# The tree builder balances the SRAMs against an insertion delay of its own and pads the register tree by 0.9 ns to
# match, so the SRAMs are taken off the clock for the build and hung on the register tree afterwards.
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

# clock trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take eight sinks at most. Repeaters every 500 um on
# Metal4 and Metal5 gave the shortest tree, 2.2 ns at the slow corner.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 500 -repair_clock_nets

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
# slew of 0.77 ns in the first routed pass. A buf_16 beside each gate now takes that wire. The tree builder does not build
# below a buffer, so this follows the tree.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -net [sta::find_net [[[$inst findITerm GCLK] getNet] getName]] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name [$inst getName]_drive
}

# far sinks
# With repeaters 500 um apart, the builder hangs a few registers straight on a branch net up to 470 um from its
# buffer, where the clock slew at the typical corner reached 249 ps against 150 ps. Such registers get a buffer of
# their own beside them.
set far 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  set groups {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] getName] ne "sg13g2_sdfrbp_1"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 200 * $dbu} {
      dict lappend groups [expr {$x / (100 * $dbu)}],[expr {$y / (100 * $dbu)}] [list $x $y $iterm]
    }
  }
  dict for {tile loads} $groups {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach load $loads {
      lassign $load x y iterm
      lappend pins [sta::find_pin [[$iterm getInst] getName]/CLK]
      incr x_sum $x
      incr y_sum $y
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {$x_sum / [llength $loads] / double($dbu)}] [expr {$y_sum / [llength $loads] / double($dbu)}]] \
      -buffer_name [$inst getName]_far
    incr far
  }
}
puts "cts: $far buffers for registers far from their branch buffer"

# root buffers at the pins
# The port's own driver is weak, so a strong buffer takes the wire from the pin to the tree's root.
foreach port {clk pclk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 10}]
  insert_buffer -net $port -buffer_cell sg13g2_buf_16 -location [list $x $y] -buffer_name ${port}_root
}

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

# early leaves
# The builder balances the gated branches against the free ones coarsely, so a few leaves arrive well ahead of the
# rest (1.95 ns against a latest register at 2.63 ns in the second pass). A buf_4 delays a leaf by 0.14 to 0.17 ns, in
# rounds, until no register is more than 0.40 ns ahead of the latest one at the slow corner. The rule is judged on the
# latest pin below the buffer: in the closing run a buffer put ahead of a branch buffer for its own early registers
# also delayed the leaves below it, whose registers were late already, and after three such rounds they were the
# latest of all (0.43 ns of padding on the path of 319 registers, 2.40 to 2.58 ns). A branch buffer now gets the
# padding on its own registers alone, and a driver whose subtree would then hold the latest register is left alone.
set_propagated_clock [all_clocks]
proc register_arrivals {} {
  set latest 0.0
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set arrival [dict get $corners slow]
    set latest [expr {max($latest, $arrival)}]
    set total [expr {$total + $arrival}]
    incr count
  }
  return [list $latest [expr {$total / $count}]]
}
set padded 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  lassign [register_arrivals] latest mean
  lassign [clock_drivers] drivers below
  set floor [expr {$latest - 0.40e-9}]
  set added 0
  dict for {name direct} $drivers {
    lassign $direct arrival late pins
    lassign [dict get $below $name] - subtree_late
    if {$arrival >= $floor || $late + 0.16e-9 > $latest} {
      continue
    }
    set where [pad_clock_driver $name $pins clkbuf_pad_${round}_[regsub -all {[^A-Za-z0-9]+} $name _]]
    if {$where eq "ahead" && $subtree_late + 0.16e-9 > $latest} {
      error "cts: $name was padded ahead of a subtree that holds late registers"
    }
    incr added
  }
  puts [format "cts: round %d, latest register %.3f ns, %d leaves under %.3f ns padded" $round [expr {$latest * 1e9}] \
    $added [expr {$floor * 1e9}]]
  incr padded $added
  if {$added == 0} {
    break
  }
}

# SRAM clocks on the register tree
# Each SRAM gets a chain of its own from a nearby tree buffer with a free leaf place: the first buffer beside the tree
# buffer, so that the tree net carries no long wire, and the last beside the macro, so that A_CLK sees a sharp edge and
# needs no later resize. The aim is 0.15 ns ahead of the registers' mean, for hold margin on the SRAM inputs and setup
# margin on the reads, but never more than 0.40 ns ahead of the latest register, which holds the skew.
estimate_parasitics -placement
lassign [register_arrivals] register_latest register_mean
set sram_target [expr {max($register_mean - 0.15e-9, $register_latest - 0.40e-9)}]
set sram_floor [expr {$register_latest - 0.45e-9}]
puts [format "cts: registers' mean %.3f ns, latest %.3f ns, SRAM aim %.3f ns" [expr {$register_mean * 1e9}] \
  [expr {$register_latest * 1e9}] [expr {$sram_target * 1e9}]]
# Only buffers with no clock gate between them and the pin qualify.
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set inst [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_pad_* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/X] vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend candidates [list $inst $net $x $y [dict get $arrival clk slow]]
}
set sram_drivers {}
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set best {}
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate driver net x y arrival
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
    if {$distance > 400 || [llength [$net getITerms]] > 8} {
      continue
    }
    # about 0.12 ns in each buffer and 0.1 ns for each 500 um of wire, with two to four buffers in series
    foreach stages {2 3 4} {
      set expected [expr {$arrival + $stages * 0.12e-9 + $distance * 0.2e-12}]
      set cost [expr {abs($expected - $sram_target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list {*}$candidate $stages $expected]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no tree net near [[$iterm getInst] getName]"
  }
  lassign $best driver net x y arrival
  $iterm connect $net
  dict set sram_drivers $iterm $best
}
# a place just outside the macro's pin edge, in database units
proc beside_pin {iterm} {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[$box yCenter] - [$macro yMin] < [$macro yMax] - [$box yCenter]} {
    return [list [$box xCenter] [expr {[$macro yMin] - $gap}]]
  }
  return [list [$box xCenter] [expr {[$macro yMax] + $gap}]]
}
estimate_parasitics -placement
dict for {iterm best} $sram_drivers {
  lassign $best driver net x y arrival stages expected
  set name [[$iterm getInst] getName]
  lassign [beside_pin $iterm] pin_x pin_y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / ($stages - 1)}]
    set cell [expr {$stage == 0 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    insert_buffer -buffer_cell $cell -load_pins [stage_pin $name A_CLK] \
      -location [list [expr {($x + $share * ($pin_x - $x)) / double($dbu)}] [expr {($y + $share * ($pin_y - $y)) / double($dbu)}]] \
      -buffer_name clkbuf_sram_${stage}_[regsub -all {[^A-Za-z0-9]+} $name _]
  }
  puts [format "cts: %s from %s through %d buffers, %.3f ns expected" $name [$driver getName] $stages \
    [expr {$expected * 1e9}]]
}

# An SRAM that still arrives more than 0.45 ns ahead of the latest register, or more than 0.1 ns ahead of its aim,
# gets one more buffer beside the macro.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set sram_arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
      dict set sram_arrivals [[sta::sta_to_db_pin $pin] getInst] [dict get $corners slow]
    }
  }
  set floor [expr {max($sram_floor, $sram_target - 0.1e-9)}]
  set added 0
  dict for {inst arrival} $sram_arrivals {
    if {$arrival >= $floor} {
      continue
    }
    set name [$inst getName]
    lassign [beside_pin [$inst findITerm A_CLK]] pin_x pin_y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [stage_pin $name A_CLK] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name clkbuf_sram_late_${round}_[regsub -all {[^A-Za-z0-9]+} $name _]
    puts [format "cts: %s at %.3f ns, under %.3f ns, one more buffer" $name [expr {$arrival * 1e9}] [expr {$floor * 1e9}]]
    incr added
  }
  if {$added == 0} {
    break
  }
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
report_stage 5_1_cts

write_db $::env(BTE_BUILD)/5_1_cts.odb
