# ============================================================================
# eco.tcl: timing ECO on the routed database, with extracted parasitics
# ============================================================================
# Setup at SS and hold at FF are judged on parasitics extracted from the
# detailed routes. The clock skew is first trimmed by Vt swaps of clock
# cells (flow/clock_trim.tcl), which move no wire. Where setup is then
# negative, hold is under the target below, or a pin breaks a slew or load
# limit, repair_timing or
# repair_design edits the netlist, only the new and resized cells are
# legalized, the wires of every net whose pins changed are removed, and
# those nets are routed again with the detailed route stage's settings.
# Router markers that the detailed route stage left are taken up by the
# same reroute. With nothing to trim, repair or reroute the database passes
# through unchanged.
#
# The script runs in two roles, chosen by ECO_STEP:
#   (unset)   the stage: edits, routes, writes 5_3_eco.odb, then extracts it
#   extract   a session of its own that reads ECO_DB, extracts it and writes
#             ECO_SPEF, or reads ECO_SPEF if it exists, and prints the worst
#             slacks; the constraints are FLOW_SDC where set
# Extraction rewrites the wires in memory (flow/eco_route.tcl), so the
# session that routes never extracts before it has written its database.
# In a session with the two corners of flow/corners.tcl, extract_parasitics
# leaves the timing without wire parasitics (every wire capacitance reads
# 0), so its result is written as SPEF and read back with read_spef, which
# serves both corners.

source flow/corners.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1

proc eco_print_slack {label} {
  puts [format "eco: %s, setup at SS %.1f ps, hold at FF %.1f ps, hold at SS %.1f ps" $label \
    [eco_worst max ss] [eco_worst min ff] [eco_worst min ss]]
}

# ----------------------------------------------------------------------------
# Role: parasitics and slack of a database, in a session of its own
# ----------------------------------------------------------------------------
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  open_stage $::env(ECO_DB)
  set_propagated_clock [all_clocks]
  if {![file exists $::env(ECO_SPEF)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
  }
  read_spef $::env(ECO_SPEF)
  set constraints flow/aoraki_lu.sdc
  if {[info exists ::env(FLOW_SDC)]} {
    set constraints $::env(FLOW_SDC)
  }
  eco_print_slack "[file tail $::env(ECO_DB)] with [file tail $constraints]"
  exit
}

# Runs the extraction role on a database, with the flow's constraints or
# one mode's
proc eco_measure {db spef {constraints ""}} {
  global env
  set saved [array get env]
  set env(ECO_STEP) extract
  set env(ECO_DB) $db
  set env(ECO_SPEF) $spef
  if {$constraints ne ""} {
    set env(FLOW_SDC) $constraints
  }
  set failed [catch {exec openroad -no_init -no_splash -threads $env(NUM_CORES) -exit flow/eco.tcl \
    |& grep -E "^eco:|ERROR|Error" >@ stdout} message]
  array unset env ECO_*
  array unset env FLOW_SDC
  array set env $saved
  if {$failed} {
    error "eco: measurement of $db failed: $message"
  }
}

# ----------------------------------------------------------------------------
# Role: the stage
# ----------------------------------------------------------------------------
set start [clock seconds]
set spef_before $flow_dir/5_3_eco_before.spef
file delete -force $spef_before
eco_measure 5_2_detail_route.odb $spef_before
foreach mode {func shift} {
  eco_measure 5_2_detail_route.odb $spef_before constraints/$mode.sdc
}

# Clock skew trim on the extracted routes (flow/clock_trim.tcl), in a
# session of its own at SS; its Vt swaps are applied below
set trim_list $flow_dir/5_3_clock_trim.txt
file delete -force $trim_list
if {[catch {exec env TRIM_DB=5_2_detail_route.odb TRIM_SPEF=$spef_before TRIM_OUT=$trim_list \
      openroad -no_init -no_splash -threads $env(NUM_CORES) -exit flow/clock_trim.tcl \
      |& grep -E "^clock_trim:|ERROR|Error" >@ stdout} message] || ![file exists $trim_list]} {
  error "eco: clock trim failed: $message"
}

open_stage 5_2_detail_route.odb
set_propagated_clock [all_clocks]
read_spef $spef_before
file delete $spef_before
set block [ord::get_db_block]
report_stage 5_3_eco_before

# Swaps of clock cells between Vt flavours of one footprint: no wire moves
set trim_swaps 0
set handle [open $trim_list]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line cell master
  replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
  incr trim_swaps
}
close $handle
puts "eco: $trim_swaps clock cells swapped by the skew trim"
set setup_before [eco_worst max ss]
set hold_before  [expr {min([eco_worst min ff], [eco_worst min ss])}]

# Hold target, in ps beyond the uncertainty. 6 ps is the block's own hold
# allowance for flat timing at the tile, kept as a requirement; no run has
# timed this block flat inside a tile. The other 3 ps cover this session's difference
# from sign-off's timing (0.3 ps at FF on run d1) and the nets routed again.
# Vt swaps, registers included, move no wire, so after them new cells are
# added only below the floor. The router's rerun of a routed database
# stopped with DRT-1231 at untouched pins in runs d1 and e1.
set hold_target 9.0
set hold_floor  7.0
eco_print_slack "before, read from SPEF, after the skew trim"
# Slew and load limits (the Liberty's, at both corners), counted on the
# extracted routes: placement and global routing repair them with margins,
# and what the detailed routes still break is repaired here.
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before, $electrical_before pins over the slew or load limit"
# The detailed route stage stops after a fixed number of passes. The markers
# that it leaves are checked afresh (eco_markers_confirmed; the checker reads the
# design at its first call in a session, so this comes after the clock cell
# swaps and before any other edit); those that stand
# are taken up by the router of the reroute round below. In run d1 the router
# left three M2 markers on two clock leaf nets, which the fresh check, the
# one that sign-off runs, did not find: wires of one clock net 18 nm apart
# and a clock wire's end 31 nm from a flip-flop's M2 obstruction, closer
# than the tree's double spacing and no closer than the technology LEF's
# 18 nm. Those stay in the layout and are listed in
# reports/5_3_eco.markers.tsv.
set markers_left [eco_marker_count $flow_dir/reports/5_2_detail_route.drc.rpt]
set markers_before [llength [eco_markers_confirmed $flow_dir/reports/5_2_detail_route.drc.rpt \
  $flow_dir/reports/5_3_eco.markers.tsv]]
puts "eco: before, $markers_left router markers left by the detailed route stage, $markers_before of them found afresh"

proc pass_through {} {
  global flow_dir
  file copy -force $flow_dir/5_2_detail_route.odb $flow_dir/5_3_eco.odb
  # The copy keeps the source's date, which make would take as out of date
  file mtime $flow_dir/5_3_eco.odb [clock seconds]
}

if {$trim_swaps == 0 && $setup_before >= 0 && $hold_before >= $hold_target && $electrical_before == 0 && $markers_before == 0} {
  puts "eco: nothing to repair"
  pass_through
  exit
}

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------
# Swaps between Vt flavours of one size keep every pin and wire, so misses
# that they mend need no routing (flow/eco_route.tcl, eco_vt_repair).
set swaps [eco_vt_repair $hold_target]
set setup_vt [eco_worst max ss]
set hold_vt  [eco_worst_hold]
puts [format "eco: %d Vt swaps, setup at SS %.1f ps, hold %.1f ps" $swaps $setup_vt $hold_vt]

# ----------------------------------------------------------------------------
# Repair with new cells and routing
# ----------------------------------------------------------------------------
# The incremental global route starts before the edits, so that it records
# the nets they touch; repair_timing then removes the wires of the nets it
# changes. Layer adjustments are not set: the incremental grid of a routed
# database takes its capacity from the tracks left free by the wires, and
# ignores them.
if {$setup_vt < 0 || $hold_vt < $hold_floor || $electrical_before > 0 || $markers_before > 0} {
  set snapshot [eco_snapshot]
  set locked [eco_lock]
  global_route -start_incremental
  if {$electrical_before > 0} {
    repair_design -slew_margin 5 -cap_margin 5 -verbose
  }
  if {$setup_vt < 0} {
    repair_timing -setup -repair_tns 100 -verbose
  }
  repair_timing -hold -hold_margin $hold_target -verbose
  detailed_placement
  eco_unlock $locked
  check_placement -verbose

  set change [eco_changed_nets $snapshot]
  set nets [dict get $change nets]
  set insts [dict get $change insts]

  # The nets of the markers that the detailed route stage left are routed
  # again, and their cells count as changed, so that a retry of the router
  # (eco_reroute) also clears the wires beside them.
  foreach net [eco_marker_nets $flow_dir/reports/5_2_detail_route.drc.rpt] {
    if {$net ni $nets} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ni $insts} {
        lappend insts [$iterm getInst]
      }
    }
  }
  set destroyed [eco_destroy_wires $nets]
  puts "eco: [dict get $change added] cells added, [dict get $change changed] resized or moved,\
    [dict get $change removed] removed; [llength $nets] nets to route again, $destroyed wires removed"

  set drc_report $flow_dir/reports/5_3_eco.drc.rpt
  set markers [eco_reroute $drc_report $insts $flow_dir/logs/5_3_eco.log]
  puts "eco: $markers router markers left"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
close_stage 5_3_eco.odb
puts "eco: database written after [expr {([clock seconds] - $start) / 60}] min"
set spef_after $flow_dir/5_3_eco.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_after
read_spef $spef_after
report_stage 5_3_eco
eco_print_slack "after, extracted"
puts "eco: after, [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] pins over the slew or load limit"
foreach mode {func shift} {
  eco_measure 5_3_eco.odb $spef_after constraints/$mode.sdc
}
