proc netlist_ports {file} {
  set declarations {}
  set ports {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(wire|sg13g2_)} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
      lappend declarations [string trim $line]
      if {$range eq ""} {
        lappend ports $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    }
  }
  close $in
  if {[llength $ports] == 0} {
    error "no ports in $file"
  }
  return [list $declarations [lsort $ports]]
}

proc clock_latencies {} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4
  set report [sta::redirect_string_end]
  set latencies [dict create]
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      dict set latencies "$clock $edge" [list $early $late]
    }
  }
  if {[dict size $latencies] == 0} {
    error "no clock latency in the report"
  }
  return $latencies
}

proc output_arrivals {} {
  sta::redirect_string_begin
  report_checks -to [all_outputs] -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4
  set report [sta::redirect_string_end]
  set arrivals [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(max|min)_delay/\S+ group (\S+)} $line -> delay clock]} {
      continue
    }
    if {![regexp {^(\S+) \(output\)\s+-?[0-9.]+\s+(-?[0-9.]+)\s+-?[0-9.]+} $line -> port arrival]} {
      continue
    }
    if {![dict exists $arrivals $port]} {
      dict set arrivals $port [dict create clock $clock]
    }
    set known [dict get $arrivals $port]
    if {$delay eq "max" && (![dict exists $known late] || $arrival > [dict get $known late])} {
      dict set arrivals $port late $arrival
    }
    if {$delay eq "min" && (![dict exists $known early] || $arrival < [dict get $known early])} {
      dict set arrivals $port early $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no output paths in the report"
  }
  return $arrivals
}
