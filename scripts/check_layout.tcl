source [file join [file dirname [info script]] check_procs.tcl]

set database build/bte/6_final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
set work build/layout_check
if {[info exists ::env(CHECK_WORK)]} {
  set work $::env(CHECK_WORK)
}

# clock arrivals at one corner
# The script calls itself once for each corner, because OpenSTA mixes corners that are loaded in one session.
if {[info exists ::env(CHECK_CORNER)]} {
  set start [clock milliseconds]
  set code [catch {
    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    read_db $database
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set spef_variable CHECK_SPEF_[string toupper $::env(CHECK_CORNER)]
    if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
      read_spef $::env($spef_variable)
      puts "arrival: parasitics read_spef $::env($spef_variable)"
    } else {
      estimate_parasitics -placement
      puts "arrival: parasitics estimate_parasitics -placement"
    }
    set ::clock_tree_built 1
    read_sdc constraints/bte_func.sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    report_worst_slack -max -digits 3

    # sinks: register clock pins and the clock pins of the macros
    set sinks [dict create]
    set macro_pins [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
          continue
        }
        # BIST clock pins are tied inactive and carry no clock.
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict set sinks [get_full_name $pin] $pin
        dict set macro_pins [get_full_name $pin] 1
        incr clocked
      }
      if {$clocked == 0} {
        error "macro [$inst getName] has no clock pin"
      }
    }

    # latest rising arrival at each sink, less the time of the clock edge that launched it
    set arrivals [dict create]
    set unclocked {}
    dict for {name pin} $sinks {
      set vertex [lindex [$pin vertices] 0]
      set latest [dict create]
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
          continue
        }
        if {$kind ne "prop"} {
          error "$name: $clock arrives as an ideal clock"
        }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [expr {([$path arrival] - $edge_time) * 1e9}]
        if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
          dict set latest $clock $time
        }
      }
      $paths finish
      if {[dict size $latest] == 0} {
        lappend unclocked $name
      }
      dict for {clock time} $latest {
        dict lappend arrivals $clock [list $time $name]
      }
    }

    dict for {clock entries} $arrivals {
      set entries [lsort -real -index 0 $entries]
      set sum 0.0
      set on_macros 0
      foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
        if {[dict exists $macro_pins [lindex $entry 1]]} {
          incr on_macros
        }
      }
      lassign [lindex $entries 0] earliest earliest_pin
      lassign [lindex $entries end] latest latest_pin
      puts [format "arrival: clock %s %d %d %.4f %.4f %.4f %s %s" $clock [llength $entries] $on_macros $earliest \
        [expr {$sum / [llength $entries]}] $latest $earliest_pin $latest_pin]
    }
    puts "arrival: unclocked [llength $unclocked] [lrange $unclocked 0 9]"
  } message]
  if {$code} {
    puts "arrival: error [string map {\n { }} $message]"
    exit 1
  }
  puts [format "arrival: seconds %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
  exit 0
}

set items 0
set failed 0
set not_run 0
proc result {item figure limit passed} {
  incr ::items
  if {!$passed} {
    incr ::failed
  }
  puts "check_layout: $item $figure $limit [expr {$passed ? "PASS" : "FAIL"}]"
}
proc detail {text} {
  puts "check_layout:   $text"
}

# limits, which the environment may only tighten
set limits [dict create insertion 3.0 skew 0.6]
foreach {name variable} {insertion CHECK_INSERTION_LIMIT skew CHECK_SKEW_LIMIT} {
  if {[info exists ::env($variable)]} {
    if {![string is double -strict $::env($variable)] || $::env($variable) > [dict get $limits $name]} {
      puts "check_layout: $variable=$::env($variable) must be a number no larger than [dict get $limits $name]"
      exit 1
    }
    dict set limits $name $::env($variable)
  }
}
set revision base
if {[info exists ::env(CHECK_REVISION)]} {
  set revision $::env(CHECK_REVISION)
}
if {$revision ni {base eco}} {
  puts "check_layout: CHECK_REVISION must be base or eco, not $revision"
  exit 1
}

if {![file readable $database]} {
  puts "check_layout: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_microns $die] - - die_x1 die_y1
lassign [box_microns $core] core_x0 core_y0 core_x1 core_y1
set macros [macro_instances $block]
puts "check_layout: $database, $revision revision"

# utilization: cells without fill, decap and antenna cells, and macros, over the core
# The target of 52% binds the final layout within one point either way.
if {[catch {
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]] \
      || [string match sg13g2_antenna* [$master getName]] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$cells == 0 || [llength $macros] == 0} {
    error "$cells standard cells and [llength $macros] macros"
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  detail [format "utilization: %d cells %.0f um2, %d macros %.0f um2, core %.0f um2, %.1f%% against 52%%" \
    $cells $cell_area [llength $macros] $macro_area $core_area $utilization]
  result utilization [format %.1f%% $utilization] 51.0-53.0% [expr {$utilization >= 51.0 && $utilization <= 53.0}]
} message]} {
  detail "utilization: $message"
  result utilization error 51.0-53.0% 0
}

# outline: 3:2, longer west to east
set aspect [expr {$die_x1 / $die_y1}]
detail [format "aspect: die %.2f x %.2f um" $die_x1 $die_y1]
result aspect [format %.4f $aspect] 1.5+-0.01 [expr {abs($aspect - 1.5) <= 0.01}]

# pins
set misses {}
if {[catch {
  # the gaps between the two macros of the north and south rows
  foreach edge {north south} {
    set row {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {($edge eq "north" && abs([micron [$box yMax]] - $core_y1) < 1.0) \
        || ($edge eq "south" && abs([micron [$box yMin]] - $core_y0) < 1.0)} {
        lappend row [list [micron [$box xMin]] [micron [$box xMax]]]
      }
    }
    if {[llength $row] != 2} {
      error "[llength $row] macros along the $edge edge of the core, two expected"
    }
    set row [lsort -real -index 0 $row]
    set gap($edge) [list [lindex $row 0 1] [lindex $row 1 0]]
  }
  set corridor [odb::dbStringProperty_find $block channel_corridor]
  if {$corridor eq "NULL"} {
    error "the database has no channel_corridor property"
  }
  lassign [$corridor getValue] - corridor_y0 - corridor_y1
  set mid [expr {$die_y1 / 2}]

  set pass [dict create west {} east {}]
  set buses [dict create]
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$port getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      lappend misses "$name: [llength $pins] pins, one shape expected"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2}]
    set y [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2}]
    set side [pin_side $box $die none]
    set position [expr {$side in {west east} ? $y : $x}]
    set place [format "%s edge at %.2f um" $side $position]
    if {![string match soft_* $name] && [regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $position $bit]
    }
    switch -glob $name {
      soft_in_* - soft_out_* {
        set expected [expr {[string match soft_in_* $name] ? "west" : "east"}]
        if {$side ne $expected} {
          lappend misses "$name: on the $place, expected the $expected edge"
        } elseif {$y < $corridor_y0 || $y > $corridor_y1 || $y > $mid} {
          lappend misses "$name: on the $place, outside the corridor below mid-height"
        } else {
          dict lappend pass $side [list $y [regsub {^soft_(in|out)_} $name {}] $layer]
        }
      }
      pil_* - steer_* {
        if {$side ne "north" || $x < [lindex $gap(north) 0] || $x > [lindex $gap(north) 1]} {
          lappend misses "$name: on the $place, expected the north edge between banks L and R"
        }
      }
      tap_* {
        if {$revision eq "eco"} {
          if {$side ne "east" || $y < $mid} {
            lappend misses "$name: on the $place, expected the north half of the east edge"
          }
        } elseif {$side ne "south" || $x < ([lindex $gap(south) 0] + [lindex $gap(south) 1]) / 2 \
          || $x > [lindex $gap(south) 1]} {
          lappend misses "$name: on the $place, expected the east half of the south gap between the working taps"
        }
      }
      default {
        if {$side ne "south" || $x < [lindex $gap(south) 0] || $x > [lindex $gap(south) 1]} {
          lappend misses "$name: on the $place, expected the south edge between the working taps"
        }
      }
    }
  }

  # pass-through: bit order from south to north, the same positions and layers on both edges, alternating layers
  set expected {}
  for {set bit 0} {$bit < 192} {incr bit} {
    lappend expected data\[$bit\]
  }
  lappend expected valid frame
  foreach side {west east} {
    set entries [lsort -real -index 0 [dict get $pass $side]]
    set order($side) [lmap entry $entries {lindex $entry 1}]
    set heights($side) [lmap entry $entries {lindex $entry 0}]
    set layers($side) [lmap entry $entries {lindex $entry 2}]
    if {$order($side) ne $expected} {
      set index 0
      while {[lindex $order($side) $index] eq [lindex $expected $index]} {
        incr index
      }
      lappend misses "pass-through $side: [llength $order($side)] pins, out of bit order from position $index\
        ([lindex $order($side) $index] where [lindex $expected $index] belongs)"
    }
    foreach layer [lrange $layers($side) 1 end] previous [lrange $layers($side) 0 end-1] {
      if {$layer eq $previous || $layer ni {Metal3 Metal5}} {
        lappend misses "pass-through $side: neighbouring pins on $previous and $layer, not alternating Metal3 and Metal5"
        break
      }
    }
  }
  if {$layers(west) ne $layers(east)} {
    lappend misses "pass-through: the layers differ between the west and east edges"
  }
  foreach west $heights(west) east $heights(east) name $order(west) {
    if {$west eq "" || $east eq "" || abs($west - $east) > 0.005} {
      lappend misses "pass-through: $name does not stand at the same height on both edges"
      break
    }
  }

  # other buses, whose order the plan leaves free
  set unordered {}
  dict for {bus entries} $buses {
    set bits [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
    if {$bits ne [lsort -integer $bits] && $bits ne [lsort -integer -decreasing $bits]} {
      lappend unordered $bus
    }
  }
  if {[llength $unordered] > 0} {
    detail "pins: not in bit order along their edge, which the plan leaves free: [join [lsort $unordered] {, }]"
  }

  # pins against the pin order file of the revision
  source scripts/check_pin_order.tcl
  set pin_file [dict get {base doc/pins_base.csv eco doc/pins_eco.csv} $revision]
  foreach miss [compare_pin_order $block [read_pin_order $pin_file]] {
    lappend misses "$pin_file: $miss"
  }
  if {$revision eq "eco"} {
    foreach miss [check_revision_sides $block [read_pin_order doc/pins_base.csv]] {
      lappend misses "sides: $miss"
    }
  }
} message]} {
  lappend misses "cannot check: $message"
}
foreach miss [lrange $misses 0 19] {
  detail "pins: $miss"
}
if {[llength $misses] > 20} {
  detail "pins: and [expr {[llength $misses] - 20}] more"
}
result pins [llength $misses] 0 [expr {[llength $misses] == 0}]

# port and read registers at their pins
set port_bound 200.0
set macro_bound 60.0
if {[catch {
  set tap_region [$block findRegion tap]
  if {$tap_region eq "NULL"} {
    error "the database has no tap region"
  }
  set distances [register_distances $block $macros $tap_region $port_bound $macro_bound]
} message]} {
  detail "distance: cannot check: $message"
  result distance error <=${port_bound}um 0
  set distances {}
}
dict for {group entries} $distances {
  set item distance/[string map {{ } :} $group]
  if {[llength $entries] == 0} {
    detail "distance: no registers found at the pins of $group"
    result $item error <=${port_bound}um 0
    continue
  }
  lassign [lindex [lsort -real -index 0 $entries] end] worst register pin bound
  set register [string map {\\ {}} $register]
  detail [format "distance: %s, %d registers, worst %s to %s" $group [llength $entries] $register $pin]
  result $item [format %.1fum $worst] <=[format %.0f $bound]um [expr {$worst <= $bound}]
}

# clock insertion delay and skew, one session for each corner
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}
}
set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
set timeout 3600
if {[info exists ::env(CHECK_TIMEOUT)]} {
  set timeout $::env(CHECK_TIMEOUT)
}
file mkdir $work
set sessions {}
foreach {corner names} $corners {
  set variable [string toupper $corner]_LIBS
  if {[info exists ::env($variable)]} {
    set libs $::env($variable)
  } else {
    lassign $names cell_lib suffix
    set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib]
    foreach master $macro_masters {
      lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$suffix
    }
  }
  set log $work/arrival_$corner.log
  file delete $log
  set missing [lmap lib $libs {if {[file readable $lib]} continue; set lib}]
  if {[llength $missing] > 0} {
    dict set sessions $corner [list {} $log "cannot read [join $missing {, }]"]
    continue
  }
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_LIBS) $libs
  set ::env(CHECK_ODB) $database
  set command [list timeout $timeout openroad -exit -no_init -threads 1 [info script]]
  dict set sessions $corner [list [open "|$command >& [list $log]" w] $log ""]
}
unset -nocomplain ::env(CHECK_CORNER) ::env(CHECK_LIBS)

foreach {corner names} $corners {
  lassign [dict get $sessions $corner] channel log problem
  if {$channel ne "" && [catch {close $channel}]} {
    set status [lindex $::errorCode 2]
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && $status == 124} {
      set problem "the session ran past $timeout s; "
    } else {
      set problem "the session failed (exit status $status); "
    }
  }
  set found [dict create]
  set seconds ?
  if {[file readable $log]} {
    set file [open $log]
    foreach line [split [read $file] \n] {
      set pattern {^arrival: clock (\S+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$}
      if {[regexp $pattern $line -> clock count on_macros earliest mean latest earliest_pin latest_pin]} {
        dict set found $clock [list $count $on_macros $earliest $mean $latest $earliest_pin $latest_pin]
      } elseif {[regexp {^arrival: unclocked (\d+)(.*)$} $line -> count names] && $count > 0} {
        append problem "$count sinks without a clock:$names; "
      } elseif {[regexp {^arrival: parasitics (.*)$} $line -> source]} {
        detail "$corner: parasitics from $source"
      } elseif {[regexp {^arrival: error (.*)$} $line -> error]} {
        append problem "$error; "
      } else {
        regexp {^arrival: seconds (\S+)$} $line -> seconds
      }
    }
    close $file
    if {$seconds eq "?" && $problem eq ""} {
      append problem "the log ends early; "
    }
  } else {
    append problem "no log $log"
  }
  detail "$corner: session ran $seconds s, log $log"
  if {$problem ne ""} {
    detail "$corner: $problem"
  }
  foreach clock {clk pclk} {
    if {$problem ne "" || ![dict exists $found $clock]} {
      if {$problem eq ""} {
        detail "$corner: no arrivals of $clock"
      }
      result insertion/$clock/$corner error <=[dict get $limits insertion]ns 0
      result skew/$clock/$corner error <=[dict get $limits skew]ns 0
      continue
    }
    lassign [dict get $found $clock] count on_macros earliest mean latest earliest_pin latest_pin
    set skew [expr {$latest - $earliest}]
    detail [format "%s %s: %d sinks (%d on macros), late arrival min %.3f mean %.3f max %.3f ns, earliest %s, latest %s" \
      $corner $clock $count $on_macros $earliest $mean $latest $earliest_pin $latest_pin]
    result insertion/$clock/$corner [format %.3fns $latest] <=[dict get $limits insertion]ns \
      [expr {$latest <= [dict get $limits insertion]}]
    result skew/$clock/$corner [format %.3fns $skew] <=[dict get $limits skew]ns \
      [expr {$skew <= [dict get $limits skew]}]
  }
}

puts "check_layout: $items items, $failed failed, $not_run not run, $database"
if {$failed > 0} {
  puts "check_layout: FAIL"
  exit 1
}
puts "check_layout: PASS"
exit 0
