foreach name {CLOCK_REPORT_DB CLOCK_REPORT_PARASITICS SLOW_LIBS FAST_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
  }
}
set database [file normalize $::env(CLOCK_REPORT_DB)]
set parasitics $::env(CLOCK_REPORT_PARASITICS)
if {$parasitics ni {placement global_route}} {
  set parasitics [file normalize $parasitics]
}
if {![file readable $database]} {
  error "clock_report: cannot read $database"
}
set pins_file ""
if {[info exists ::env(CLOCK_REPORT_PINS)]} {
  set pins_file [file normalize $::env(CLOCK_REPORT_PINS)]
}

# database with the flow's corners and constraints
cd [file join [file dirname [file normalize [info script]]] ..]
if {![info exists ::env(FUNC_SDC)]} {
  set ::env(FUNC_SDC) constraints/bte_func.sdc
}
set ::env(BTE_BUILD) [file dirname $database]
set stage_input [file tail $database]
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# parasitics
# Global-route parasitics come from the guides that global_route stores in the database, and the guide file is never
# read. After read_guides (GRT-0008) estimate_parasitics -global_routing still runs, but on wires that lack part or
# all of their capacitance.
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    if {![grt::have_routes]} {
      error "clock_report: $database holds no global routes, and a guide file gives no parasitics (GRT-0008)"
    }
    if {[info exists ::env(CLOCK_REPORT_GUIDE)] && $::env(CLOCK_REPORT_GUIDE) ne ""} {
      puts "clock_report: $::env(CLOCK_REPORT_GUIDE) not read, the database's own guides are used"
    }
    estimate_parasitics -global_routing
  }
  default {
    foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
      if {![file readable $parasitics/$file]} {
        error "clock_report: cannot read $parasitics/$file"
      }
      read_spef -corner $corner $parasitics/$file
    }
  }
}
puts "clock_report: $database, parasitics $parasitics"

source scripts/clock_report.tcl
clock_report $pins_file
