read_db $::env(BTE_BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails join TopMetal1 directly. Metal5 straps over the logic cut the rails within about 8 um of each strap off from
# TopMetal1 (PDN-0178), so Metal5 carries supply only over the macros, where no rails run, and stays free for the
# pass-through pins and wires elsewhere.
# Drop along a Metal1 rail fed from both ends is J h R p^2 / 8. At 40 mW/mm2 (J h = 0.25 uA/um on a rail serving 7.56 um)
# and 0.31 ohm/um it stays under 1 mV up to p = 300 um, so the rails never set the pitch. The TopMetal1 pitch of 75.6 um
# (20 row pairs) gives the narrowest macro three crossings and keeps the via stacks under the straps to 3% of the
# Metal2 and Metal4 tracks.
set top_pitch 75.6
set top_width 2.2

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grids
# The macros' supply pins run upright on Metal4: VDD! over the third next to the signal pins, VDDARRAY! over the rest and
# VSS! over the whole height. Straps every 10 um cross each pin several times.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0 -spacing 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $::env(BTE_BUILD)/3_pdn.odb
