# ============================================================================
# lane_four_equiv.tcl: design with the previous lu_lane.sv against rtl/
# ============================================================================

set lanes  $::env(EQUIV_LANES)
set before $::env(EQUIV_BEFORE)
set files  $::env(EQUIV_FILES)

# The RAM macros become ports of the top, so their inputs are compared and
# both sides read the same data. The clock gate model is kept, and
# clk2fflogic turns its latch and every flop into logic on one global clock,
# so a changed gate enable is seen as a difference.
proc elaborate {name sources lanes} {
  yosys read_verilog -sv -lib tests/formal/boxes.sv
  yosys read_slang sim/ICGx1_ASAP7_75t_R.sv {*}$sources --top aoraki_lu -G LANES=$lanes --single-unit --compat vcs
  yosys prep -top aoraki_lu -flatten
  yosys chformal -remove
  yosys memory_map
  yosys opt_clean
  yosys expose -evert
  yosys select -assert-none t:* t:\$* %d
  yosys clk2fflogic
  yosys opt_clean
  yosys rename aoraki_lu $name
  yosys design -stash $name
}

# Both designs
set gold_sources [lmap file $files {
  expr {[file tail $file] eq "lu_lane.sv" ? $before : $file}
}]
if {[llength [lsearch -all -exact $gold_sources $before]] != 1} {
  error "lane_four_equiv: exactly one lu_lane.sv expected in EQUIV_FILES"
}
elaborate gold $gold_sources $lanes
elaborate gate $files $lanes

# Equivalence
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys select -assert-min 1 t:\$equiv

# equiv_struct merges the logic that both sides share, so only the cones
# that differ are left to the induction. A wrong merge leaves an unproven
# cell, never a false pass.
yosys equiv_struct -icells
yosys opt_clean
yosys equiv_induct -seq 1
yosys equiv_status -assert
