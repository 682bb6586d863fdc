read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driving_register {net} {
  set inst [[$net getFirstOutput] getInst]
  while {![[$inst getMaster] isSequential]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

proc driven_register {net} {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [driven_register [[$inst findITerm X] getNet]]
    }
  }
  error "case: no register behind [$net getName]"
}

proc move {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
  puts [format "case: moved %s by %.0f um, %.0f um" [$inst getName] $dx $dy]
}

# east pass-through register, 300 um west along the corridor
move [driving_register [[$block findBTerm {soft_out_data[0]}] getNet]] -300 0

# tap register, 400 um north of its region into the tracking channel
move [driving_register [[$block findBTerm tap_valid] getNet]] 0 400

# read register at the middle A_DOUT pin of the first SRAM by name, 100 um into its channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set macro [dict get $macros [lindex [lsort [dict keys $macros]] 0]]
set pins {}
foreach iterm [$macro getITerms] {
  if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
    lassign [$iterm getAvgXY] ok x y
    lappend pins [list $x $y $iterm]
  }
}
lassign [lindex [lsort -integer -index 0 $pins] [expr {[llength $pins] / 2}]] pin_x pin_y pin
set register [driven_register [$pin getNet]]
lassign [$register getLocation] x y
move $register 0 [expr {$y < $pin_y ? -100 : 100}]

write_db $::env(CASE_OUTPUT)
