foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(BTE_BUILD)/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BTE_BUILD)/reports
file mkdir $reports

# constraints of every mode
# A name in the SDC that matches nothing fails the stage.
set sdc_misses {}
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::sdc_misses "STA-$id $message"
  }
  utl::warn STA $id $message
}
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode capture constraints/bte_capture.sdc
read_sdc -mode shift constraints/bte_shift.sdc
if {[llength $sdc_misses] > 0} {
  error "reset: the constraints name objects that do not exist:\n[join $sdc_misses \n]"
}

# The scenes are defined before the wire parasitics are set, because estimate_parasitics crashes on a scene added
# after them. With several modes in one session, the port budgets of the constraints find no reference register and
# count from the clock edge, which is right only while the clocks are ideal.
set scenes {}
foreach mode {func capture shift} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
  lappend scenes ${mode}_slow ${mode}_fast
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

# free row spots
# Rows stop at the macro halos. The corridor's blockage and the fences of the port registers are kept clear as well,
# since legalization would have to move a cell out of a fence that it does not belong to.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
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
proc blocked {x y} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc free_point {x y} {
  set margin [expr {4 * $::dbu}]
  set best {}
  set best_distance {}
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    set near_y [expr {($y0 + $y1) / 2}]
    set candidates [list [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]]
    foreach keepout $::keepouts {
      lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
      if {$near_y > $keep_y0 && $near_y < $keep_y1} {
        lappend candidates [expr {$keep_x0 - $margin}] [expr {$keep_x1 + $margin}]
      }
    }
    foreach near_x $candidates {
      if {$near_x < $x0 || $near_x > $x1 || [blocked $near_x $near_y]} {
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
    error "reset: no free row near [microns $x $y] um"
  }
  return $best
}

proc microns {x y} {
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc port_point {bterm} {
  set core [$::block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inset [expr {10 * $::dbu}]
  return [list [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}] \
    [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]]
}

proc timing_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "reset: no timing pin for $name"
  }
  return $pin
}

proc output_net {buffer} {
  return [get_full_name [get_nets -of_objects [sta::find_pin [get_full_name $buffer]/X]]]
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
    }
  }
  return $area
}

proc centroid {loads} {
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    lassign $load x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]]
}

# buffers below a net
set buffer_masters {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer]} {
    lappend buffer_masters [get_name $cell]
  }
}
proc collect_sinks {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::buffer_masters} {
      lappend buffers $inst
      lassign [collect_sinks [[$inst findITerm X] getNet]] more_sinks more_buffers
      lappend sinks {*}$more_sinks
      lappend buffers {*}$more_buffers
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

proc buffer_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::buffer_masters} {
      incr count
    }
  }
  return $count
}

# recursive bisection into groups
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

set fanout_limit 8
set failures {}
set tree_nets {}
set clock_nets {}
set_mode func
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
set area_before [cell_area]
foreach sync {core_reset apb_reset} {
  # synchronizer and test-mode multiplexer
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "${sync}.*" [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      lappend flops $inst
    }
  }
  set muxes {}
  foreach flop $flops {
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [$inst findITerm S] eq "NULL"} {
        continue
      }
      set select [[$inst findITerm S] getNet]
      if {[llength [$select getBTerms]] == 1 && [[lindex [$select getBTerms] 0] getName] eq "test_mode"} {
        lappend muxes $inst
      }
    }
  }
  if {[llength $flops] != 2 || [llength $muxes] != 1} {
    error "reset: $sync has [llength $flops] reset flops and [llength $muxes] test-mode multiplexers, not 2 and 1"
  }
  set mux [lindex $muxes 0]
  set port_net [[$mux findITerm A1] getNet]
  if {[llength [$port_net getBTerms]] != 1} {
    error "reset: the bypass input of [$mux getName] does not come from a port"
  }
  set port [lindex [$port_net getBTerms] 0]

  # repair buffers on the reset net
  lassign [collect_sinks [[$mux findITerm X] getNet]] sinks buffers
  # remove_buffers takes an empty or unmatched list as every buffer in the design, so the design's buffer count is
  # checked on both sides of it.
  set before [buffer_count]
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers {sta::find_instance [$inst getName]}]
  }
  if {[buffer_count] != $before - [llength $buffers]} {
    error "reset: removing [llength $buffers] buffers from $sync took [expr {$before - [buffer_count]}]"
  }
  set root [[$mux findITerm X] getNet]
  lassign [collect_sinks $root] left_sinks left_buffers
  if {[llength $left_buffers] > 0 || [llength $left_sinks] != [llength $sinks]} {
    error "reset: $sync keeps [llength $left_buffers] buffers after removal, [llength $left_sinks] of [llength $sinks] pins"
  }
  puts "reset: $sync drives [llength $sinks] pins, [llength $buffers] repair buffers removed"

  # synchronizer at the load centroid
  set loads {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y [timing_pin $iterm]]
  }
  lassign [free_point {*}[centroid $loads]] root_x root_y
  set moved [list {*}$flops $mux]
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend moved [$driver getInst]
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
  }

  # raw reset at the pin
  set drive [insert_buffer -net [sta::find_net [$port_net getName]] -buffer_cell sg13g2_buf_16 \
    -location [microns {*}[port_point $port]] -buffer_name [$port getName]_drive_ -net_name [$port getName]_drive_]
  lappend tree_nets [$port_net getName] [output_net $drive]

  # long wires of the moved cells
  # The scan, scan-enable and test-mode wires of the synchronizer still reach back to its old place. Each gets a buffer
  # at its driver, or at the synchronizer where that drives it, so that the wire loads neither the far driver nor the
  # flop that launches the reset.
  set moved_names [lmap inst $moved {$inst getName}]
  set kept [list {*}$clock_nets [$port_net getName] [output_net $drive] [$root getName]]
  set far_loads {}
  set far_inputs {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $kept} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          lassign [$load getAvgXY] found x y
          if {[$load getIoType] eq "INPUT" && [[$load getInst] getName] ni $moved_names \
            && abs($x - $root_x) + abs($y - $root_y) > 100 * $dbu} {
            dict lappend far_loads [$net getName] [timing_pin $load]
          }
        }
      } elseif {[$iterm getIoType] eq "INPUT"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getName] ni $moved_names} {
          lassign [[$driver getInst] getLocation] x y
        } elseif {$driver eq "NULL" && [llength [$net getBTerms]] == 1} {
          lassign [port_point [lindex [$net getBTerms] 0]] x y
        } else {
          continue
        }
        if {abs($x - $root_x) + abs($y - $root_y) > 100 * $dbu} {
          dict lappend far_inputs [$net getName] [list $x $y [timing_pin $iterm]]
        }
      }
    }
  }
  set index 0
  dict for {net pins} $far_loads {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [microns $root_x $root_y] \
      -buffer_name ${sync}_wire_${index}_ -net_name ${sync}_wire_${index}_
    incr index
  }
  dict for {net inputs} $far_inputs {
    lassign [lindex $inputs 0] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap input $inputs {lindex $input 2}] -location [microns $x $y] \
      -buffer_name ${sync}_wire_${index}_ -net_name ${sync}_wire_${index}_
    incr index
  }
  puts "reset: $sync moved to [microns $root_x $root_y] um with [llength $moved] cells, $index buffers for its long wires"

  # tree levels, from the leaves up
  set depth 0
  set count [llength $loads]
  while {$count > $fanout_limit} {
    set count [expr {($count + $fanout_limit - 1) / $fanout_limit}]
    incr depth
  }
  set level $depth
  set built {}
  while {[llength $loads] > $fanout_limit} {
    set cell [expr {$level == $depth ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    set next {}
    set index 0
    foreach group [partition $loads [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]] {
      lassign [free_point {*}[centroid $group]] x y
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] \
        -location [microns $x $y] -buffer_name ${sync}_tree_${level}_${index}_ -net_name ${sync}_tree_${level}_${index}_]
      lappend next [list $x $y [sta::find_pin [get_full_name $buffer]/A]]
      lappend tree_nets [output_net $buffer]
      incr index
    }
    set built [linsert $built 0 $index]
    set loads $next
    incr level -1
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $loads {lindex $load 2}] \
    -location [microns $root_x $root_y] -buffer_name ${sync}_tree_0_ -net_name ${sync}_tree_0_]
  lappend tree_nets [$root getName] [output_net $buffer]
  puts "reset: $sync tree of [expr {[llength $built] + 1}] levels, [join [concat 1 $built] { / }] buffers"
  dict set domain_pins $sync [lmap load $sinks {timing_pin $load}]
  dict set synchronizer_pins $sync [lmap flop $flops {timing_pin [$flop findITerm RESET_B]}]
  dict set domain_mux $sync [$mux getName]
}

# legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect
check_placement -verbose -report_file_name $reports/4_reset_check.rpt

# fanout and slew on the tree
estimate_parasitics -placement
set worst_slew {}
foreach name $tree_nets {
  set loads 0
  dict set worst_slew $name 0.0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
      dict set worst_slew $name [expr {max([dict get $worst_slew $name], [get_property [timing_pin $iterm] slew_max])}]
    }
  }
  if {$loads > $fanout_limit} {
    lappend failures "net $name drives $loads pins, more than $fanout_limit"
  }
}
dict for {sync pins} $domain_pins {
  set pin_slew 0.0
  foreach pin $pins {
    set pin_slew [expr {max($pin_slew, [get_property $pin slew_max])}]
  }
  puts [format "reset: %s worst slew %.3f ns at the reset pins" $sync $pin_slew]
}
set worst_net [lindex [lsort -stride 2 -index 1 -real -decreasing $worst_slew] 0]
puts [format "reset: worst slew on the tree %.3f ns, net %s" [dict get $worst_slew $worst_net] $worst_net]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# area and utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set area_after [cell_area]
puts [format "reset: cell area %.0f um2, %+.0f um2, utilization %.2f%% from %.2f%%" $area_after \
  [expr {$area_after - $area_before}] [expr {100 * ($area_after + $macro_area) / $core_area}] \
  [expr {100 * ($area_before + $macro_area) / $core_area}]]

# recovery and removal in every mode and corner
# The synchronizer's own reset pins are timed from the port in the test modes, so they are checked with the tree.
set timing_report $reports/4_reset_timing.rpt
file delete $timing_report
foreach scene $scenes {
  dict for {sync pins} $domain_pins {
    set line [format "reset: %-12s %-10s" $scene $sync]
    set checked [concat $pins [dict get $synchronizer_pins $sync]]
    foreach {delay check} {max recovery min removal} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -to $checked -group_path_count 1] 0]
      if {$path eq ""} {
        lappend failures "no $check path to the $sync pins in $scene"
        continue
      }
      set slack [get_property $path slack]
      append line [format " %s %7.3f ns," $check $slack]
      if {$slack < 0} {
        lappend failures [format "%s of %s misses by %.3f ns in %s" $check $sync [expr {-$slack}] $scene]
      }
      report_checks -scenes $scene -path_delay $delay -to $checked -format full -fields {slew capacitance fanout} \
        >> $timing_report
    }

    # tree delay to the latest and earliest pin
    set delays {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -to $pins -group_path_count 1] 0]
      set points [get_property $path points]
      set start {}
      foreach point $points {
        if {[get_full_name [get_property $point pin]] eq "[dict get $domain_mux $sync]/X"} {
          set start [get_property $point arrival]
        }
      }
      if {$start eq ""} {
        error "reset: the $delay path to the $sync pins in $scene does not pass [dict get $domain_mux $sync]"
      }
      lappend delays [expr {[get_property [lindex $points end] arrival] - $start}]
    }
    puts [format "%s tree %.3f to %.3f ns" $line [lindex $delays 1] [lindex $delays 0]]
  }
}

if {[llength $failures] > 0} {
  write_db $::env(BTE_BUILD)/4_reset_failed.odb
  error "reset: [llength $failures] failures\n[join $failures \n]"
}
write_db $::env(BTE_BUILD)/4_reset.odb
