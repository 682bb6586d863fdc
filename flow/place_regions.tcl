set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48
set halo 20.0

# A region gets twice the cell area of its registers, which leaves room for their wiring and for legalization. The
# pass-through stages get three times, because each of their registers also has its port buffer in the fence, and 388
# wires leave each corridor end: at half the area the west end overflowed in global routing.
set fill 0.5
set passthrough_fill 0.33

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return register
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
    return buffer
  }
  return gate
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers whose D a net reaches through buffers and at most one gate, with the gates passed on the way
proc registers_after {net {gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [cell_kind $inst] {
      register {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      }
      buffer - gate {
        set passed [expr {$gates + ([cell_kind $inst] eq "gate")}]
        set next [output_net $inst]
        if {$passed <= 1 && $next ne "NULL" && [llength [$next getBTerms]] == 0} {
          set behind [registers_after $next $passed]
          if {[llength $behind] > 0 && [cell_kind $inst] eq "gate"} {
            lappend found $inst
          }
          lappend found {*}$behind
        }
      }
    }
  }
  return $found
}

# the register whose Q drives a net, through buffers and at most one gate
proc register_before {net {gates 0}} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  switch [cell_kind $inst] {
    register {
      return [list $inst]
    }
    buffer - gate {
      set passed [expr {$gates + ([cell_kind $inst] eq "gate")}]
      if {$passed > 1} {
        return {}
      }
      set found {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
          lappend found {*}[register_before [$iterm getNet] $passed]
        }
      }
      if {[llength $found] > 0 && [cell_kind $inst] eq "gate"} {
        lappend found $inst
      }
      return $found
    }
  }
  return {}
}

proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# port registers by interface
# The tap registers come before the others, so that a register on two interfaces is placed for the tap bus.
set interfaces {
  tap              {tap_*}
  passthrough_west {soft_in_*}
  passthrough_east {soft_out_*}
  pilot            {pil_*}
  steering         {steer_*}
  apb              {apb_*}
}
set member_of {}
set target_of {}
set members {}
set pins {}
foreach {name patterns} $interfaces {
  dict set members $name {}
  dict set pins $name {}
  foreach port [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$port getNet] eq "NULL"} {
      continue
    }
    if {[$port getIoType] eq "INPUT"} {
      set found [registers_after [$port getNet]]
    } else {
      set found [register_before [$port getNet]]
    }
    if {[llength $found] > 0} {
      dict lappend pins $name [pin_center $port]
    }
    foreach inst $found {
      if {![dict exists $member_of $inst]} {
        dict set member_of $inst $name
        dict set target_of $inst [pin_center $port]
        dict lappend members $name $inst
      }
    }
  }
  if {[llength [dict get $members $name]] == 0} {
    error "place_regions: no registers at the $name ports"
  }
}

# read registers of each SRAM
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set read_side {}
foreach macro $macros {
  set name read:[string map {\\ {}} [$macro getName]]
  dict set members $name {}
  set pin_ys {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend pin_ys [expr {$y / double($dbu)}]
    foreach inst [registers_after [$iterm getNet]] {
      if {![dict exists $member_of $inst]} {
        dict set member_of $inst $name
        dict set target_of $inst [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        dict lappend members $name $inst
      }
    }
  }
  if {[llength [dict get $members $name]] == 0} {
    error "place_regions: no read registers at [$macro getName]"
  }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set read_side $name [expr {[tcl::mathfunc::max {*}$pin_ys] < $middle ? "south" : "north"}]
  dict set read_macro $name $macro
}

# geometry helpers
proc snap_row {y direction} {
  set rows [expr {($y - $::core_y0) / $::row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$::core_y0 + $rows * $::row_height}]
}

proc snap_site {x direction} {
  set sites [expr {($x - $::core_x0) / $::site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}

proc members_area {name} {
  set area 0.0
  foreach inst [dict get $::members $name] {
    set area [expr {$area + [cell_area $inst]}]
  }
  return $area
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# macro keep-outs, to which every region box is added as it is made
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
set region_boxes {}
proc add_region {name boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $::core_x0 - 1e-6 || $y0 < $::core_y0 - 1e-6 || $x1 > $::core_x1 + 1e-6 || $y1 > $::core_y1 + 1e-6} {
      error "place_regions: a box of $name leaves the core: $box"
    }
    foreach keepout $::keepouts {
      if {[overlaps $box $keepout]} {
        error "place_regions: a box of $name overlaps a macro keep-out or another region: $box and $keepout"
      }
    }
  }
  lappend ::keepouts {*}$boxes
  dict set ::region_boxes $name $boxes
}

# read strips along each SRAM's pin edge, three rows or more, outside the halo
dict for {name side} $read_side {
  set box [[dict get $read_macro $name] getBBox]
  set x0 [snap_site [expr {[$box xMin] / double($dbu)}] up]
  set x1 [snap_site [expr {[$box xMax] / double($dbu)}] down]
  set depth [expr {max(3, ceil([members_area $name] / $fill / ($x1 - $x0) / $row_height)) * $row_height}]
  if {$side eq "south"} {
    set top [snap_row [expr {[$box yMin] / double($dbu) - $halo}] down]
    add_region $name [list [list $x0 [expr {$top - $depth}] $x1 $top]]
  } else {
    set bottom [snap_row [expr {[$box yMax] / double($dbu) + $halo}] up]
    add_region $name [list [list $x0 $bottom $x1 [expr {$bottom + $depth}]]]
  }
}

# tap registers
# They stand beside the rounded-tap macro between its halo and the east edge, just above mid-height, where the ECO
# revision puts the tap pins. The south pins of the base revision are reached through repeaters.
set rounded {}
foreach macro $macros {
  if {[string match *tap_sender* [$macro getName]]} {
    lappend rounded $macro
  }
}
if {[llength $rounded] != 1} {
  error "place_regions: [llength $rounded] macros of the tap sender, one expected"
}
set box [[lindex $rounded 0] getBBox]
set tap_x0 [snap_site [expr {[$box xMax] / double($dbu) + $halo}] up]
set tap_y0 [snap_row [expr {[$box yMin] / double($dbu) - $halo}] down]
set depth [expr {ceil([members_area tap] / $fill / ($core_x1 - $tap_x0) / $row_height) * $row_height}]
add_region tap [list [list $tap_x0 $tap_y0 $core_x1 [expr {$tap_y0 + $depth}]]]

# pilot, steering and apb registers, inward from their pins, in a box at least twice as wide as it is deep
foreach name {pilot steering apb} {
  set xs [lmap pin [dict get $pins $name] {lindex $pin 0}]
  set ys [lmap pin [dict get $pins $name] {lindex $pin 1}]
  set needed [expr {[members_area $name] / $fill}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 20.0, sqrt(2 * $needed))}]
  set middle [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set x0 [snap_site [expr {$middle - $width / 2}] down]
  set x1 [snap_site [expr {$middle + $width / 2}] up]
  set depth [expr {max(4, ceil($needed / ($x1 - $x0) / $row_height)) * $row_height}]
  if {[tcl::mathfunc::min {*}$ys] > $core_y1} {
    add_region $name [list [list $x0 [expr {$core_y1 - $depth}] $x1 $core_y1]]
  } elseif {[tcl::mathfunc::max {*}$ys] < $core_y0} {
    add_region $name [list [list $x0 $core_y0 $x1 [expr {$core_y0 + $depth}]]]
  } else {
    error "place_regions: the $name pins are on neither the north nor the south edge"
  }
}

# pass-through stages
# Each stage fills a staircase at its end of the corridor whose boxes narrow by one step for each step away from the pin
# span, so that no register lies much farther from its own pin than the region is deep. The S2 macro halo lies below
# the corridor, so the stairs climb only upward, and each stops below the first keep-out in its way.
set step [expr {4 * $row_height}]
lassign [[odb::dbStringProperty_find $block channel_corridor] getValue] - corridor_y0 - corridor_y1
foreach name {passthrough_west passthrough_east} {
  set ys [lmap pin [dict get $pins $name] {lindex $pin 1}]
  set span_y1 [snap_row [tcl::mathfunc::max {*}$ys] up]
  set needed [expr {[members_area $name] / $passthrough_fill}]
  set reach [expr {10 * $step}]
  while 1 {
    set boxes {}
    set area 0.0
    set y0 [snap_row $corridor_y0 up]
    set y1 $span_y1
    set width $reach
    while {$width >= $step} {
      if {$name eq "passthrough_west"} {
        set box [list $core_x0 $y0 [snap_site [expr {$core_x0 + $width}] down] $y1]
      } else {
        set box [list [snap_site [expr {$core_x1 - $width}] up] $y0 $core_x1 $y1]
      }
      set blocked 0
      foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
          set blocked 1
        }
      }
      if {$blocked} {
        break
      }
      lappend boxes $box
      set area [expr {$area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
      set y0 $y1
      set y1 [expr {$y1 + $step}]
      set width [expr {$width - $step}]
    }
    if {$area >= $needed} {
      break
    }
    set reach [expr {$reach + $row_height}]
    if {$reach > 100 * $step} {
      error "place_regions: no room for the $name stage"
    }
  }
  add_region $name $boxes
}

# registers into their regions
# Each register is placed at the free spot of its region nearest to its pin and held fixed through global placement,
# with a blockage over the region, because the placer given 17 regions starts its timing-driven repair at the first
# iteration and reverts everything when one region diverges. place.tcl turns the regions into fences afterwards.
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set padding [expr {2 * $site_width}]
set region_blockages {}
dict for {name boxes} $region_boxes {
  set segments {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y < $y1 - 1e-6} {set y [expr {$y + $row_height}]} {
      lappend segments [list $x0 $x1 $y {}]
    }
    lappend region_blockages [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }

  # members in order along their edge
  set targets {}
  foreach inst [dict get $members $name] {
    dict set targets $inst [dict get $target_of $inst]
  }
  set order {}
  dict for {inst target} $targets {
    lappend order [list $inst [expr {[lindex $target 0] + [lindex $target 1]}]]
  }
  set order [lsort -real -index 1 $order]

  foreach entry $order {
    set inst [lindex $entry 0]
    lassign [dict get $targets $inst] target_x target_y
    set width [expr {[[$inst getMaster] getWidth] / double($dbu) + 2 * $padding}]
    set best {}
    set index 0
    foreach segment $segments {
      lassign $segment x0 x1 y taken
      set free_from $x0
      foreach interval [concat [lsort -real -index 0 $taken] [list [list $x1 $x1]]] {
        set free_to [lindex $interval 0]
        if {$free_to - $free_from >= $width - 1e-6} {
          set x [expr {min(max($target_x - $width / 2, $free_from), $free_to - $width)}]
          set x [snap_site $x up]
          if {$x + $width > $free_to + 1e-6} {
            set x [snap_site [expr {$free_to - $width}] down]
          }
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
          if {$x >= $free_from - 1e-6 && ([llength $best] == 0 || $cost < [lindex $best 0])} {
            set best [list $cost $index $x]
          }
        }
        set free_from [expr {max($free_from, [lindex $interval 1])}]
      }
      incr index
    }
    if {[llength $best] == 0} {
      error "place_regions: no room for [$inst getName] in $name"
    }
    lassign $best cost index x
    lassign [lindex $segments $index] x0 x1 y taken
    lappend taken [list $x [expr {$x + $width}]]
    lset segments $index [list $x0 $x1 $y $taken]
    set y_dbu [expr {round($y * $dbu)}]
    $inst setOrient [dict get $row_orient $y_dbu]
    $inst setLocation [expr {round(($x + $padding) * $dbu)}] $y_dbu
    $inst setPlacementStatus FIRM
  }

  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  puts [format "region: %-44s %4d cells %8.0f um2 in %8.0f um2, %d boxes from %.2f %.2f to %.2f %.2f" $name \
    [llength [dict get $members $name]] [members_area $name] $area [llength $boxes] $x0 $y0 $x1 $y1]
}
