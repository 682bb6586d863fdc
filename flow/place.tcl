define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BTE_BUILD)/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BTE_BUILD)/reports
file mkdir $reports

# constraints
# A name in the SDC that matches nothing fails the stage.
set sdc_misses {}
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::sdc_misses "STA-$id $message"
  }
  utl::warn STA $id $message
}
read_sdc $::env(FUNC_SDC)
if {[llength $sdc_misses] > 0} {
  error "place: the constraints name objects that do not exist:\n[join $sdc_misses \n]"
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Repair keeps every flop the scan flop that the chains are stitched from.
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_*
  sg13g2_sdfbbp_1}]

# port and read registers at their pins
source flow/place_regions.tcl

# global placement
# Routability-driven placement took 15 of its 19 minutes here and is left to the routing stages, which see congestion
# from the real router.
set start [clock seconds]
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1
set global_seconds [expr {[clock seconds] - $start}]

# fences in place of the blockages that kept the regions free
foreach blockage $region_blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
}

# tap bus repeaters
# The tap registers stand about 1.5 mm from the base revision's pins, so a buf_8 beside each one drives the long wire in
# its place and joins the tap region. Timing-driven placement may already have buffered the wire further on.
set tap_group [$block findGroup tap]
foreach register [dict get $members tap] {
  set net [[$register findITerm Q] getNet]
  lassign [$register getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name tap_repeater \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $tap_group addInst [[$net getFirstOutput] getInst]
}


# scan chains by location
source flow/scan_stitch.tcl

# port buffers
# The sign-off wants a buffer at every port that switches. A port with a fenced register behind it gets its buffer
# beside that register, in the register's fence; any other port gets its buffer at the pin. Stacked at the pins, the
# 194 buffers of the pass-through's west end stood in a column in front of the stage and overflowed global routing
# there (runs/global_route_corridor.rst). The clock pins get their root buffers in the tree stage and the reset pins
# theirs in the reset stage, which finds its synchronizers through the bare reset and test_mode nets.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk pclk rst_n presetn test_mode} || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  set group NULL
  foreach iterm $iterms {
    if {[[$iterm getInst] getGroup] ne "NULL"} {
      set group [[$iterm getInst] getGroup]
      lassign [[$iterm getInst] getLocation] register_x register_y
      set x [expr {$register_x / double($dbu)}]
      set y [expr {$register_y / double($dbu)}]
      break
    }
  }
  # An output's net may also feed logic inside, such as a scan chain's last flop, so only the port is moved behind
  # the buffer.
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_pin [sta::find_pin [$bterm getName]]
    if {$port_pin eq "NULL"} {
      error "place: no timing pin for port [$bterm getName]"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $port_pin] -location [list $x $y] \
      -buffer_name port_buffer
  } else {
    set timing_net [sta::find_net [$net getName]]
    if {$timing_net eq "NULL"} {
      set timing_net [sta::find_net [string map {[ \\[ ] \\]} [$net getName]]]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $timing_net -location [list $x $y] -buffer_name port_buffer
  }
  if {$group ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      $group addInst [$iterm getInst]
    }
  }
  incr port_buffers
}
puts "place: $port_buffers port buffers"

# electrical repair and legal placement
# One tie cell drives every A_BM pin and every reset pin of the flops without a reset, so each load gets its own.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
estimate_parasitics -placement

# The func case analysis holds scan_en and test_mode constant, and repair leaves a constant net alone, so it is lifted
# around repair to buffer the 7,600 scan-enable loads for shift mode.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
detailed_placement
global_connect
set place_seconds [expr {[clock seconds] - $start}]
check_placement -verbose -report_file_name $reports/4_place_check.rpt
estimate_parasitics -placement

# utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "utilization: cells %.0f um2, macros %.0f um2, core %.0f um2, %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# density of each channel, by the bands that the floorplan recorded
foreach channel {tracking spine corridor training} {
  lassign [[odb::dbStringProperty_find $block "channel_$channel"] getValue] x0 y0 x1 y1
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [$box xMax] / double($dbu)) - max($x0, [$box xMin] / double($dbu))}]
    set dy [expr {min($y1, [$box yMax] / double($dbu)) - max($y0, [$box yMin] / double($dbu))}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free + $dx * $dy}]
    }
  }
  if {$channel eq "spine"} {
    lassign [[odb::dbStringProperty_find $block channel_corridor] getValue] cx0 cy0 cx1 cy1
    set free [expr {$free - ($cx1 - $cx0) * ($cy1 - $cy0)}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {($x + [$master getWidth] / 2) / double($dbu)}]
    set y [expr {($y + [$master getHeight] / 2) / double($dbu)}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    if {$channel eq "spine" && $x >= $cx0 && $x < $cx1 && $y >= $cy0 && $y < $cy1} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  puts [format "density: %-8s %9.0f of %9.0f um2, %5.1f%%" $channel $used $free [expr {100 * $used / max($free, 1.0)}]]
}

# timing at the slow corner
report_checks -scenes slow -path_delay max -group_path_count 20 -format full -fields {slew capacitance fanout} \
  > $reports/4_place_setup.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary
set slow [sta::find_scene slow]
puts [format "timing: slow corner worst slack %.3f ns, tns %.3f ns" \
  [expr {[sta::worst_slack_scene $slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
# tap outputs, about 1.5 mm from their registers
set tap_path [lindex [find_timing_paths -to [get_ports tap_*] -path_delay max -scenes slow] 0]
puts [format "timing: tap outputs worst slack %.3f ns" [get_property $tap_path slack]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "runtime: global placement %d s, placement with repair %d s" $global_seconds $place_seconds]

write_db $::env(BTE_BUILD)/4_place.odb

# picture
# openroad writes full colour, which klayout then reduces to an 8-bit palette to keep the file small
set picture $::env(BTE_BUILD)/4_place.png
save_image -width 800 -display_option {Rows/* false} -display_option {Tracks/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Layers/TopMetal1 false} $picture.full.png
set converter [open $picture.py w]
puts $converter "import pya"
puts $converter "image = pya.QImage('$picture.full.png')"
puts $converter "image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither).save('$picture', 'PNG', 0)"
close $converter
exec klayout -b -r $picture.py
file delete $picture.full.png $picture.py

# stage checks
set failures {}
check_setup -verbose -unconstrained_endpoints > $reports/4_place_unconstrained.rpt
set report [open $reports/4_place_unconstrained.rpt]
set unconstrained [read $report]
close $report
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints, listed in 4_place_unconstrained.rpt"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} && ($net eq "NULL" || [$net getName] ni {VDD VSS})} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}
if {[llength $failures] > 0} {
  file rename -force $::env(BTE_BUILD)/4_place.odb $::env(BTE_BUILD)/4_place_failed.odb
  error "place: [llength $failures] failures\n[join [lsort -unique $failures] \n]"
}
