# an instance by the database's name
proc stage_instance {name} {
  set found [sta::find_instance $name]
  if {$found eq "NULL"} {
    set found [sta::find_instance [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

# clock tree, from each clock's source port through buffers, inverters and clock gates
proc hold_clock_tree {block} {
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set nets [dict create]
  set cells [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $cells [$inst getName]]} {
        continue
      }
      set instance [stage_instance [$inst getName]]
      if {![get_property $instance is_buffer] && ![get_property $instance is_inverter] \
        && ![get_property $instance is_clock_gate]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set_dont_touch [concat [lmap name [dict keys $cells] {stage_instance $name}] \
    [lmap name [dict keys $nets] {stage_net $name}]]
  puts [format "clock tree: %d cells and %d nets set dont_touch" [dict size $cells] [dict size $nets]]
  return [dict values $cells]
}

proc cell_places {insts} {
  set places [dict create]
  foreach inst $insts {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc assert_clock_tree {block clock_places} {
  set changed {}
  dict for {name place} $clock_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [cell_places [list $inst]] ne [dict create $name $place]} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "[llength $changed] clock cells were changed, moved or removed: [lrange $changed 0 9]"
  }
}

# Unchanged cells are locked, so that only new and resized cells move.
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isFixed] && [dict exists $before $name] \
      && [dict get $before $name] eq [dict get [cell_places [list $inst]] $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# wires of nets on new, resized or moved cells
proc clear_changed_wires {block before nets} {
  set touched [dict create]
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [dict get [cell_places [list $inst]] $name]} {
      incr changed
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "changes: %d cells added, %d removed, %d resized or moved, %d nets routed again" $added $removed \
    $changed [dict size $touched]]
}

proc report_ports {} {
  foreach scene {slow fast} {
    foreach {label direction ports} [list tap -to [get_ports tap_*] pilot -from [get_ports pil_*]] {
      foreach delay {max min} {
        set end [find_timing_paths $direction $ports -path_delay $delay -scenes $scene]
        puts [format "ports: %s %s slack %.3f ns at the %s corner, %s" $label $delay [expr {[$end slack] * 1e9}] $scene \
          [get_full_name [[$end path] pin]]]
      }
    }
  }
}
