read_db $::env(BTE_BUILD)/2_floorplan.odb
set block [ord::get_db_block]

# supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails join TopMetal1 directly. Metal5 straps over the logic left the rails within about 8 um of each strap without
# a via stack to TopMetal1 (PDN-0178), so Metal5 carries supply over the macros only and stays free for the pass-through
# pins and wires elsewhere.
# The drop on a rail grows with the square of the strap pitch and peaks where a row starts at a macro halo. With every
# net at the default activity (about 300 mW at the slow corner) one placement dropped 3.2% at a pitch of 75.6 um, 2.7%
# at 50.4 um and 1.4% at 37.8 um (ten row pairs), which is taken for its margin under the 3% limit.
set top_pitch 37.8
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
