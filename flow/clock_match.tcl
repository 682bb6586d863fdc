# Matching the clock subtrees on the parasitics that are loaded, for the global-route stage and the clock corrections
# of the ECO rounds. A subtree is what one entry buffer (clkbuf_entry_*) drives, or a clock gate or SRAM buffer hung
# straight on a channel tap. Arrivals are the late ones at the slow corner, which the layout check reads.

# the late arrival of clk at a pin at one corner: of the active edge at a register or SRAM, of the rise elsewhere
proc clock_match_late {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set late ""
  dict for {edge_key time} [::clock_arrival::edges $vertex $edge max] {
    lassign $edge_key clock found
    if {$clock eq "clk" && $found eq $corner} {
      set late [expr {$late eq "" ? $time : max($late, $time)}]
    }
  }
  if {$late eq ""} {
    error "clock_match: no arrival of clk at [get_full_name $pin] at the $corner corner"
  }
  return $late
}

# the subtree of a clock sink: its entry buffer, or the cell below a channel tap
proc clock_match_subtree {iterm} {
  set below [$iterm getInst]
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "clock_match: [[$iterm getInst] getName] has a clock pin that no tree drives"
    }
    set driver [[$net getFirstOutput] getInst]
    set name [$driver getName]
    if {[string match clkbuf_entry_* $name]} {
      return $name
    }
    if {[string match clkbuf_tap_* $name]} {
      return [$below getName]
    }
    set below $driver
    set net [[clock_input $driver] getNet]
  }
}

# the ladder and rung that an entry hangs on
proc clock_match_rung {entry} {
  set net [[[[ord::get_db_block] findInst $entry] findITerm A] getNet]
  set name [$net getName]
  if {[regexp {^clknet_group_(.+)$} $name -> ladder]} {
    return [list $ladder 0]
  }
  if {[regexp {^clknet_rung_(.+)_(\d+)$} $name -> ladder rung]} {
    return [list $ladder $rung]
  }
  error "clock_match: $entry hangs on $name, which is no ladder net"
}

# The SRAM clock pins are aimed this much ahead of the registers, for hold margin on the SRAM inputs (the plan's
# clocking section). The layout check reads them in the skew too, and a larger lead left them below every register.
set ::clock_sram_lead 0.10e-9

# late slow arrivals by subtree: count, earliest, mean and latest, in seconds. An SRAM pin counts the lead later, since
# it is aimed that much ahead of the registers. The real earliest and latest over all pins go to ::clock_match_range.
proc clock_match_spans {} {
  set sram_lead $::clock_sram_lead
  set values {}
  set low ""
  set high ""
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set time [clock_match_late $pin slow]
    set low [expr {$low eq "" ? $time : min($low, $time)}]
    set high [expr {$high eq "" ? $time : max($high, $time)}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set time [expr {$time + $sram_lead}]
    }
    dict lappend values [clock_match_subtree $iterm] $time
  }
  set ::clock_match_range [list $low $high]
  set spans {}
  dict for {name times} $values {
    dict set spans $name [list [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  return $spans
}

proc clock_match_print {label spans} {
  set block [ord::get_db_block]
  set low ""
  set high ""
  foreach name [lsort -dictionary [dict keys $spans]] {
    lassign [dict get $spans $name] count early mean late
    set place "tap"
    set master [[[$block findInst $name] getMaster] getName]
    if {[string match clkbuf_entry_* $name]} {
      lassign [clock_match_rung $name] ladder rung
      set place "$ladder rung $rung"
    }
    puts [format "%s: %-20s %-22s %-14s %5d pins, %.3f %.3f %.3f ns" $label $name $place $master $count \
      [expr {$early * 1e9}] [expr {$mean * 1e9}] [expr {$late * 1e9}]]
    set low [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
  }
  puts [format "%s: all subtrees %.3f to %.3f ns, %.3f ns apart, the SRAMs counted %.3f ns later" $label \
    [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}] [expr {$::clock_sram_lead * 1e9}]]
  lassign $::clock_match_range low high
  puts [format "%s: all clock pins, late at the slow corner: %.3f to %.3f ns, skew %.3f ns" $label [expr {$low * 1e9}] \
    [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
}

# the aim: the middle of the subtrees that hang straight on a tap (the two largest clock gates), which no ladder moves;
# with none, the middle of all subtrees' middles
proc clock_match_aim {spans} {
  set low ""
  set high ""
  dict for {name span} $spans {
    if {![string match clkbuf_entry_* $name]} {
      lassign $span count early mean late
      set low [expr {$low eq "" ? $early : min($low, $early)}]
      set high [expr {$high eq "" ? $late : max($high, $late)}]
    }
  }
  if {$low eq ""} {
    set middles [lsort -real [lmap {name span} $spans {expr {([lindex $span 1] + [lindex $span 3]) / 2}}]]
    return [expr {([lindex $middles 0] + [lindex $middles end]) / 2}]
  }
  return [expr {($low + $high) / 2}]
}

# the rung outputs of each ladder and their late slow arrivals
proc clock_match_ladders {} {
  set block [ord::get_db_block]
  set ladders {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_group_(.+)$} $name -> ladder]} {
      dict set ladders $ladder 0 [clock_match_late [stage_pin $name X] slow]
    } elseif {[regexp {^clkbuf_rung_(.+)_(\d+)$} $name -> ladder rung]} {
      dict set ladders $ladder $rung [clock_match_late [stage_pin $name X] slow]
    }
  }
  dict for {ladder rungs} $ladders {
    for {set rung 0} {$rung < [dict size $rungs]} {incr rung} {
      if {![dict exists $rungs $rung]} {
        error "clock_match: ladder $ladder lacks rung $rung"
      }
    }
  }
  return $ladders
}

# a rung more at the ladder's foot, driven by its last rung
proc clock_match_add_rung {ladder rung} {
  set block [ord::get_db_block]
  set last [expr {$rung - 1}]
  set above [expr {$last == 0 ? "clkbuf_group_$ladder" : "clkbuf_rung_${ladder}_$last"}]
  set inst [$block findInst $above]
  set net [odb::dbNet_create $block clknet_rung_${ladder}_$rung]
  $net setSigType CLOCK
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_rung_${ladder}_$rung]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $cell
  }
  [$cell findITerm A] connect [[$inst findITerm X] getNet]
  [$cell findITerm X] connect $net
  return $net
}

# One matching pass: each entry moves to the rung that brings its subtree's middle nearest the aim, rungs being added
# at a ladder's foot where needed (a rung not yet built counts as the mean rung delay of its ladder), and an entry still
# more than 25 ps off after the move takes one size stronger or weaker, about 40 ps. A subtree within slack of the aim
# stays as it is, so that later passes settle. Returns the number of changes.
proc clock_match_pass {label spans aim slack} {
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set ladders [clock_match_ladders]
  set changes 0
  dict for {name span} $spans {
    if {![string match clkbuf_entry_* $name]} {
      continue
    }
    lassign $span count early mean late
    set middle [expr {($early + $late) / 2}]
    if {abs($middle - $aim) <= $slack} {
      continue
    }
    lassign [clock_match_rung $name] ladder current
    set rungs [dict get $ladders $ladder]
    set built [dict size $rungs]
    set step [expr {$built > 1 ? ([dict get $rungs [expr {$built - 1}]] - [dict get $rungs 0]) / ($built - 1) : 0.12e-9}]
    set best $current
    set best_error [expr {abs($middle - $aim)}]
    for {set rung 0} {$rung < $built + 3} {incr rung} {
      set time [expr {$rung < $built ? [dict get $rungs $rung] : [dict get $rungs [expr {$built - 1}]] + ($rung - $built + 1) * $step}]
      set error [expr {abs($middle + $time - [dict get $rungs $current] - $aim)}]
      if {$error < $best_error - 0.01e-9} {
        set best $rung
        set best_error $error
      }
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$best != $current} {
      for {set rung $built} {$rung <= $best} {incr rung} {
        clock_match_add_rung $ladder $rung
        dict set rungs $rung [expr {[dict get $rungs [expr {$rung - 1}]] + $step}]
        dict set ladders $ladder $rungs
        set built [dict size $rungs]
      }
      set iterm [$inst findITerm A]
      $iterm disconnect
      $iterm connect [$block findNet [expr {$best == 0 ? "clknet_group_$ladder" : "clknet_rung_${ladder}_$best"}]]
      incr changes
    }
    set residual [expr {$aim - ($middle + [dict get $rungs $best] - [dict get $rungs $current])}]
    set size [lsearch $sizes $master]
    if {$residual > 0.025e-9 && $size > 0} {
      incr size -1
    } elseif {$residual < -0.025e-9 && $size < [llength $sizes] - 1} {
      incr size
    }
    if {[lindex $sizes $size] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
      incr changes
    }
    if {$best != $current || [lindex $sizes $size] ne $master} {
      puts [format "%s: %s from %s rung %d %s to rung %d %s, its middle at %.3f ns against an aim of %.3f ns" $label \
        $name $ladder $current $master $best [lindex $sizes $size] [expr {$middle * 1e9}] [expr {$aim * 1e9}]]
    }
  }
  return $changes
}

# rungs below a ladder's lowest used rung are taken out
proc clock_match_prune {label} {
  set block [ord::get_db_block]
  set used {}
  set built {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_entry_* $name]} {
      lassign [clock_match_rung $name] ladder rung
      dict set used $ladder [expr {[dict exists $used $ladder] ? max($rung, [dict get $used $ladder]) : $rung}]
    } elseif {[regexp {^clkbuf_rung_(.+)_(\d+)$} $name -> ladder rung]} {
      dict set built $ladder [expr {[dict exists $built $ladder] ? max($rung, [dict get $built $ladder]) : $rung}]
    }
  }
  set removed 0
  dict for {ladder last} $built {
    set keep [expr {[dict exists $used $ladder] ? [dict get $used $ladder] : 0}]
    for {set rung $last} {$rung > $keep} {incr rung -1} {
      set net [$block findNet clknet_rung_${ladder}_$rung]
      if {[llength [$net getITerms]] > 1} {
        error "clock_match: clknet_rung_${ladder}_$rung still drives [expr {[llength [$net getITerms]] - 1}] pins"
      }
      odb::dbInst_destroy [$block findInst clkbuf_rung_${ladder}_$rung]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "$label: $removed unused rungs taken out"
}

# each entry's input net and master
proc clock_match_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_entry_* [$inst getName]]} {
      dict set state [$inst getName] [list [[[$inst findITerm A] getNet] getName] [[$inst getMaster] getName]]
    }
  }
  return $state
}

proc clock_match_restore {state} {
  set block [ord::get_db_block]
  set changes 0
  dict for {name entry} $state {
    lassign $entry net_name master
    set inst [$block findInst $name]
    set iterm [$inst findITerm A]
    if {[[$iterm getNet] getName] ne $net_name} {
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
      incr changes
    }
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr changes
    }
  }
  return $changes
}

# Matching in passes on global-route estimates, each pass's changes routed again. Entries share their rung's net, so a
# resize or a move shifts its neighbours a little and a pass can end further apart than the one before; the state with
# the least skew over all clock pins (late, slow corner) is kept. Unused rungs are then taken out.
proc clock_match_run {passes} {
  estimate_parasitics -global_routing
  set spans [clock_match_spans]
  clock_match_print clock_before $spans
  lassign $::clock_match_range low high
  set best_skew [expr {$high - $low}]
  set best_state [clock_match_state]
  set best_pass before
  for {set pass 0} {$pass < $passes} {incr pass} {
    set aim [clock_match_aim $spans]
    global_route -start_incremental
    set changes [clock_match_pass clock_pass_$pass $spans $aim [expr {$pass == 0 ? 0.0 : 0.04e-9}]]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set spans [clock_match_spans]
    clock_match_print clock_after_$pass $spans
    lassign $::clock_match_range low high
    if {$high - $low < $best_skew} {
      set best_skew [expr {$high - $low}]
      set best_state [clock_match_state]
      set best_pass $pass
    }
    if {$changes == 0} {
      break
    }
  }
  global_route -start_incremental
  set restored [clock_match_restore $best_state]
  puts [format "clock_match: kept the state after pass %s, skew %.3f ns; %d changes to restore it" $best_pass \
    [expr {$best_skew * 1e9}] $restored]
  clock_match_prune clock_match
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set spans [clock_match_spans]
  clock_match_print clock_matched $spans
  return $spans
}
