# libraries, database and constraints for the stages after placement
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BTE_BUILD)/$stage_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BTE_BUILD)/reports
file mkdir $reports

# A name in the SDC that matches nothing fails the stage.
set sdc_misses {}
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::sdc_misses "STA-$id $message"
  }
  utl::warn STA $id $message
}
if {![info exists stage_sdc]} {
  set stage_sdc $::env(FUNC_SDC)
}
read_sdc $stage_sdc
if {[llength $sdc_misses] > 0} {
  error "the constraints name objects that do not exist:\n[join $sdc_misses \n]"
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# Clock nets run on Metal4 and Metal5, whose resistance is a quarter of Metal2's, and are estimated so.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_*
  sg13g2_sdfbbp_1}]

# an instance pin by the database's name
proc stage_pin {instance pin} {
  set found [sta::find_pin $instance/$pin]
  if {$found eq "NULL"} {
    set found [sta::find_pin [string map {[ \\[ ] \\]} $instance]/$pin]
  }
  if {$found eq "NULL"} {
    error "no pin $instance/$pin"
  }
  return $found
}

# a net by the database's name
proc stage_net {name} {
  set found [sta::find_net $name]
  if {$found eq "NULL"} {
    set found [sta::find_net [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    error "no net $name"
  }
  return $found
}

proc report_stage {stage} {
  report_checks -scenes slow -path_delay max -group_path_count 20 -format full -fields {slew capacitance fanout} \
    > $::reports/${stage}_setup.rpt
  report_checks -scenes fast -path_delay min -group_path_count 20 -format full -fields {slew capacitance fanout} \
    > $::reports/${stage}_hold.rpt
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts [format "timing: %s corner setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the clock input of a tree cell
proc clock_input {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
}

# repair buffers into the fences of their loads
# Repair and hold buffers join no fence, so legalization put the hold buffers of the pass-through inputs up to 200 um
# from their registers, and their wires were the load misses of the first ECO round in the closing run. Before each
# legalization, a buffer or delay cell whose loads all lie in one fence joins it, and chains join from the loads back.
# Locked cells keep their place and join nothing. The pass-through stages are left out: with 231 more buffers and delay
# cells in the west stage and 424 more in the east one, global routing overflowed at both corridor ends (42 gcells by
# one track, and GRT-0116 stopped the stage), where 388 wires already leave each end.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  while {1} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {LOCKED FIRM COVER}
        || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set groups {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set group [[$iterm getInst] getGroup]
          lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && [lindex $groups 0] ne "" && ![string match passthrough_* [lindex $groups 0]]} {
        [$block findGroup [lindex $groups 0]] addInst $inst
        incr added
      }
    }
    incr joined $added
    if {$added == 0} {
      break
    }
  }
  puts "fences: $joined buffers joined the fences of their loads"
}
