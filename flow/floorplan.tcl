# design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_verilog $::env(BTE_BUILD)/1_synth.v
link_design bte
read_sdc $::env(FUNC_SDC)

# The scan flops are swapped in before sizing, so that the outline is drawn for the scan netlist. The swap must also come
# before the power grid, which it cannot run on.
source flow/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area of each channel
# Only registers keep their unit's name in the flat netlist. Every other cell joins the unit of the nearest register that
# it drives, found by a search backwards from all registers at once, and what drives no register joins the unit of its
# nearest driver.
set channel_units {
  tracking {*pilot_in* *correlator* *beam_banks* *monopulse*}
  spine {*angle_loop* *capture* *tap_sender* *regs* *apb*}
  training {*lms*}
  corridor {*passthrough*}
}
set macro_area 0.0
set cell_area 0.0
set unlabelled {}
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  set label ""
  if {[string first . [$inst getName]] > 0} {
    dict for {channel patterns} $channel_units {
      foreach pattern $patterns {
        if {[string match $pattern $unit]} {
          set label $channel
        }
      }
    }
  }
  if {$label eq ""} {
    dict set unlabelled $inst 1
  } else {
    set channel_of($inst) $label
    lappend frontier $inst
  }
}

# Clock, reset and enable nets reach many units, so nets of more than 32 pins are not followed.
foreach direction {backward forward} {
  set queue $frontier
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
          continue
        }
        set neighbours {}
        if {$direction eq "backward" && [$iterm isInputSignal]} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            set neighbours [list [$driver getInst]]
          }
        } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            lappend neighbours [$load getInst]
          }
        }
        foreach neighbour $neighbours {
          if {[dict exists $unlabelled $neighbour] && ![info exists channel_of($neighbour)]} {
            set channel_of($neighbour) $channel_of($inst)
            lappend next $neighbour
          }
        }
      }
    }
    set frontier [concat $frontier $next]
    set queue $next
  }
}

set channel_area [dict create tracking 0.0 spine 0.0 training 0.0 corridor 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set channel spine
  if {[info exists channel_of($inst)]} {
    set channel $channel_of($inst)
  }
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
  dict set channel_area $channel [expr {[dict get $channel_area $channel] + $area}]
}
dict for {channel area} $channel_area {
  puts [format "area: %-9s %9.0f um2  %5.1f%%" $channel $area [expr {100.0 * $area / $cell_area}]]
}

# outline
# Fixed at RTL freeze from the first routed pass, whose final layout held 1,257,535 um2 of standard cells (without
# fill) and 827,918 um2 of macros: this core puts that at 52% in a 3:2 die.
set row_height 3.78
set site_width 0.48
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {5132 * $site_width}]
set core_height [expr {432 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um at margins of %.2f and %.2f um, %.1f%% used" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $margin_x $margin_y \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The platform's tracks miss the cells' grid; these follow the site width and the row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros
set macro_roles {
  bank_l      RM_IHPSG13_1P_256x64_c2_bm_bist {*beam_banks*banks?0?*}
  bank_r      RM_IHPSG13_1P_256x64_c2_bm_bist {*beam_banks*banks?1?*}
  bank_u      RM_IHPSG13_1P_256x64_c2_bm_bist {*beam_banks*banks?2?*}
  bank_d      RM_IHPSG13_1P_256x64_c2_bm_bist {*beam_banks*banks?3?*}
  reciprocal  RM_IHPSG13_1P_256x16_c2_bm_bist {*monopulse*reciprocal_table*}
  angle_state RM_IHPSG13_1P_64x64_c2_bm_bist  {*angle_loop*state_memory*}
  rounded     RM_IHPSG13_1P_256x64_c2_bm_bist {*tap_sender*}
  capture_a   RM_IHPSG13_1P_256x48_c2_bm_bist {*capture*capture_a*}
  capture_b   RM_IHPSG13_1P_256x48_c2_bm_bist {*capture*capture_b*}
  taps_i      RM_IHPSG13_1P_256x48_c2_bm_bist {*lms*taps_i*}
  taps_q      RM_IHPSG13_1P_256x48_c2_bm_bist {*lms*taps_q*}
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
foreach {role master pattern} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern for $role"
  }
  set macro($role) [lindex $found 0]
  set macro_width($role) [expr {[[$macro($role) getMaster] getWidth] / double($dbu)}]
  set macro_height($role) [expr {[[$macro($role) getMaster] getHeight] / double($dbu)}]
}
if {$macro_count != [array size macro]} {
  error "floorplan: $macro_count macros in the netlist, [array size macro] placed by role"
}

# channel heights
# Each channel gets the height that gives every channel the same cell density. A channel loses a halo strip to the macro
# row on each side, and the spine also holds its two macros and the pass-through corridor. Logic also fills the gaps
# between the macros of a row, so each channel counts the gaps of the rows beside it, and half of a gap that it shares.
set halo 20.0
set corridor_pins [llength [get_ports soft_in_*]]
set pin_pitch 0.42
set corridor_height [expr {ceil(max(100.0, $corridor_pins * $pin_pitch + 20.0) / $row_height) * $row_height}]
set macro_row_height $macro_height(bank_l)
set channel_budget [expr {$core_height - 4 * $macro_row_height}]

set gap(n1) [expr {$core_width - $macro_width(bank_l) - $macro_width(bank_r) - 2 * $halo}]
set gap(n2) [expr {$core_width - $macro_width(bank_u) - $macro_width(reciprocal) - $macro_width(bank_d) - 5 * $halo}]
set gap(s2) [expr {$core_width - $macro_width(capture_a) - $macro_width(capture_b) - 2 * $halo}]
set gap(s1) [expr {$core_width - $macro_width(taps_i) - $macro_width(taps_q) - 2 * $halo}]
set gap_area(tracking) [expr {($gap(n1) + $gap(n2) / 2) * $macro_row_height}]
set gap_area(spine) [expr {($gap(n2) + $gap(s2)) / 2 * $macro_row_height}]
set gap_area(training) [expr {($gap(s2) / 2 + $gap(s1)) * $macro_row_height}]

set spine_macro_area [expr {($macro_width(angle_state) + $halo) * ($macro_height(angle_state) + $halo) + \
  ($macro_width(rounded) + 2 * $halo) * ($macro_height(rounded) + $halo)}]
set logic_area [expr {[dict get $channel_area tracking] + [dict get $channel_area spine] + [dict get $channel_area training]}]
set fixed_height [expr {6 * $halo + $corridor_height + $spine_macro_area / $core_width}]
set free_area [expr {$core_width * ($channel_budget - $fixed_height) + $gap_area(tracking) + $gap_area(spine) + \
  $gap_area(training)}]
set channel_density [expr {$logic_area / $free_area}]
foreach channel {tracking training} {
  set height [expr {2 * $halo + ([dict get $channel_area $channel] / $channel_density - $gap_area($channel)) / $core_width}]
  set planned($channel) [expr {round($height / $row_height) * $row_height}]
}
set planned(spine) [expr {$channel_budget - $planned(tracking) - $planned(training)}]
puts [format "channels: %.2f um between the four macro rows, cell density %.1f%% at the scan netlist" \
  $channel_budget [expr {100 * $channel_density}]]

# rows of macros, from the south edge
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set s1_y $core_y0
set s2_y [expr {$s1_y + $macro_row_height + $planned(training)}]
set spine_y [expr {$s2_y + $macro_row_height}]
set n2_y [expr {$spine_y + $planned(spine)}]
set n1_y [expr {$core_y1 - $macro_row_height}]
set corridor_y [expr {$spine_y + $halo}]
set east_setback 150.0

# The rounded-tap macro stands back from the east edge for the tap pins of the late change, and bank D stands above it, so
# that both gaps of row N2 lie west of it and open onto the spine.
set rounded_x [expr {$core_x1 - $east_setback - $macro_width(rounded)}]
set n2_gap [expr {($rounded_x - $core_x0 - $macro_width(bank_u) - $macro_width(reciprocal)) / 2}]
set placements [list \
  bank_l      $core_x0                                       $n1_y R0 \
  bank_r      [expr {$core_x1 - $macro_width(bank_r)}]       $n1_y R0 \
  bank_u      $core_x0                                       $n2_y MX \
  reciprocal  [expr {$core_x0 + $macro_width(bank_u) + $n2_gap}] $n2_y MX \
  bank_d      $rounded_x                                     $n2_y MX \
  angle_state $core_x0 [expr {$n2_y - $halo - $macro_height(angle_state)}] R0 \
  rounded     $rounded_x [expr {$n2_y - $halo - $macro_height(rounded)}] R0 \
  capture_a   $core_x0                                       $s2_y R0 \
  capture_b   [expr {$core_x1 - $macro_width(capture_b)}]    $s2_y R0 \
  taps_i      $core_x0                                       $s1_y MX \
  taps_q      [expr {$core_x1 - $macro_width(taps_q)}]       $s1_y MX]
foreach {role x y orientation} $placements {
  # on the site grid horizontally and the track grid vertically, inside the core
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  if {$y + $macro_height($role) > $core_y1} {
    set y [expr {$y - 0.42}]
  }
  place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($role) setPlacementStatus FIRM
  puts [format "macro: %-11s %-32s %8.2f %8.2f %s" $role [[$macro($role) getMaster] getName] $x $y $orientation]
}
if {$corridor_y + $corridor_height > ($core_y0 + $core_y1) / 2} {
  error "floorplan: the corridor reaches above mid-height"
}

# halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# channel bands, kept in the database for the placement reports
proc macro_edge {inst edge} {
  set box [$inst getBBox]
  return [expr {[$box $edge] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set bands [list \
  tracking [macro_edge $macro(bank_u) yMax] [macro_edge $macro(bank_l) yMin] \
  spine    [macro_edge $macro(capture_a) yMax] [macro_edge $macro(bank_u) yMin] \
  training [macro_edge $macro(taps_i) yMax] [macro_edge $macro(capture_a) yMin] \
  corridor $corridor_y [expr {$corridor_y + $corridor_height}]]
foreach {channel low high} $bands {
  odb::dbStringProperty_create $block channel_$channel [list $core_x0 $low $core_x1 $high]
}

# The macros stand on the track grid, so a drawn channel may differ from its planned height by a track at each edge.
foreach {channel low high} [lrange $bands 0 8] {
  set drawn($channel) [expr {$high - $low}]
  if {abs($drawn($channel) - $planned($channel)) > 0.84} {
    error [format "floorplan: the %s channel is drawn %.2f um high, planned %.2f um" $channel $drawn($channel) \
      $planned($channel)]
  }
}
puts [format "channels: tracking %.2f um, spine %.2f um (corridor %.2f um), training %.2f um" \
  $drawn(tracking) $drawn(spine) $corridor_height $drawn(training)]

# pass-through corridor
# Both register stages of the pass-through get regions at the ends of the corridor, and the rest is kept for their wires.
set stage_area [expr {[dict get $channel_area corridor] / 2}]
set stage_width [expr {ceil(1.5 * $stage_area / $corridor_height / 10.0) * 10.0}]
set corridor [odb::dbBlockage_create $block \
  [expr {round(($core_x0 + $stage_width) * $dbu)}] [expr {round($corridor_y * $dbu)}] \
  [expr {round(($core_x1 - $stage_width) * $dbu)}] [expr {round(($corridor_y + $corridor_height) * $dbu)}]]
$corridor setSoft
puts [format "corridor: %.2f to %.2f um high, blocked from %.2f to %.2f um" \
  $corridor_y [expr {$corridor_y + $corridor_height}] [expr {$core_x0 + $stage_width}] [expr {$core_x1 - $stage_width}]]

# pass-through pins
# Both edges carry the bus in one order from south to north, alternating between Metal3 and Metal5 on tracks 0.42 um apart.
set pass_order {}
foreach side {in out} {
  set names {}
  for {set bit 0} {$bit < 192} {incr bit} {
    lappend names soft_${side}_data\[$bit\]
  }
  lappend names soft_${side}_valid soft_${side}_frame
  dict set pass_order $side $names
}
set pins_y [expr {floor(($corridor_y + ($corridor_height - $corridor_pins * $pin_pitch) / 2) / $pin_pitch) * $pin_pitch}]
foreach side {in out} x [list 0 $die_width] {
  set index 0
  foreach name [dict get $pass_order $side] {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$pins_y + $index * $pin_pitch}]] \
      -pin_size {1.0 0.2} -force_to_die_boundary
    incr index
  }
}

# other pins
# Pilot and steering pins share the north gap between banks L and R. In the south gap between the working taps, the tap
# bus is at its east side, the APB in the middle and the clocks, resets and test ports west of it. Each interface keeps
# a span of its own, 2.52 um a pin, so that its registers get a region of their own at the pins.
set north_gap [list [expr {$core_x0 + $macro_width(bank_l) + $halo}] [expr {$core_x1 - $macro_width(bank_r) - $halo}]]
set south_gap [list [expr {$core_x0 + $macro_width(taps_i) + $halo}] [expr {$core_x1 - $macro_width(taps_q) - $halo}]]
set north_middle [expr {([lindex $north_gap 0] + [lindex $north_gap 1]) / 2}]
set south_middle [expr {([lindex $south_gap 0] + [lindex $south_gap 1]) / 2}]
set pilot_span [expr {0.84 * 3 * [llength [get_ports pil_*]]}]
set steer_span [expr {0.84 * 3 * [llength [get_ports steer_*]]}]
set apb_span [expr {0.84 * 3 * [llength [get_ports apb_*]]}]
set tap_west [expr {[lindex $south_gap 1] - 0.84 * 3 * [llength [get_ports tap_*]]}]
set apb_west [expr {$south_middle - $apb_span / 2}]
if {$apb_west + $apb_span > $tap_west - 20} {
  error "floorplan: the APB pins reach the tap pins"
}
set control bottom:[lindex $south_gap 0]-[expr {$apb_west - 20}]
set pin_regions [list \
  pil_*     top:[expr {$north_middle + 40}]-[expr {$north_middle + 40 + $pilot_span}] \
  steer_*   top:[expr {$north_middle - 40 - $steer_span}]-[expr {$north_middle - 40}] \
  tap_*     bottom:$tap_west-[lindex $south_gap 1] \
  apb_*     bottom:$apb_west-[expr {$apb_west + $apb_span}] \
  clk       $control \
  pclk      $control \
  rst_n     $control \
  presetn   $control \
  test_mode $control \
  scan_*    $control]
foreach {pattern region} $pin_regions {
  set_io_pin_constraint -pin_names [get_ports $pattern] -region $region
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ne "SIGNAL" || [string match soft_* $name]} {
    continue
  }
  set covered 0
  foreach {pattern region} $pin_regions {
    if {[string match $pattern $name]} {
      set covered 1
    }
  }
  if {!$covered} {
    error "floorplan: port $name has no pin region"
  }
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks \
  -exclude right:[expr {$die_height / 2}]-$die_height

report_design_area
write_db $::env(BTE_BUILD)/2_floorplan.odb
