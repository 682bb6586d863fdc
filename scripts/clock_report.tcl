proc clock_report_micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_report_area {master} {
  return [expr {[clock_report_micron [$master getWidth]] * [clock_report_micron [$master getHeight]]}]
}

# clock network of a port
# Walks from the port's net through buffers, inverters and clock gates. Gives a dict with the cells (name: master,
# input net, output net), the nets (name: depth, driving cell, net), the sinks (register and macro clock pins), the
# antenna diodes and any other load.
proc clock_report_network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_report: no net on port $port"
  }
  set cells [dict create]
  set nets [dict create]
  set sinks {}
  set others {}
  set diodes {}
  set queue [list [list [$bterm getNet] 0 ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth driver
    dict set nets [$net getName] [list $depth $driver $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      set terminal [[$iterm getMTerm] getName]
      if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* [$master getName]]} {
        lappend diodes $iterm
        continue
      }
      if {[$master isBlock] || ([$master isSequential] && [$master getName] ne "sg13g2_slgcp_1")} {
        lappend sinks $iterm
        continue
      }
      if {[$master getName] eq "sg13g2_slgcp_1" && $terminal eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set output "NULL"
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} {
            set output [$candidate getNet]
          }
        }
      } else {
        lappend others $iterm
        continue
      }
      dict set cells $name [list $master [$net getName] [expr {$output eq "NULL" ? "" : [$output getName]}]]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$depth + 1}] $name]
      }
    }
  }
  return [dict create cells $cells nets $nets sinks $sinks others $others diodes $diodes]
}

# role of a clock-network cell
# Names come from the tree stage (flow/cts.tcl), the ECO rounds (flow/eco.tcl) and the tree builder itself.
proc clock_report_role {name master output_loads} {
  switch -regexp -- $name {
    {^(clk|pclk)_root} {return "root buffer"}
    {^clkbuf_routed_} {return "padding, ECO rounds"}
    {^clkbuf_pad_} {return "padding, tree stage"}
    {^clkbuf_sram_late_} {return "SRAM chain, late buffer"}
    {^clkbuf_sram_} {return "SRAM chain"}
    {^clkload} {return "dummy load"}
    {^delaybuf_} {return "tree delay buffer"}
    {^wire[0-9]+$} {return "tree net repair"}
  }
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    return "clock gate"
  }
  if {[regexp {_drive[0-9]*$} $name]} {
    return "clock gate drive"
  }
  if {[regexp {^clkbuf_.*_far[0-9]*$} $name]} {
    return "far-sink buffer"
  }
  if {[regexp {^clkbuf_.*_copy_[0-9]+$} $name]} {
    return "fanout copy"
  }
  if {[string match clkbuf_* $name]} {
    return [expr {$output_loads eq "sinks" ? "tree leaf" : "tree branch"}]
  }
  return other
}

# origin of a buffer or delay cell outside the clock networks, by name
proc clock_report_origin {name} {
  switch -regexp -- $name {
    {^hold[0-9]+$} {return "hold repair"}
    {^(place|fanout|wire|load_slew|rebuffer|split|max_cap|max_length|gate_clone)[0-9]+$} {return "resizer repair"}
    {^eco_long_} {return "ECO long net"}
    {^port_buffer} {return "port buffer"}
    {^tap_(repeater|wire_)} {return "tap repeater"}
    {_reset_(tree|wire)_|_drive_[0-9]*$} {return "reset tree"}
  }
  return other
}

# input port that reaches a net through buffers and delay cells alone
proc clock_report_port_source {net} {
  for {set steps 0} {$net ne "NULL" && $steps < 64} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# wire capacitance of the upper clock nets at a corner, in pF
proc clock_report_upper_wire {nets corner} {
  set total 0.0
  dict for {name entry} $nets {
    if {[lindex $entry 0] > 3} {
      continue
    }
    sta::redirect_string_begin
    set code [catch {report_net -corner $corner -digits 4 $name} message]
    set text [sta::redirect_string_end]
    if {$code || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
      error "clock_report: no wire capacitance for $name at the $corner corner: $message"
    }
    set total [expr {$total + $wire}]
  }
  return $total
}

# count and area in a table of cells
proc clock_report_entry {table key port} {
  if {[dict exists $table $key $port]} {
    return [dict get $table $key $port]
  }
  return {0 0.0}
}

proc clock_report_stats {values} {
  if {[llength $values] == 0} {
    return [list 0 - - -]
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

proc clock_report_row {label values_slow values_fast} {
  if {[llength $values_slow] == 0} {
    return [format "%-46s %6d  no pins of clk" $label 0]
  }
  lassign [clock_report_stats $values_slow] count slow_min slow_mean slow_max
  lassign [clock_report_stats $values_fast] - fast_min fast_mean fast_max
  return [format "%-46s %6d  %6.3f %6.3f %6.3f   %6.3f %6.3f %6.3f" $label $count \
    $slow_min $slow_mean $slow_max $fast_min $fast_mean $fast_max]
}

# clock tree report of clk
# Needs both corners, propagated clocks and parasitics loaded. With a file name it also writes a line for each pin:
# name, region, level, midway and late arrival at the slow and fast corners (ns), and the path from the port.
proc clock_report {{pins_file ""}} {
  set block [ord::get_db_block]

  # sinks and paths
  set network [clock_report_network clk]
  set cells [dict get $network cells]
  set nets [dict get $network nets]
  set parents [dict create]
  dict for {name entry} $cells {
    dict set parents $name [lindex [dict get $nets [lindex $entry 1]] 1]
  }
  set sink_names [dict create]
  foreach iterm [dict get $network sinks] {
    dict set sink_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
  }
  if {[dict size $sink_names] == 0} {
    error "clock_report: clk reaches no register"
  }

  # The report stops when the upper clock nets carry no wire, because a timer without parasitics still gives
  # arrivals from the cells alone.
  foreach corner {slow fast} {
    if {[clock_report_upper_wire $nets $corner] <= 0.0} {
      error "clock_report: the upper clock nets have no wire capacitance at the $corner corner; load parasitics first"
    }
  }

  # arrivals, midway and late
  set all [::clock_arrival::latencies]
  if {![dict exists $all clk]} {
    error "clock_report: no arrivals of clk; are the corners, constraints and propagated clocks loaded?"
  }
  set pins [dict create]
  dict for {pin corners} [dict get $all clk] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $sink_names $key]} {
      error "clock_report: $name has an arrival of clk but is not on its tree"
    }
    set vertex [lindex [$pin vertices] 0]
    set late [dict create]
    dict for {edge_key time} [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max] {
      lassign $edge_key clock corner
      if {$clock eq "clk"} {
        dict set late $corner [expr {[dict exists $late $corner] ? max($time, [dict get $late $corner]) : $time}]
      }
    }
    foreach corner {slow fast} {
      if {![dict exists $corners $corner] || ![dict exists $late $corner]} {
        error "clock_report: $name has no arrival at the $corner corner"
      }
      if {[dict get $corners $corner] <= 0.0} {
        error "clock_report: $name arrives at [dict get $corners $corner] s at the $corner corner, as if ideal"
      }
    }
    dict set pins $name [dict create iterm $iterm \
      slow [expr {[dict get $corners slow] * 1e9}] fast [expr {[dict get $corners fast] * 1e9}] \
      late_slow [expr {[dict get $late slow] * 1e9}] late_fast [expr {[dict get $late fast] * 1e9}]]
  }
  if {[dict size $pins] != [dict size $sink_names]} {
    error "clock_report: [dict size $sink_names] clock pins on the tree of clk, [dict size $pins] with an arrival"
  }

  # region, level and path of each pin
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set fences {pilot steering apb tap passthrough_west passthrough_east}
  dict for {name entry} $pins {
    set iterm [dict get $entry iterm]
    set inst [$iterm getInst]
    set group [$inst getGroup]
    set group [expr {$group eq "NULL" ? "" : [$group getName]}]
    lassign [$iterm getAvgXY] found x y
    set y [clock_report_micron $y]
    if {[[$inst getMaster] isBlock]} {
      set region sram
    } elseif {$group in $fences || [string match read:* $group]} {
      set region $group
    } elseif {$y >= 1080.0} {
      set region tracking
    } elseif {$y >= 597.0} {
      set region spine
    } else {
      set region training
    }
    set path {}
    set cell [lindex [dict get $nets [[$iterm getNet] getName]] 1]
    while {$cell ne ""} {
      set path [linsert $path 0 $cell]
      set cell [dict get $parents $cell]
    }
    dict set pins $name region $region
    dict set pins $name path $path
    dict set pins $name level [llength $path]
  }
  set count [dict size $pins]
  set on_macros [llength [lsearch -all [lmap {name entry} $pins {dict get $entry region}] sram]]
  puts [format "clock_report: clk, %d clock pins (%d registers, %d SRAMs), %d clock cells" $count \
    [expr {$count - $on_macros}] $on_macros [dict size $cells]]
  puts "clock_report: antenna diodes on the clock nets of clk: [llength [dict get $network diodes]]"
  if {[llength [dict get $network others]] > 0} {
    set example [lindex [dict get $network others] 0]
    puts "clock_report: clk also reaches [llength [dict get $network others]] pins of other cells, such as\
      [[$example getInst] getName]/[[$example getMTerm] getName]"
  }

  # arrivals by region
  puts ""
  puts "clock_report: arrivals of clk by region (ns, midway between early and late)"
  puts [format "%-46s %6s  %6s %6s %6s   %6s %6s %6s" region pins "slow" mean max "fast" mean max]
  set regions {tracking spine training pilot steering apb tap passthrough_west passthrough_east}
  set reads {}
  dict for {name entry} $pins {
    if {[string match read:* [dict get $entry region]]} {
      lappend reads [dict get $entry region]
    }
  }
  lappend regions {*}[lsort -unique $reads] sram
  foreach region $regions {
    set slow {}
    set fast {}
    dict for {name entry} $pins {
      if {[dict get $entry region] eq $region} {
        lappend slow [dict get $entry slow]
        lappend fast [dict get $entry fast]
      }
    }
    puts [clock_report_row $region $slow $fast]
  }
  set slow [lmap {name entry} $pins {dict get $entry slow}]
  set fast [lmap {name entry} $pins {dict get $entry fast}]
  puts [clock_report_row all $slow $fast]

  # overall, midway and late
  # The layout check reads the latest rising arrival at each pin, so its insertion and skew are the late figures.
  puts ""
  puts [format "%-22s %6s %6s %6s %6s %6s" "overall (ns)" pins min mean max skew]
  foreach {label key} {"slow, midway" slow "fast, midway" fast "slow, late" late_slow "fast, late" late_fast} {
    lassign [clock_report_stats [lmap {name entry} $pins {dict get $entry $key}]] pin_count minimum mean maximum
    puts [format "%-22s %6d %6.3f %6.3f %6.3f %6.3f" $label $pin_count $minimum $mean $maximum \
      [expr {$maximum - $minimum}]]
  }
  foreach corner {slow fast} {
    set entries [lsort -real -index 1 [lmap {name entry} $pins {list $name [dict get $entry late_$corner]}]]
    puts [format "clock_report: %s late: insertion %.3f ns, skew %.3f ns, earliest %s, latest %s" $corner \
      [lindex $entries end 1] [expr {[lindex $entries end 1] - [lindex $entries 0 1]}] [lindex $entries 0 0] \
      [lindex $entries end 0]]
  }

  # arrivals by level
  puts ""
  puts "clock_report: arrivals of clk by level, slow corner (ns, midway); a level counts the cells from the port"
  puts [format "%-6s %6s  %6s %6s %6s" level pins min mean max]
  set levels [lsort -integer -unique [lmap {name entry} $pins {dict get $entry level}]]
  foreach level $levels {
    set values {}
    dict for {name entry} $pins {
      if {[dict get $entry level] == $level} {
        lappend values [dict get $entry slow]
      }
    }
    lassign [clock_report_stats $values] pin_count minimum mean maximum
    puts [format "%-6d %6d  %6.3f %6.3f %6.3f" $level $pin_count $minimum $mean $maximum]
  }

  # tail
  lassign [clock_report_stats $slow] - - slow_mean -
  set above_2 0
  set above_3 0
  foreach value $slow {
    incr above_2 [expr {$value > $slow_mean + 0.2}]
    incr above_3 [expr {$value > $slow_mean + 0.3}]
  }
  puts ""
  puts [format "clock_report: tail at the slow corner, mean %.3f ns: %d pins above %.3f ns, %d above %.3f ns" \
    $slow_mean $above_2 [expr {$slow_mean + 0.2}] $above_3 [expr {$slow_mean + 0.3}]]
  set order [lsort -real -decreasing -index 1 [lmap {name entry} $pins {list $name [dict get $entry slow]}]]
  foreach item [lrange $order 0 19] {
    set entry [dict get $pins [lindex $item 0]]
    puts [format "  %6.3f %6.3f  %-22s %s" [dict get $entry slow] [dict get $entry fast] [dict get $entry region] \
      [lindex $item 0]]
    puts "         path: [join [dict get $entry path] { }]"
  }

  # clock nets across macro rows
  puts ""
  puts "clock_report: clock nets of clk with pins below and above a macro, across its width"
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [clock_report_micron [$box xMin]] [clock_report_micron [$box yMin]] \
      [clock_report_micron [$box xMax]] [clock_report_micron [$box yMax]]]
  }
  set crossings 0
  dict for {net_name entry} $nets {
    set net [lindex $entry 2]
    set points {}
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list [clock_report_micron $x] [clock_report_micron $y]]
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend points [list [clock_report_micron [$box xCenter]] [clock_report_micron [$box yCenter]]]
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set crossed {}
    foreach box $boxes {
      lassign $box macro x0 y0 x1 y1
      if {[lindex $ys 0] < $y0 && [lindex $ys end] > $y1 && [lindex $xs 0] < $x1 && [lindex $xs end] > $x0} {
        lappend crossed [regsub {\.macro$} [string map {\\ {}} $macro] {}]
      }
    }
    if {[llength $crossed] > 0} {
      set length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
      puts [format "  %-44s %3d pins %7.1f um  driver %s, across %s" $net_name [llength $points] $length \
        [expr {[lindex $entry 1] eq "" ? "port" : [lindex $entry 1]}] [join $crossed {, }]]
      incr crossings
    }
  }
  puts "clock_report: $crossings clock nets of clk cross a macro"

  # clock cells by master and by role
  set by_master [dict create]
  set by_role [dict create]
  foreach port {clk pclk} {
    set port_network [expr {$port eq "clk" ? $network : [clock_report_network $port]}]
    set port_cells [dict get $port_network cells]
    set port_nets [dict get $port_network nets]
    set sink_nets [dict create]
    foreach iterm [dict get $port_network sinks] {
      dict incr sink_nets [[$iterm getNet] getName]
    }
    dict for {name entry} $port_cells {
      lassign $entry master input output
      set area [clock_report_area $master]
      set loads other
      if {$output ne ""} {
        set inputs 0
        foreach iterm [[lindex [dict get $port_nets $output] 2] getITerms] {
          incr inputs [$iterm isInputSignal]
        }
        if {[dict exists $sink_nets $output] && [dict get $sink_nets $output] == $inputs} {
          set loads sinks
        }
      }
      set role [clock_report_role $name $master $loads]
      foreach {table key} [list by_master [$master getName] by_role $role] {
        lassign [clock_report_entry [set $table] $key $port] number total
        dict set $table $key $port [list [incr number] [expr {$total + $area}]]
      }
    }
  }
  foreach {table title} {by_master master by_role role} {
    puts ""
    puts "clock_report: clock-network cells by $title"
    puts [format "%-26s %8s %8s %12s" $title clk pclk "area (um2)"]
    set totals {0 0 0.0}
    foreach key [lsort [dict keys [set $table]]] {
      set counts {}
      set area 0.0
      foreach port {clk pclk} {
        lassign [clock_report_entry [set $table] $key $port] number total
        lappend counts $number
        set area [expr {$area + $total}]
      }
      puts [format "%-26s %8d %8d %12.1f" $key {*}$counts $area]
      lassign $totals clk_total pclk_total area_total
      set totals [list [expr {$clk_total + [lindex $counts 0]}] [expr {$pclk_total + [lindex $counts 1]}] \
        [expr {$area_total + $area}]]
    }
    puts [format "%-26s %8d %8d %12.1f" total {*}$totals]
  }

  # buffers and delay cells outside the clock networks
  # A cell counts on a port net when an input port reaches its input through buffers and delay cells alone.
  set clock_cells $cells
  dict for {name entry} [dict get [clock_report_network pclk] cells] {
    dict set clock_cells $name $entry
  }
  set buffers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName] -> kind] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    set kind [expr {$kind eq "dlygate" ? "delay cells" : "buffers"}]
    set port [clock_report_port_source [[$inst findITerm A] getNet]]
    set place [expr {$port eq "" ? "elsewhere" : "port net"}]
    set key [list [clock_report_origin [$inst getName]] $kind $place]
    if {![dict exists $buffers $key]} {
      dict set buffers $key [list 0 0.0]
    }
    lassign [dict get $buffers $key] number total
    dict set buffers $key [list [incr number] [expr {$total + [clock_report_area $master]}]]
  }
  puts ""
  puts "clock_report: buffers and delay cells outside the clock networks"
  puts [format "%-18s %-12s %-10s %8s %12s" origin cells input count "area (um2)"]
  set totals [dict create]
  foreach key [lsort [dict keys $buffers]] {
    lassign [dict get $buffers $key] number area
    puts [format "%-18s %-12s %-10s %8d %12.1f" {*}$key $number $area]
    set total_key [lrange $key 1 2]
    if {![dict exists $totals $total_key]} {
      dict set totals $total_key {0 0.0}
    }
    lassign [dict get $totals $total_key] total_number total_area
    dict set totals $total_key [list [expr {$total_number + $number}] [expr {$total_area + $area}]]
  }
  foreach key [lsort [dict keys $totals]] {
    puts [format "%-18s %-12s %-10s %8d %12.1f" all {*}$key {*}[dict get $totals $key]]
  }

  # arrivals of each pin
  if {$pins_file ne ""} {
    set out [open $pins_file w]
    dict for {name entry} $pins {
      puts $out [format "%s %s %d %.4f %.4f %.4f %.4f %s" $name [dict get $entry region] [dict get $entry level] \
        [dict get $entry slow] [dict get $entry late_slow] [dict get $entry fast] [dict get $entry late_fast] \
        [join [dict get $entry path] ,]]
    }
    close $out
    puts "clock_report: arrivals of each pin in $pins_file"
  }
}
