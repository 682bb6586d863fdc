proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

proc macro_instances {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return register
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
    return buffer
  }
  return gate
}

# D pins that a net reaches through buffers and at most one gate
proc register_inputs {net {gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if {$kind eq "register" && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $iterm
    } elseif {$kind in {buffer gate} && $gates + ($kind eq "gate") <= 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
          lappend found {*}[register_inputs [$output getNet] [expr {$gates + ($kind eq "gate")}]]
        }
      }
    }
  }
  return $found
}

# the Q pin that drives a net through buffers and at most one gate
proc register_outputs {net {gates 0}} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set kind [cell_kind $inst]
  if {$kind eq "register"} {
    return [list $driver]
  }
  set found {}
  if {$kind in {buffer gate} && $gates + ($kind eq "gate") <= 1} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] == 0} {
        lappend found {*}[register_outputs [$input getNet] [expr {$gates + ($kind eq "gate")}]]
      }
    }
  }
  return $found
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return [list [micron $x] [micron $y]]
}

# die edge of a port's pin shape
proc pin_side {box die {elsewhere ""}} {
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return $elsewhere
}

# port and read registers with their distances to their pins
# The tap registers are measured to their region beside the rounded-tap macro, because the ECO revision moves
# their pins.
proc register_distances {block macros tap_region port_bound macro_bound} {
  set distances {}
  foreach {group pattern} {passthrough_west soft_in_* passthrough_east soft_out_* pilot pil_* steering steer_* \
    tap tap_* apb apb_*} {
    dict set distances $group {}
    foreach port [$block getBTerms] {
      if {![string match $pattern [$port getName]] || [$port getNet] eq "NULL"} {
        continue
      }
      set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
      set pin [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {[$port getIoType] eq "INPUT"} {
        set iterms [register_inputs [$port getNet]]
      } else {
        set iterms [register_outputs [$port getNet]]
      }
      foreach iterm $iterms {
        lassign [pin_xy $iterm] x y
        if {$group eq "tap"} {
          set distance 1e9
          foreach region_box [$tap_region getBoundaries] {
            set dx [expr {max(0.0, [micron [$region_box xMin]] - $x, $x - [micron [$region_box xMax]])}]
            set dy [expr {max(0.0, [micron [$region_box yMin]] - $y, $y - [micron [$region_box yMax]])}]
            set distance [expr {min($distance, $dx + $dy)}]
          }
        } else {
          set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
        }
        set target [expr {$group eq "tap" ? "the tap region" : [$port getName]}]
        dict lappend distances $group [list $distance [[$iterm getInst] getName] $target $port_bound]
      }
    }
  }

  foreach inst $macros {
    set group "read [string map {\\ {}} [$inst getName]]"
    dict set distances $group {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [pin_xy $iterm] pin_x pin_y
      foreach load [register_inputs [$iterm getNet]] {
        lassign [pin_xy $load] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        dict lappend distances $group [list $distance [[$load getInst] getName] [[$iterm getMTerm] getName] $macro_bound]
      }
    }
  }
  return $distances
}
