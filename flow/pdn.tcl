# ============================================================================
# pdn.tcl: power grid, rails to the M8 and M9 mesh
# ============================================================================

source flow/setup.tcl
open_stage 2_3_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 reach the M7 straps by via stacks. M7 straps of
# 0.288 um at a 5.4 um pitch take about 14% of its tracks, a pitch short
# enough for two pairs to cross every column RAM, and the M8 and M9
# mesh carries the current across the block. Core-wide M6 straps would cover
# whole rails, which then get no stack to M7 (pdngen fails its channel
# repair, PDN-0179), so M6 straps lie over the RAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 20.0 -offset 5.0

# The default via array breaks V8 spacing, hence the cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# RAM grid
# ----------------------------------------------------------------------------
# The RAMs' supply pins are M4 bars across the whole macro. M5 straps cross
# them, starting 1 um in from the signal pin edge, and M6 straps take them to
# the core's M7 straps. The default V6 array breaks its spacing rule.
set rams [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name rams -macro -cells [lsort -unique $rams] -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid rams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Standard cells are placed later, so only the grid and the RAMs are judged
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 2_4_pdn
close_stage 2_4_pdn.odb
