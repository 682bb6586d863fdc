set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

scan_replace

# scan enable
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# every flop a scan flop
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq "sg13g2_sdfrbp_1"} {
    continue
  }
  error "[$inst getName] is a [$master getName], not a scan flop"
}

# clock gates open in shift
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
    error "the test input of clock gate [$inst getName] is not on scan_en"
  }
}
