set block [ord::get_db_block]
set band [expr {50 * [$block getDbUnitsPerMicron]}]
set chains {clk {0 1 2 3 4 5 6} pclk {7}}
set synchronizer_stage {\.(stage\[[0-9]+\]|first)(\[[0-9]+\])*\$}

# scan flops by the clock port that reaches them through buffers and clock gates
set domains {}
set clock_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the clock of [$inst getName] has no driver"
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_slgcp_1 { set net [[$driver findITerm CLK] getNet] }
      sg13g2_buf_* { set net [[$driver findITerm A] getNet] }
      default { error "the clock of [$inst getName] passes [$driver getName], which is no buffer or clock gate" }
    }
  }
  set clock [[lindex [$net getBTerms] 0] getName]
  dict lappend domains $clock $inst
  dict set clock_of [$inst getName] $clock
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $chains]]} {
  error "scan flops are clocked from [dict keys $domains], expected [dict keys $chains]"
}

dict for {clock indices} $chains {
  # serpentine order in horizontal bands
  set ordered {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set total [llength $ordered]
  set count [llength $indices]

  foreach index $indices {
    set position [lsearch $indices $index]
    set chain {}
    foreach entry [lrange $ordered [expr {$position * $total / $count}] [expr {($position + 1) * $total / $count - 1}]] {
      lappend chain [lindex $entry 2]
    }

    # The chain must not end on a synchronizer stage before the last, found by its name in the wrappers or by its
    # input from the other clock, nor on a flop that drives a port. The last flop that is none of these is moved to the end.
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0} {
      set inst [lindex $chain $last]
      set source ""
      foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [[$iterm getInst] getName]
        }
      }
      set crossing [expr {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock}]
      set stage [regexp $synchronizer_stage [string map {\\ {}} [$inst getName]]]
      set drives_port [llength [[[$inst findITerm Q] getNet] getBTerms]]
      if {!$crossing && !$stage && !$drives_port} {
        break
      }
      incr last -1
    }
    if {$last < 0} {
      error "chain $index has no flop that can end it"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # stitch
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # scan output, and the constant that drove it
    set output [$block findBTerm "scan_out\[$index\]"]
    set net [$output getNet]
    $output disconnect
    $output connect $previous
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$block findBTerm [$net getName]] ne "NULL"} {
      $net rename "scan_out_constant"
    }

    puts "scan chain $index: [llength $chain] flops on $clock, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}
