source [file join [file dirname [info script]] check_procs.tcl]

set failures {}
proc miss {message} {
  lappend ::failures $message
}

# Anything that cannot be read or computed fails the check as well.
set database build/bte/4_place.odb
if {[info exists ::env(BTE_BUILD)]} {
  set database $::env(BTE_BUILD)/4_place.odb
}
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
set code [catch {
  if {![file readable $database]} {
    error "cannot read $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [box_microns $die] - - die_x1 die_y1
  lassign [box_microns $core] core_x0 core_y0 core_x1 core_y1
  set halo 20.0

  # outline
  set aspect [expr {$die_x1 / $die_y1}]
  if {abs($aspect - 1.5) > 0.01} {
    miss [format "outline: die %.2f x %.2f um is not 3:2 (%.3f)" $die_x1 $die_y1 $aspect]
  }

  # macros by role: master, name, orientation
  set roles {
    bank_l      RM_IHPSG13_1P_256x64_c2_bm_bist {*beam_banks*banks?0?*}       R0
    bank_r      RM_IHPSG13_1P_256x64_c2_bm_bist {*beam_banks*banks?1?*}       R0
    bank_u      RM_IHPSG13_1P_256x64_c2_bm_bist {*beam_banks*banks?2?*}       MX
    bank_d      RM_IHPSG13_1P_256x64_c2_bm_bist {*beam_banks*banks?3?*}       MX
    reciprocal  RM_IHPSG13_1P_256x16_c2_bm_bist {*monopulse*reciprocal_table*} MX
    angle_state RM_IHPSG13_1P_64x64_c2_bm_bist  {*angle_loop*state_memory*}   R0
    rounded     RM_IHPSG13_1P_256x64_c2_bm_bist {*tap_sender*}                R0
    capture_a   RM_IHPSG13_1P_256x48_c2_bm_bist {*capture*capture_a*}         R0
    capture_b   RM_IHPSG13_1P_256x48_c2_bm_bist {*capture*capture_b*}         R0
    taps_i      RM_IHPSG13_1P_256x48_c2_bm_bist {*lms*taps_i*}                MX
    taps_q      RM_IHPSG13_1P_256x48_c2_bm_bist {*lms*taps_q*}                MX
  }
  set macros [macro_instances $block]
  foreach {role master pattern orientation} $roles {
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro $role: [llength $found] instances of $master match $pattern"
    }
    set inst [lindex $found 0]
    lassign [box_microns [$inst getBBox]] x0($role) y0($role) x1($role) y1($role)
    if {[$inst getOrient] ne $orientation} {
      miss "macro $role: orientation [$inst getOrient], expected $orientation"
    }
    if {![$inst isFixed]} {
      miss "macro $role: not fixed"
    }
  }
  if {[llength $macros] != [llength $roles] / 4} {
    miss "macros: [llength $macros] in the design, [expr {[llength $roles] / 4}] expected"
  }

  # macro rows, from the north edge; a tolerance of one track for the grid
  set track 0.5
  proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
  }
  foreach {role edge} {bank_l north bank_r north taps_i south taps_q south} {
    set y [expr {$edge eq "north" ? $y1($role) : $y0($role)}]
    set target [expr {$edge eq "north" ? $core_y1 : $core_y0}]
    if {![near $y $target $track]} {
      miss "macro $role: not flush with the $edge edge of the core"
    }
  }
  foreach role {bank_l bank_u angle_state capture_a taps_i} {
    if {![near $x0($role) $core_x0 $track]} {
      miss "macro $role: not at the west edge of the core"
    }
  }
  foreach role {bank_r capture_b taps_q} {
    if {![near $x1($role) $core_x1 $track]} {
      miss "macro $role: not at the east edge of the core"
    }
  }
  foreach {row members} {n1 {bank_l bank_r} n2 {bank_u reciprocal bank_d} s2 {capture_a capture_b} s1 {taps_i taps_q}} {
    foreach role [lrange $members 1 end] {
      if {![near $y0($role) $y0([lindex $members 0]) $track]} {
        miss "macro $role: not in row [string toupper $row] with [lindex $members 0]"
      }
    }
  }
  set east_setback [expr {$core_x1 - $x1(rounded)}]
  if {$east_setback < 120.0 || $east_setback > 180.0} {
    miss [format "macro rounded: %.1f um from the east edge, expected about 150" $east_setback]
  }
  foreach {upper lower} {bank_l bank_u bank_u angle_state bank_u rounded angle_state capture_a capture_a taps_i} {
    if {$y0($upper) < $y1($lower) + $halo - $track} {
      miss "macro $upper: less than a halo above $lower"
    }
  }
  if {$x1(angle_state) > $x1(bank_u) + $track} {
    miss "macro angle_state: not under bank U"
  }
  if {$x0(reciprocal) < $x1(bank_u) + 2 * $halo || $x0(bank_d) < $x1(reciprocal) + 2 * $halo} {
    miss "row N2: a gap between its macros is narrower than two halos"
  }
  set grid [$tech getManufacturingGrid]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      miss "macro [$inst getName]: off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      miss "macro [$inst getName]: outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        miss "macro [$inst getName]: overlaps [$other getName]"
      }
    }
  }

  # keep-outs: halos free of cells, the corridor softly blocked outside its register stages
  set tracking [list $y1(bank_u) $y0(bank_l)]
  set spine [list $y1(capture_a) $y0(bank_u)]
  set training [list $y1(taps_i) $y0(capture_a)]
  set corridor {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend corridor [$blockage getBBox]
    }
  }
  if {[llength $corridor] != 1} {
    error "corridor: [llength $corridor] soft placement blockages, one expected"
  }
  set corridor [lindex $corridor 0]
  lassign [box_microns $corridor] corridor_x0 corridor_y0 corridor_x1 corridor_y1
  if {$corridor_y1 > ($core_y0 + $core_y1) / 2 || $corridor_y0 < [lindex $spine 0] + $halo - $track} {
    miss "corridor: not in the lower half of the spine"
  }
  if {$corridor_y1 - $corridor_y0 < 100.0 - $track} {
    miss [format "corridor: %.1f um high, at least 100 um expected" [expr {$corridor_y1 - $corridor_y0}]]
  }
  if {$corridor_x1 - $corridor_x0 < 0.7 * ($core_x1 - $core_x0)} {
    miss "corridor: the blockage covers less than 70% of the core's width"
  }
  foreach role [array names x0] {
    set keepout($role) [list [expr {$x0($role) - $halo + $track}] [expr {$y0($role) - $halo + $track}] \
      [expr {$x1($role) + $halo - $track}] [expr {$y1($role) + $halo - $track}]]
  }
  set area [dict create total 0.0]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]] \
      || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    incr cells
    lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
    foreach role [array names keepout] {
      lassign $keepout($role) kx0 ky0 kx1 ky1
      if {$cx1 > $kx0 && $cx0 < $kx1 && $cy1 > $ky0 && $cy0 < $ky1} {
        miss "halo of $role: holds [$inst getName]"
      }
    }
    set cell_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    dict set area total [expr {[dict get $area total] + $cell_area}]
    set channel ""
    if {$y >= $corridor_y0 && $y < $corridor_y1} {
      set channel [expr {$x >= $corridor_x0 && $x < $corridor_x1 ? "corridor" : "stages"}]
    } elseif {$y >= [lindex $tracking 0] && $y < [lindex $tracking 1]} {
      set channel tracking
    } elseif {$y >= [lindex $spine 0] && $y < [lindex $spine 1]} {
      set channel spine
    } elseif {$y >= [lindex $training 0] && $y < [lindex $training 1]} {
      set channel training
    }
    if {$channel ne ""} {
      if {![dict exists $area $channel]} {
        dict set area $channel 0.0
      }
      dict set area $channel [expr {[dict get $area $channel] + $cell_area}]
    }
  }
  if {$cells == 0} {
    error "no standard cells in $database"
  }

  # free row area of each band
  proc row_area {block x0 y0 x1 y1} {
    set free 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dx [expr {min($x1, [micron [$box xMax]]) - max($x0, [micron [$box xMin]])}]
      set dy [expr {min($y1, [micron [$box yMax]]) - max($y0, [micron [$box yMin]])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free + $dx * $dy}]
      }
    }
    return $free
  }
  set free(tracking) [row_area $block $core_x0 [lindex $tracking 0] $core_x1 [lindex $tracking 1]]
  set free(training) [row_area $block $core_x0 [lindex $training 0] $core_x1 [lindex $training 1]]
  set free(corridor) [row_area $block $corridor_x0 $corridor_y0 $corridor_x1 $corridor_y1]
  set free(stages) [expr {[row_area $block $core_x0 $corridor_y0 $core_x1 $corridor_y1] - $free(corridor)}]
  set free(spine) [expr {[row_area $block $core_x0 [lindex $spine 0] $core_x1 [lindex $spine 1]] - $free(corridor) - $free(stages)}]

  # utilization: cells without fill and decap, and macros, over the core
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [micron [$box getDX]] * [micron [$box getDY]]}]
  }
  set utilization [expr {100.0 * ([dict get $area total] + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  puts [format "utilization: %.1f%%" $utilization]
  if {$utilization < 47.0 || $utilization > 54.0} {
    miss [format "utilization: %.1f%% of the core, 47 to 54%% expected at placement" $utilization]
  }
  foreach {channel low high} {tracking 35 75 spine 20 75 training 35 75 stages 10 80 corridor 0 10} {
    set used 0.0
    if {[dict exists $area $channel]} {
      set used [dict get $area $channel]
    }
    set density [expr {100.0 * $used / max($free($channel), 1.0)}]
    puts [format "density: %-8s %5.1f%%" $channel $density]
    if {$density < $low || $density > $high} {
      miss [format "density: %s at %.1f%%, %d to %d%% expected" $channel $density $low $high]
    }
  }

  # pins
  set mid [expr {$die_y1 / 2}]
  set pass {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$port getBPins]
    if {[llength $pins] != 1} {
      miss "pin $name: [llength $pins] shapes"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2}]
    set y [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2}]
    set side [pin_side $box $die]
    if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
      miss "pin $name: on $layer, above Metal5"
    }
    if {$side eq "east" && $y > $mid} {
      miss "pin $name: in the north half of the east edge, which is kept free"
    }
    switch -glob $name {
      soft_in_* - soft_out_* {
        set expected [expr {[string match soft_in_* $name] ? "west" : "east"}]
        if {$side ne $expected} {
          miss "pin $name: on the $side edge, expected $expected"
        }
        if {$y < $corridor_y0 || $y > $corridor_y1} {
          miss "pin $name: outside the corridor's height"
        }
        if {$layer ni {Metal3 Metal5}} {
          miss "pin $name: on $layer"
        }
        dict lappend pass $side [list $y [regsub {^soft_(in|out)_} $name {}] $layer]
      }
      pil_* - steer_* {
        if {$side ne "north" || $x < $x1(bank_l) || $x > $x0(bank_r)} {
          miss "pin $name: not on the north edge between banks L and R"
        }
      }
      tap_* {
        if {$side ne "south" || $x < ($x1(taps_i) + $x0(taps_q)) / 2 || $x > $x0(taps_q)} {
          miss "pin $name: not on the south edge in the east half of the gap between the working taps"
        }
      }
      default {
        if {$side ne "south" || $x < $x1(taps_i) || $x > $x0(taps_q)} {
          miss "pin $name: not on the south edge between the working taps"
        }
      }
    }
  }
  foreach side {west east} {
    if {![dict exists $pass $side]} {
      error "pins: no pass-through pins on the $side edge"
    }
    set order($side) {}
    set layers($side) {}
    foreach entry [lsort -real -index 0 [dict get $pass $side]] {
      lappend order($side) [lindex $entry 1]
      lappend layers($side) [lindex $entry 2]
    }
  }
  if {$order(west) ne $order(east)} {
    miss "pins: the pass-through order differs between the west and east edges"
  }
  if {$layers(west) ne $layers(east)} {
    miss "pins: the pass-through layers differ between the west and east edges"
  }
  foreach layer [lrange $layers(west) 1 end] previous [lrange $layers(west) 0 end-1] {
    if {$layer eq $previous} {
      miss "pins: neighbouring pass-through pins share $layer"
      break
    }
  }

  # port and read registers at their pins
  set port_bound 200.0
  set macro_bound 60.0
  set tap_region [$block findRegion tap]
  if {$tap_region eq "NULL"} {
    error "distance: the database has no tap region"
  }
  set distances [register_distances $block $macros $tap_region $port_bound $macro_bound]
  dict for {group entries} $distances {
    if {[llength $entries] == 0} {
      miss "distance: no registers found at the pins of $group"
      continue
    }
    lassign [lindex [lsort -real -index 0 $entries] end] worst register pin bound
    set register [string map {\\ {}} $register]
    puts [format "distance: %-42s %3d registers, worst %6.1f um (%s to %s), at most %.0f um" $group \
      [llength $entries] $worst $register $pin $bound]
    if {$worst > $bound} {
      miss [format "distance: %s is %.1f um from %s, more than %.0f um" $register $worst $pin $bound]
    }
  }

  # scan chains: each scan input reaches its scan output through scan flops, with buffers allowed between them
  set on_chain {}
  for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || $out eq "NULL"} {
      error "scan: port scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    set net [$port getNet]
    set length 0
    while {$net ne "NULL" && $net ne [$out getNet]} {
      # the next scan input on this net or behind its buffers
      set found {}
      set nets [list $net]
      while {[llength $nets] > 0 && [llength $found] == 0} {
        set behind {}
        foreach candidate $nets {
          if {$candidate eq [$out getNet] && $candidate ne $net} {
            set found [list $candidate]
            break
          }
          foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdfrbp_* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
              lappend found $inst
            } elseif {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
              lappend behind [[$inst findITerm X] getNet]
            }
          }
        }
        set nets $behind
      }
      if {[llength $found] != 1} {
        set net "NULL"
        break
      }
      set next [lindex $found 0]
      if {[string match *dbNet* $next]} {
        set net $next
        break
      }
      dict incr on_chain $next
      incr length
      if {$length > 100000} {
        error "scan: chain $index loops"
      }
      set net [[$next findITerm Q] getNet]
    }
    if {$net eq "NULL" || $length == 0} {
      miss "scan: chain $index does not reach scan_out\[$index\]"
    }
    set chain_length($index) $length
  }
  puts "scan: chains of [join [lmap index [lsort -integer [array names chain_length]] {set chain_length($index)}] {, }] flops"
  set core_chains {}
  for {set index 0} {$index < 7} {incr index} {
    lappend core_chains $chain_length($index)
  }
  set longest [tcl::mathfunc::max {*}$core_chains]
  set shortest [tcl::mathfunc::min {*}$core_chains]
  if {$longest > 1.05 * $shortest} {
    miss "scan: core chains of $shortest to $longest flops differ by more than 5%"
  }
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
      miss "scan: [$inst getName] is on no chain"
    }
  }
  dict for {inst count} $on_chain {
    if {$count > 1} {
      miss "scan: [$inst getName] is on $count chains"
    }
  }

  # routing layers: signals and clocks on Metal2 to Metal5, supplies up to TopMetal1
  set top [$block getMaxRoutingLayer]
  set bottom [$block getMinRoutingLayer]
  set metal5 [[$tech findLayer Metal5] getRoutingLevel]
  if {$top != $metal5 || $bottom < 1} {
    miss "routing: signal layers $bottom to $top, expected up to Metal5 ($metal5)"
  }
  if {[$block getMaxLayerForClock] > $metal5} {
    miss "routing: clock layers reach above Metal5"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          miss "routing: [$net getName] has a wire on TopMetal2"
          break
        }
      }
    }
  }
} message]

if {$code} {
  lappend failures "cannot check: $message"
}
set failures [lsort -unique $failures]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
exit 0
