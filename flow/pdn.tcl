# ============================================================================
# pdn.tcl: power grid, sized from the currents of the sign-off workload
# ============================================================================
# Currents at SS (0.63 V), from the sign-off power of the routed engine
# (62.5 mW, runs/routing_and_signoff.rst), per rail:
#   panel RAM  fakeram_256x128    5.3 mW (Liberty 2.3 + stated 3.0)  8.5 mA
#   column RAM fakeregfile_64x64  6.5 mW (Liberty 4.5 + stated 2.0) 10.3 mA
#   standard cells               15.3 mW                            24 mA,
#   about 1 uW/um2 on average; a clock buffer draws up to 4.5 uW.
# The static drop is held to 3% of the supply per rail (integration notes,
# section 4), 18.9 mV at SS. It is shared as follows: the M9 straps and the
# M8 mesh up to 6 mV, a RAM's own grid up to 4 mV, the rails and their via
# stacks up to 3 mV; the rest is margin for a new placement.
#
# Sheet and cut resistances of the kit (from setRC.tcl): M5 0.46, M6 0.38,
# M7 to M9 0.40 ohm per square; V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm a
# cut. The drop solver counts each cut shape as one cut, so a long cut
# across a wide strap counts as one: the wide-strap via rules of the kit
# (M5_M4widePWR0p864, M6_M5widePWR1p152) are left out, and pdngen builds
# arrays of square cuts there instead.

source flow/setup.tcl
open_stage 2_3_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The tile feeds VDD and VSS into the M9 straps every 40 um along each strap,
# the first 20 um from its end (integration notes, section 4;
# scripts/power_sources.py writes the points into signoff/power_sources.toml).
# The M9 straps keep their places and width, so the feed points stay where
# they are.
set feed_first 20.0
set feed_pitch 40.0

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails follow the rows. In parallel (28 ohm/um) they carry a
# row's current sideways to the nearest M5 strap.
#
# M5, 0.12 um every 5.4 um per net, VDD and VSS half a pitch apart: each
# rail gets a via stack to M5 every 5.4 um. Where a RAM's halo cuts a rail,
# the end hangs from one stack; with a clock buffer at the end, a 5.4 um end
# drops about 2 mV. A 10.8 um pitch, with half the stacks, read 11 mV in a
# trial at cells beside a halo; with this pitch the worst drop is 8 mV, at a
# column RAM. The stack
# (V2 3 cuts, V3 2, V4 2, about 20 ohm for tens of uA) is as wide as the
# strap: it lands 0.09 um of metal on M3 and M4 and nothing above, where
# stacks from M2 to M7 landed 0.27 um of metal on each of M3 to M6.
#
# M6 and M7, 0.288 um every 10.8 um per net, take the M5 straps up to M8:
# 8 V5 cuts where M5 crosses M6, 4 V6 cuts where M6 crosses M7. With a
# 21.6 um pitch the rows along the north edge read 22 mV. Each blocks
# about 8% of its layer's tracks (signal use at global route: M6 13%, M7 5%).
#
# M8 carries power only. Straps of 1.5 um every 5 um per net, VDD and VSS
# 2.5 um apart (gaps of 1.0 um, the wide-metal spacing): over a column RAM,
# which draws 10.3 mA from 8.4 x 28 um, the M7 straps then reach an M8 strap
# within 2.5 um. A 10 um pitch read 15 mV at the column RAMs. Since 5 um
# divides the feed pitch, the offset places a VDD strap 1.25 um below and a
# VSS strap 1.25 um above each row of feed points, so that both rails take
# their current into M8 beside the feed (with the two swapped, VDD read
# 1.3 mV more).
#
# M9, 1.4 um every 20 um per net, on the feed points' centre lines, with
# gaps of 1.0 um (the wide-metal spacing, which straps of 1.6 um with gaps
# of 0.8 um broke); the narrower straps added 0.3 mV in a trial. M8 to M9
# and M6 to M7 use cut pitches that keep the V8 and V6 spacing rules.
set m8_width  1.5
set m8_pitch  5.0
set m8_offset [expr {fmod($feed_first + ($m8_width + 1.0) / 2.0, $m8_pitch)}]
if {fmod($feed_pitch, $m8_pitch) != 0.0} {
  error "pdn: the M8 pitch $m8_pitch does not divide the feed pitch $feed_pitch"
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset $m8_offset \
  -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.4   -spacing 1.0   -pitch 20.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -dont_use_vias {M6_M5widePWR1p152}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# RAM grids
# ----------------------------------------------------------------------------
# A RAM's supply pins are M4 bars of 0.096 um across the whole macro (5.1
# ohm/um). M5 straps of 0.216 um cross every bar with 3 V4 cuts, M6 straps
# of 0.288 um cross the M5 straps with 12 V5 cuts, and M7 straps of 0.288 um
# cross the M6 straps with 4 V6 cuts and join every core M8 strap above the
# macro (76 V7 cuts each). The core's M5 to M7 straps stop at the 2 um halo.
# Pitches per net, from each macro's current (cut counts per net):
#
# column RAM, 8.36 x 28 um, 19 VDD bars, 10.3 mA (44 uA/um2):
#   M5 every 1.08 um: 7 or 8 straps, 380 to 460 V4 cuts (0.03 ohm); a bar
#   carries its 0.5 mA at most 0.54 um to a strap.
#   M6 every 5.6 um: 5 straps, 420 to 480 V5 cuts. This leaves 85% of the M6
#   tracks over the RAM to signals crossing between lanes, which used a third
#   of them over column RAM C2 in the last run.
#   M7 every 2.16 um: 4 straps, 80 V6 cuts (0.1 ohm, 1 mV).
# panel RAM, 16.72 x 84 um, 110 VDD bars, 8.5 mA (6 uA/um2):
#   M5 every 2.16 um: 8 straps, 2,300 to 2,600 V4 cuts.
#   M6 every 5.6 um: 15 straps, 1,440 V5 cuts.
#   M7 every 4.32 um: 4 straps, 240 V6 cuts (0.03 ohm).
# In trials the column RAMs read 6 to 8 mV, the panel RAMs 2 to 3 mV, most
# of it in M9 and M8 before the macro.
set ram_pitches {
  fakeregfile_64x64 {M5 1.08 M6 5.6 M7 2.16}
  fakeram_256x128   {M5 2.16 M6 5.6 M7 4.32}
}
set ram_widths {M5 0.216 M6 0.288 M7 0.288}

set rams [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [[$inst getMaster] getName]
  }
}
foreach ram [lsort -unique $rams] {
  if {![dict exists $ram_pitches $ram]} {
    error "pdn: no grid is sized for the macro $ram"
  }
  define_pdn_grid -name $ram -macro -cells $ram -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
  dict for {layer pitch} [dict get $ram_pitches $ram] {
    set width [dict get $ram_widths $layer]
    add_pdn_stripe -grid $ram -layer $layer -width $width \
      -spacing [expr {$pitch / 2.0 - $width}] -pitch $pitch -offset 0.5
  }
  add_pdn_connect -grid $ram -layers {M4 M5} -dont_use_vias {M5_M4widePWR0p864}
  add_pdn_connect -grid $ram -layers {M5 M6} -dont_use_vias {M6_M5widePWR1p152}
  add_pdn_connect -grid $ram -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $ram -layers {M7 M8}
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Standard cells are placed later, so only the grid and the RAMs are judged
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 2_4_pdn
close_stage 2_4_pdn.odb
