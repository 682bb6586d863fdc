set corner $::env(VIEW_CORNER)
set check $::env(VIEW_CHECK)
source flow/views/procs.tcl
read_liberty $::env(VIEW_LIB)

# ports of the netlist without supplies
lassign [netlist_ports $::env(VIEW_NETLIST)] declarations ports

# pins of the model
if {[llength [get_lib_cells -quiet bte_$corner/bte]] != 1} {
  error "check: no cell bte in library bte_$corner"
}
set pins {}
foreach pin [get_lib_pins bte_$corner/bte/*] {
  if {[$pin is_pwr_gnd]} {
    error "check: supply pin [get_name $pin] among the signal pins of the model"
  }
  if {![$pin is_bus]} {
    lappend pins [get_name $pin]
  }
}
if {[lsort $pins] ne $ports} {
  error "check: the model has [llength $pins] pins and the netlist [llength $ports] ports"
}

# the model in a netlist of its own
set wrapper $check/model_$corner.v
set out [open $wrapper w]
set names [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port ""}]]
puts $out "module bte_model_check ([join $names {, }]);"
foreach declaration $declarations {
  puts $out "  $declaration"
}
puts $out "  bte block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design bte_model_check

# clocks and loads of the flat design
# The period does not enter a clock latency or a clock-to-output time.
set flat_latencies [dict create]
set flat_outputs [dict create]
set in [open $check/flat_$corner.txt]
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    clock {
      create_clock -name [lindex $line 2] -period 10 [get_ports [lindex $line 1]]
    }
    latency {
      lassign $line - clock edge early late
      dict set flat_latencies "$clock $edge" [list $early $late]
    }
    output {
      lassign $line - port clock late early load
      set_load $load [get_ports $port]
      set_output_delay 0 -clock $clock [get_ports $port]
      dict set flat_outputs $port [list $late $early]
    }
  }
}
close $in
set_propagated_clock [all_clocks]
if {[dict size $flat_outputs] == 0 || [dict size $flat_latencies] == 0} {
  error "check: no clocks or outputs in $check/flat_$corner.txt"
}

# clock latency against the flat design
set misses {}
set latencies [clock_latencies]
dict for {key range} $flat_latencies {
  if {![dict exists $latencies $key]} {
    lappend misses "no latency for $key"
    continue
  }
  foreach model [dict get $latencies $key] flat $range {
    if {abs($model - $flat) > 0.002} {
      lappend misses "latency $key $model ns in the model, $flat ns flat"
    }
  }
}

# clock-to-output against the flat design
# The model times an output driver on its lumped load, without the shielding of the wire to the pin, so it comes out
# up to about 4% late at 20 fF. A model more than 5% off is wrong.
set arrivals [output_arrivals]
set worst 0.0
set figures [open $check/model_$corner.txt w]
dict for {key range} $latencies {
  puts $figures "latency $key $range"
}
dict for {port range} $flat_outputs {
  if {![dict exists $arrivals $port late] || ![dict exists $arrivals $port early]} {
    lappend misses "$port has no arc"
    continue
  }
  set late [dict get $arrivals $port late]
  set early [dict get $arrivals $port early]
  puts $figures "output $port $late $early"
  foreach model [list $late $early] flat $range {
    set difference [expr {($model - $flat) / $flat}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {abs($difference) > 0.05} {
      lappend misses "$port $model ns in the model, $flat ns flat"
    }
  }
}
close $figures
if {[llength $misses] > 0} {
  error "check: the $corner model differs from the flat design in [llength $misses] figures: [lrange $misses 0 4]"
}
puts [format "check: %s model read back, %d pins, clock latency as flat, clock-to-output of %d outputs within %+.1f%% of flat" \
  $corner [llength $pins] [dict size $flat_outputs] [expr {$worst * 100}]]
