read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set views $::env(VIEW_OUT)

# cells without signal pins
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set physical {}
set fill {}
dict for {name count} $masters {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
    if {[string match sg13g2_fill_* $name]} {
      lappend fill $name
    }
    puts "netlist: $count instances of $name"
  }
}

# Cells without signal pins carry no logic, so the netlist without supplies leaves them out. Of those, only the fill
# cells also contain no devices, so the netlist with supplies leaves out the fill cells alone.
write_verilog -remove_cells $physical $views/bte.v
write_verilog -include_pwr_gnd -remove_cells $fill $views/bte.pg.v
