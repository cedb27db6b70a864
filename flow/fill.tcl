# ============================================================================
# fill.tcl: filler cells in every gap of every row
# ============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_3_eco.odb

# The layout check wants every row filled and the taps kept. The placer
# fills each gap with fillers of its neighbours' Vt implant, so all three
# flavours are offered (DPL-0050 otherwise). Fillers have only the rails,
# which the routing already avoids. Decap cells are left out: their leakage
# is not wanted, and the grid is judged without them.
set fillers {}
foreach flavour {L R SL} {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose

# Filler count, for the stage log
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr count
  }
}
puts "fill: $count filler cells"

close_stage 6_1_fill.odb
