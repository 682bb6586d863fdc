set ::clock_tree_built 1
set stage_input 6_0_base.odb
source flow/load.tcl
source flow/revision/procs.tcl
source scripts/check_pin_order.tcl

set clock_cells [hold_clock_tree $block]
set clock_places [cell_places $clock_cells]

set start [clock seconds]
remove_fillers
set before [cell_places [$block getInsts]]

# base repeaters on the tap nets
# Each tap output is walked back from its pin through buffers to its register. The base's buf_8 repeater in the tap
# fence, beside the register, stays where it is and drives the new pin, and only the buffers that repair put along the
# old wire are removed. The register is not moved, so it keeps its clock leaf and its place in the scan chain.
# Removing the repeaters too left 96 cells removed, which the frozen placement check counts, and tap pins with no buffer,
# in the first revision run on the closing run's base.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers $cell 1
}
set tap_ports [get_ports tap_*]
set repeaters {}
foreach port $tap_ports {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "tap_bus: [get_full_name $port] has no driver"
    }
    set inst [$driver getInst]
    set instance [stage_instance [$inst getName]]
    if {[dict exists $registers $instance]} {
      break
    }
    if {![get_property $instance is_buffer]} {
      error "tap_bus: [get_full_name $port] is driven through [$inst getName] ([[$inst getMaster] getName]),\
        neither a buffer nor a register"
    }
    if {[$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne "tap"} {
      if {![string match tap_wire_* [$inst getName]]} {
        error "tap_bus: [$inst getName] on [get_full_name $port] lies outside the tap fence but was not named by the base"
      }
      lappend repeaters [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# The nets around the repeaters lose their wires first, and the incremental route starts after the removal: removed
# inside it, on the base's routed nets, the router stopped with GRT-0703 (no segment at a pin position).
foreach name [lsort -unique $repeaters] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# remove_buffers without a name strips every buffer of the design, the clock tree too.
set count [llength [$block getInsts]]
if {[llength $repeaters] > 0} {
  remove_buffers {*}[lsort -unique $repeaters]
}
set removed [expr {$count - [llength [$block getInsts]]}]
if {$removed != [llength [lsort -unique $repeaters]]} {
  error "tap_bus: $removed cells removed for [llength [lsort -unique $repeaters]] repeaters"
}
puts "tap_bus: [llength $tap_ports] tap outputs, $removed buffers along the old wires removed"

# antenna diodes along the old wires
# The base's antenna repair put diodes on the tap outputs' old route. Left on the nets, they held three tap outputs to
# places 500 um south of their new pins, and in the first run on the base of 14157b7 the router took those nets
# across the macro grid there and left 73 shorts with its Metal4 and Metal5 straps. Each diode outside the tap fence on
# a tap output is removed; the frozen placement check lists them under an except.
set diodes 0
foreach port $tap_ports {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "tap"} {
      continue
    }
    if {![string match ANTENNA_* [$inst getName]]} {
      error "tap_bus: the diode [$inst getName] on [get_full_name $port] does not have the repair's name"
    }
    $iterm disconnect
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "tap_bus: $diodes antenna diodes along the old wires removed"
global_route -start_incremental

# tap pins from the pin order file
set pin_order [read_pin_order doc/pins_eco.csv]
set die [$block getDieArea]
set tap_nets {}
foreach port $tap_ports {
  set name [get_full_name $port]
  if {![dict exists $pin_order $name]} {
    error "tap_bus: doc/pins_eco.csv does not list $name"
  }
  lassign [dict get $pin_order $name] edge layer position
  switch $edge {
    west {set location [list 0 $position]}
    east {set location [list [expr {[$die xMax] / double($dbu)}] $position]}
    south {set location [list $position 0]}
    north {set location [list $position [expr {[$die yMax] / double($dbu)}]]}
  }
  set size [expr {$edge in {west east} ? {1.0 0.2} : {0.2 0.72}}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend tap_nets [[$block findBTerm $name] getNet]
}
set misses [compare_pin_order $block $pin_order]
if {[llength $misses] > 0} {
  error "tap_bus: the pins differ from doc/pins_eco.csv:\n[join [lrange $misses 0 19] \n]"
}

# port buffers
# The sign-off wants a buffer at every switching port: each tap pin must still be driven by the base's repeater, which
# stands beside its register.
foreach port $tap_ports {
  set name [get_full_name $port]
  set driver [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver getGroup] eq "NULL"} {
    error "tap_bus: $name is driven by [$driver getName], not by a buffer in the tap fence"
  }
}

# The repeaters stand 41 to 121 um from their new pins, so the tap nets need no more buffering, and the stage runs no
# repair: on the base of 14157b7, repair_design on placement estimates went for the enable net of a clock gate, which
# the frozen tree holds dont_touch, and stopped with RSZ-3006. The ECO rounds repair on extracted parasitics.
estimate_parasitics -placement
report_stage 6_1_taps_before
report_ports

legalize_changed $block $before
clear_changed_wires $block $before $tap_nets
global_route -end_incremental -congestion_report_file $reports/6_1_taps_congestion.rpt
check_placement -verbose -report_file_name $reports/6_1_taps_check.rpt
global_connect
assert_clock_tree $block $clock_places
puts [format "runtime: tap bus %d s" [expr {[clock seconds] - $start}]]

estimate_parasitics -placement
report_stage 6_1_taps
report_ports
write_db $::env(BTE_BUILD)/6_1_grt.odb
