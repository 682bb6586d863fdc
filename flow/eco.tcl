set ::clock_tree_built 1
set stage_input 6_2_route.odb
source flow/load.tcl

# repair on the sign-off's parasitics
# Extraction in this session would drop the router's patches and corrupt the wires that it keeps, so the stage reads
# the SPEF of a sign-off run of the routed database instead.
set spef_dir $::env(BTE_BUILD)/eco_signoff/parasitics
if {1} {
  read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
  read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
  report_stage 6_3_before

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
  repair_design -slew_margin 5 -cap_margin 5

  # SRAM clock drivers
  # An SRAM's own clock buffer stands at its tree buffer, up to 400 um from the macro, and its slew at A_CLK can pass the
  # pin's limit. Such a buffer is sized up.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/A_CLK]
    set driver [[[$inst findITerm A_CLK] getNet] getFirstOutput]
    set slew [get_property $pin slew_max]
    if {$slew > 0.25} {
      replace_cell [sta::find_instance [[$driver getInst] getName]] sg13g2_buf_16
      puts [format "eco: %s drives A_CLK of %s at %.3f ns, now buf_16" [[$driver getInst] getName] [$inst getName] $slew]
    }
  }
  repair_timing -setup -setup_margin 0.02 -repair_tns 100
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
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
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/6_3_congestion.rpt
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  puts [format "eco: %d cells added, %d nets routed again" $added [dict size $touched]]

  detailed_route -output_drc $reports/6_3_route_drc.rpt -droute_end_iter 64 -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $reports/6_3_route_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
  }
  check_antennas -report_file $reports/6_3_antennas.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose -report_file_name $reports/6_3_eco_check.rpt
  puts [format "runtime: eco %d s" [expr {[clock seconds] - $start}]]
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

write_db $::env(BTE_BUILD)/6_final.odb
write_def $::env(BTE_BUILD)/6_final.def
write_verilog $::env(BTE_BUILD)/6_final.v

# picture
set picture $::env(BTE_BUILD)/6_final.png
save_image -width 800 -display_option {Rows/* false} -display_option {Tracks/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Layers/TopMetal1 false} $picture.full.png
set converter [open $picture.py w]
puts $converter "import pya"
puts $converter "image = pya.QImage('$picture.full.png')"
puts $converter "image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither).save('$picture', 'PNG', 0)"
close $converter
exec klayout -b -r $picture.py
file delete $picture.full.png $picture.py
