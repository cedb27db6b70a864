# ============================================================================
# timing.tcl: timing of the patched database, mended as the routed stage does
# ============================================================================

source flow/corners.tcl
source flow/eco_route.tcl
source eco/functional/access.tcl
set ::clock_tree_built 1
set start [clock seconds]

proc feco_print_slack {label} {
  puts [format "feco: %s, setup at SS %.1f ps, hold at FF %.1f ps, hold at SS %.1f ps" $label \
    [eco_worst max ss] [eco_worst min ff] [eco_worst min ss]]
}

# Parasitics of the routed patch in a session of their own, as in flow/eco.tcl
proc feco_measure {db spef {constraints ""}} {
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
    error "feco: measurement of $db failed: $message"
  }
}

set spef_before $flow_dir/2_timing_before.spef
file delete -force $spef_before
feco_measure 1_patch.odb $spef_before
foreach mode {func shift} {
  feco_measure 1_patch.odb $spef_before constraints/$mode.sdc
}

open_stage 1_patch.odb
set_propagated_clock [all_clocks]
read_spef $spef_before
file delete $spef_before
report_stage 2_timing_before
puts "feco: [check_antennas -report_file $flow_dir/reports/2_timing.antenna.rpt] nets over the antenna ratio after the reroute"

# Targets of flow/eco.tcl: hold 9 ps beyond the uncertainty, new cells only
# below 7 ps, setup above zero at SS, no slew or load over the limits
set hold_target 9.0
set hold_floor  7.0
set setup_before [eco_worst max ss]
set hold_before  [eco_worst_hold]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
feco_print_slack "before, read from SPEF"
puts "feco: before, $electrical_before pins over the slew or load limit"

if {$setup_before >= 0 && $hold_before >= $hold_target && $electrical_before == 0} {
  puts "feco: nothing to repair"
  file copy -force $flow_dir/1_patch.odb $flow_dir/2_timing.odb
  file mtime $flow_dir/2_timing.odb [clock seconds]
  exit
}

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------
set swaps [eco_vt_repair $hold_target]
set setup_vt [eco_worst max ss]
set hold_vt  [eco_worst_hold]
puts [format "feco: %d Vt swaps, setup at SS %.1f ps, hold %.1f ps" $swaps $setup_vt $hold_vt]

# ----------------------------------------------------------------------------
# Repair with new cells and routing
# ----------------------------------------------------------------------------
if {$setup_vt < 0 || $hold_vt < $hold_floor || $electrical_before > 0} {
  lassign [feco_clear_access] stale pins
puts "feco: stored access points cleared on $pins pins, of another master on $stale cells"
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

  # New cells keep a free site on each side, as in eco/functional/patch.tcl
  set known [dict get $snapshot cells]
  set new_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $new_cells { $inst getName }]] -left 1 -right 1
  }

  # A cell sized up in place overlaps its neighbours, so it is legalized
  # too; run g1's first repair left five such overlaps with it held
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name] && [lindex [dict get $known $name] 0] ne [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  eco_unlock $locked
  check_placement -verbose

  set change [eco_changed_nets $snapshot]
  set nets [dict get $change nets]
  set destroyed [eco_destroy_wires $nets]
  puts "feco: [dict get $change added] cells added, [dict get $change changed] resized or moved,\
    [dict get $change removed] removed; [llength $nets] nets to route again, $destroyed wires removed"
  set markers [eco_reroute $flow_dir/reports/2_timing.drc.rpt [dict get $change insts] $flow_dir/logs/2_timing.log]
  puts "feco: $markers router markers left"
}

close_stage 2_timing.odb
puts "feco: database written after [expr {([clock seconds] - $start) / 60}] min"
set spef_after $flow_dir/2_timing.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_after
read_spef $spef_after
report_stage 2_timing
feco_print_slack "after, extracted"
puts "feco: after, [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] pins over the slew or load limit"
foreach mode {func shift} {
  feco_measure 2_timing.odb $spef_after constraints/$mode.sdc
}
