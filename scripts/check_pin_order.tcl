proc read_pin_order {path} {
  if {![file readable $path]} {
    error "cannot read the pin order file $path"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne "pin,edge,layer,position_um,order"} {
    error "$path: the first line is not the column header pin,edge,layer,position_um,order"
  }
  set pins [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    lassign $fields name edge layer position order
    if {[llength $fields] != 5 || $name eq "" || $edge ni {west north east south} || ![regexp {^Metal[1-5]$} $layer] \
      || ![string is double -strict $position] || ![string is integer -strict $order]} {
      error "$path line $number: cannot read '$line'"
    }
    if {[dict exists $pins $name]} {
      error "$path line $number: $name is listed twice"
    }
    dict set pins $name [list $edge $layer $position $order]
  }
  if {[dict size $pins] == 0} {
    error "$path lists no pins"
  }

  # the order column must follow the positions, counted from 1 on each edge
  foreach edge {west north east south} {
    set entries {}
    dict for {name row} $pins {
      if {[lindex $row 0] eq $edge} {
        lappend entries [list [lindex $row 2] [lindex $row 3] $name]
      }
    }
    set rank 0
    foreach entry [lsort -real -index 0 $entries] {
      incr rank
      if {[lindex $entry 1] != $rank} {
        error "$path: [lindex $entry 2] stands at position $rank of the $edge edge but is listed as [lindex $entry 1]"
      }
    }
  }
  return $pins
}

# A pin that is not exactly one shape on the die boundary gets the edge none.
proc layout_pins {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins [dict create]
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    set boxes {}
    foreach pin [$port getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
      dict set pins [$port getName] [list none "[llength $boxes] shapes" 0.0]
      continue
    }
    set box [lindex $boxes 0]
    set edge none
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    }
    if {$edge in {west east}} {
      set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } else {
      set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    dict set pins [$port getName] [list $edge [[$box getTechLayer] getName] $position]
  }
  return $pins
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc compare_pin_order {block pins {skip {}}} {
  set misses {}
  set placed [layout_pins $block]
  dict for {name row} $pins {
    if {[matches_any $name $skip]} {
      continue
    }
    lassign $row edge layer position
    if {![dict exists $placed $name]} {
      lappend misses "$name: listed on the $edge edge but not a signal pin of the layout"
      continue
    }
    lassign [dict get $placed $name] placed_edge placed_layer placed_position
    if {$placed_edge ne $edge} {
      lappend misses [format "%s: on the %s edge at %.3f um, listed on the %s edge" $name $placed_edge $placed_position $edge]
    } elseif {$placed_layer ne $layer} {
      lappend misses "$name: on $placed_layer, listed on $layer"
    } elseif {abs($placed_position - $position) > 0.005} {
      lappend misses [format "%s: at %.3f um on the %s edge, listed at %.3f um" $name $placed_position $edge $position]
    }
  }
  dict for {name row} $placed {
    if {![matches_any $name $skip] && ![dict exists $pins $name]} {
      lappend misses "$name: a signal pin of the layout that the file does not list"
    }
  }

  # order along each edge, over the pins that both sides have there
  foreach edge {west north east south} {
    set listed {}
    set found {}
    dict for {name row} $pins {
      if {![matches_any $name $skip] && [lindex $row 0] eq $edge && [dict exists $placed $name] \
        && [lindex [dict get $placed $name] 0] eq $edge} {
        lappend listed [list [lindex $row 3] $name]
        lappend found [list [lindex [dict get $placed $name] 2] $name]
      }
    }
    set listed [lmap entry [lsort -integer -index 0 $listed] {lindex $entry 1}]
    set found [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
    set index 0
    foreach expected $listed actual $found {
      if {$expected ne $actual} {
        lappend misses "$edge edge: $actual stands where the file puts $expected, at place [expr {$index + 1}] of\
          [llength $listed]"
        break
      }
      incr index
    }
  }
  return $misses
}

# pin sides of the interface revision
proc check_revision_sides {block base_pins} {
  set misses {}
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set taps 0
  dict for {name row} [layout_pins $block] {
    if {![string match tap_* $name]} {
      continue
    }
    incr taps
    lassign $row edge layer position
    if {$edge ne "east" || $position < $middle} {
      lappend misses [format "%s: on the %s edge at %.3f um, expected the north half of the east edge" $name $edge \
        $position]
    }
  }
  if {$taps != 48} {
    lappend misses "$taps tap pins in the layout, 48 expected"
  }
  return [concat $misses [compare_pin_order $block $base_pins tap_*]]
}
