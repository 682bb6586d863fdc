set views $::env(VIEW_DIR)
set check $::env(VIEW_CHECK)
set corners $::env(VIEW_CORNERS)
set failures {}
source flow/views/procs.tcl

# abstract against the netlists
set pins {}
set in [open $views/bte.lef]
while {[gets $in line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    lappend pins $pin
  }
}
close $in
set signal_ports [lindex [netlist_ports $views/bte.v] 1]
set all_ports [lindex [netlist_ports $views/bte.pg.v] 1]
set supplies {}
foreach port $all_ports {
  if {$port ni $signal_ports} {
    lappend supplies $port
  }
}
if {[lsort $pins] ne $all_ports} {
  lappend failures "the abstract has [llength $pins] pins and the netlist with supplies [llength $all_ports] ports"
}
if {[llength $supplies] == 0} {
  lappend failures "the netlist with supplies has no supply ports"
}

# constraints of every mode
set modes {}
set in [open $check/modes.txt]
while {[gets $in line] >= 0} {
  lassign $line mode source
  set sdc $views/bte_$mode.sdc
  if {![file exists $sdc] || [file size $sdc] == 0} {
    lappend failures "no constraints view for mode $mode"
    continue
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp {create_clock} $text]} {
    lappend failures "bte_$mode.sdc creates no clock"
  }
  lappend modes $mode
}
close $in

# arrivals from corner to corner
foreach corner $corners {
  set figures($corner) [dict create]
  set in [open $check/model_$corner.txt]
  while {[gets $in line] >= 0} {
    switch [lindex $line 0] {
      latency {
        dict set figures($corner) "latency [lindex $line 1] [lindex $line 2]" [lrange $line 3 4]
      }
      output {
        dict set figures($corner) "output [lindex $line 1]" [lrange $line 2 3]
      }
    }
  }
  close $in
}
set compared 0
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
  dict for {key range} $figures($slower) {
    if {![dict exists $figures($faster) $key]} {
      lappend failures "$key is in the $slower model and not in the $faster model"
      continue
    }
    foreach slow $range fast [dict get $figures($faster) $key] {
      if {$fast >= $slow} {
        lappend failures "$key: $fast ns at $faster, $slow ns at $slower"
      }
      incr compared
    }
  }
}
if {$compared == 0} {
  lappend failures "no model figures to compare"
}
if {[llength $failures] > 0} {
  error "check: [join [lrange $failures 0 9] {; }]"
}

# summary
set out [open $::env(VIEW_OUT) w]
puts $out "views in $views"
foreach file [lsort [glob $views/*]] {
  puts $out [format "  %-28s %12d bytes" [file tail $file] [file size $file]]
}
puts $out "abstract: [llength $pins] pins, supplies $supplies"
puts $out "netlists: [llength $signal_ports] ports without supplies, [llength $all_ports] with"
puts $out "constraints: modes $modes"
foreach {key figure} {"latency clk rise" "clk insertion, earliest and latest" "output tap_valid" "tap_valid clock-to-output, late and early"} {
  set line "models: $figure (ns)"
  foreach corner $corners {
    append line [format ", %s %.3f %.3f" $corner {*}[dict get $figures($corner) $key]]
  }
  puts $out $line
}
close $out
puts "check: [llength $pins] pins, [llength $signal_ports] ports, modes $modes, $compared model figures fall from [lindex $corners 0] to [lindex $corners end]"
