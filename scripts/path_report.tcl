# Worst setup or hold paths of one mode at one corner, on the sign-off's parasitics, in one session of their own.
#   openroad -exit -no_init scripts/path_report.tcl
# Environment: PATH_ODB, PATH_SPEF, PATH_SDC, PATH_CORNER (slow: setup, fast: hold), PATH_OUT, and SLOW_LIBS or
# FAST_LIBS as the flow's Makefile exports them. Writes the ten worst endpoints of the mode as one line each, the worst
# path in full, and in func the worst slack of the pilot inputs and the tap outputs.
foreach name {PATH_ODB PATH_SPEF PATH_SDC PATH_CORNER PATH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path_report: $name is not set"
  }
}
set corner $::env(PATH_CORNER)
switch $corner {
  slow {set libs $::env(SLOW_LIBS); set side max; set check setup}
  fast {set libs $::env(FAST_LIBS); set side min; set check hold}
  default {error "path_report: PATH_CORNER is $corner, not slow or fast"}
}
foreach path [list $::env(PATH_ODB) $::env(PATH_SPEF) $::env(PATH_SDC)] {
  if {![file readable $path]} {
    error "path_report: cannot read $path"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(PATH_ODB)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)

set out [open $::env(PATH_OUT) w]
puts $out "# $check, [file rootname [file tail $::env(PATH_SDC)]], $corner corner, [file tail $::env(PATH_SPEF)]"
puts $out "# slack_ns  clock  startpoint  endpoint"
set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "path_report: no $check paths found"
}
set rows {}
foreach path $paths {
  lappend rows [list [get_property $path slack] [get_property [get_property $path endpoint_clock] full_name] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
  lassign $row slack group start end
  puts $out [format "%8.3f  %s  %s  %s" $slack $group $start $end]
}

if {[string match *func* [file tail $::env(PATH_SDC)]]} {
  foreach {label option ports} {pilot_inputs -from pil_* tap_outputs -to tap_*} {
    set worst [lindex [find_timing_paths $option [get_ports $ports] -path_delay $side -sort_by_slack] 0]
    if {$worst eq ""} {
      error "path_report: no $check path for the $label"
    }
    puts $out [format "# %s worst %s slack %.3f ns, %s to %s" $label $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $out
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > [file rootname $::env(PATH_OUT)].worst.rpt
puts "path_report: wrote $::env(PATH_OUT)"
