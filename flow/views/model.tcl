foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
read_spef $::env(VIEW_SPEF)

# parasitics on every driven net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section ne "unannotated"} {
    lappend missing $name
    continue
  }
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
  }
  if {$term eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "model: [llength $missing] driven nets without parasitics or partly annotated, such as [lrange $missing 0 4]"
}

# constraints of the func mode
# The model counts the clock port's driving cell into every arc, and the chip drives the clock with its own tree, so
# clock ports are read without one.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(VIEW_SDC)

# timing model
# The model is written before any timing report. Written after report_worst_slack in the same run, it had clock-to-output
# arcs about 80 ps later than the design's own timing.
set corner $::env(VIEW_CORNER)
set lib $::env(VIEW_OUT)
write_timing_model -library_name bte_$corner -cell_name bte $lib.raw

# Supply ports come out as plain inputs. They are rewritten as pg_pin groups, so that the model's pins are the ports of
# the netlist without supplies and the supplies match those of the abstract.
set in [open $lib.raw]
set text [read $in]
close $in
set voltage [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+);} $text] 1]
if {$voltage eq ""} {
  error "model: no nom_voltage in $lib.raw"
}
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pattern "\n    pin\\(\"$name\"\\) \{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \}"
  if {$type eq "POWER"} {
    set level $voltage
    set pg_type primary_power
  } else {
    set level 0.0
    set pg_type primary_ground
  }
  set group "\n    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
  if {[regsub $pattern $text $group text] != 1} {
    error "model: supply port $name not found once in $lib.raw"
  }
  append maps "\n  voltage_map ($name, $level);"
}
if {[regsub {(\n\s*nom_voltage\s*:\s*[0-9.]+;)} $text "\\1$maps" text] != 1} {
  error "model: cannot place the voltage maps in $lib.raw"
}
set out [open $lib w]
puts -nonewline $out $text
close $out
file delete $lib.raw

# worst slack
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# flat figures for the model check
# The model holds no on-chip variation, so the figures are taken without derates.
unset_timing_derate
source flow/views/procs.tcl
set figures [open $::env(VIEW_FIGURES) w]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $figures "clock [get_full_name $source] [get_full_name $clock]"
  }
}
dict for {key range} [clock_latencies] {
  puts $figures "latency $key $range"
}
dict for {port arrival} [output_arrivals] {
  set load [sta::port_ext_pin_cap [get_ports $port] max]
  puts $figures [format "output %s %s %s %s %.5f" $port [dict get $arrival clock] [dict get $arrival late] \
    [dict get $arrival early] [expr {$load * 1e12}]]
}
close $figures
