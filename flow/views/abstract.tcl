read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set lef $::env(VIEW_OUT)

# abstract
# Metal1 to Metal5 are obstructed whole, because the chip routes only TopMetal2 over the block.
write_abstract_lef -bloat_occupied_layers $lef.full

# TopMetal1 holds nothing but the supply straps, which are the pins. Its obstruction would cover them, so it is dropped.
set supply_layer TopMetal1
set in [open $lef.full]
set out [open $lef w]
set section ""
set layer ""
while {[gets $in line] >= 0} {
  if {$line eq "  OBS"} {
    set section obs
  } elseif {$line eq "  END"} {
    set section ""
    set layer ""
  }
  if {$section eq "obs"} {
    regexp {^\s+LAYER (\S+) ;} $line -> layer
  }
  if {$layer ne $supply_layer} {
    puts $out $line
  }
}
close $in
close $out
file delete $lef.full

# ports and outline of the database
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getSigType]
}

# pins and obstructions of the abstract
set uses [dict create]
set pin_layers [dict create]
set obstructions [dict create]
set size {}
set section ""
set in [open $lef]
while {[gets $in line] >= 0} {
  if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> x y]} {
    set size [list $x $y]
  } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set uses $pin ""
    dict set pin_layers $pin {}
  } elseif {$line eq "  OBS"} {
    set section obs
  } elseif {[regexp {^  END} $line]} {
    set section ""
  } elseif {$section eq "pin" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
    dict set uses $pin $use
  } elseif {$section eq "pin" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    dict lappend pin_layers $pin $layer
  } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    dict set obstructions $layer {}
  } elseif {$section eq "obs" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
  }
}
close $in

# check
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set failures {}
if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.005 || abs([lindex $size 1] - $height) > 0.005} {
  lappend failures "size {$size} against a die of $width x $height um"
}
if {[lsort [dict keys $uses]] ne [lsort [dict keys $ports]]} {
  lappend failures "[dict size $uses] pins against [dict size $ports] ports in the database"
}
set signal_pins 0
set used_layers {}
set supplies {}
dict for {name type} $ports {
  if {![dict exists $uses $name]} {
    continue
  }
  set layers [lsort -unique [dict get $pin_layers $name]]
  if {$type in {POWER GROUND}} {
    lappend supplies $name
    if {[dict get $uses $name] ne $type || $layers ne $supply_layer} {
      lappend failures "supply pin $name is [dict get $uses $name] on {$layers}"
    }
    continue
  }
  incr signal_pins
  if {[llength $layers] == 0} {
    lappend failures "pin $name has no shape"
  }
  foreach layer $layers {
    if {$layer ni $signal_layers} {
      lappend failures "signal pin $name on $layer"
    }
    lappend used_layers $layer
  }
}
if {[llength $supplies] == 0} {
  lappend failures "no supply pins"
}
if {[lsort [dict keys $obstructions]] ne $signal_layers} {
  lappend failures "obstructions on {[lsort [dict keys $obstructions]]}"
}
dict for {layer rects} $obstructions {
  set covered 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width - 0.005 && $y1 >= $height - 0.005} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend failures "the obstruction on $layer leaves part of the block open"
  }
}
if {[llength $failures] > 0} {
  error "abstract: [join $failures {; }]"
}
puts [format "abstract: %d pins, %d signal on %s, supply %s on %s, obstructions on %s, %s x %s um" [dict size $uses] \
  $signal_pins [lsort -unique $used_layers] [lsort $supplies] $supply_layer [lsort [dict keys $obstructions]] {*}$size]
