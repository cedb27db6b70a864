# ============================================================================
# cts_repair.tcl: setup and hold repair with propagated clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The session setup reads the SS view without a corner. It is sent to the
# ss corner here, and the FF view is added for hold.
define_corners ss ff
rename read_liberty read_liberty_any
proc read_liberty {file} {
  read_liberty_any -corner ss $file
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_any read_liberty

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner ff [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]] 0]
  }
}

# The macros have a typical view only, used at both corners
read_liberty -corner ff $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner ff $platform/lib/NLDM/fakeregfile_64x64.lib

open_stage 4_1_cts.odb
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_2_cts_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set file $flow_dir/reports/4_2_cts_repair.clock.rpt
report_clock_skew -setup -scenes ss > $file
report_clock_skew -hold -scenes ff >> $file
report_clock_latency -scenes ss >> $file
report_clock_latency -scenes ff >> $file
# Clock arrivals of free and gated registers and of the RAMs. The skew
# report above also counts the clock gates' own clock pins as sinks.
set macros [::clock_arrival::macros]
set arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  if {[[[$pin instance] cell] name] in $macros} {
    set kind ram
  } elseif {[string match *clk_regs [get_full_name [get_nets -of_objects $pin]]]} {
    set kind free
  } else {
    set kind gated
  }
  dict for {corner time} $corners {
    dict lappend arrivals "$corner $kind" [sta::time_sta_ui $time]
  }
}
set stream [open $flow_dir/reports/4_2_cts_repair.arrival.rpt w]
puts $stream [format "%-6s %-6s %6s %8s %8s %8s %8s" corner sinks count min mean max spread]
foreach key [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $stream [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $stream
puts [exec cat $flow_dir/reports/4_2_cts_repair.arrival.rpt]

set file $flow_dir/reports/4_2_cts_repair.hold.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > $file
report_wns -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
foreach {corner delay} {ss max ff min} {
  set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "worst %s slack at %s: %.1f ps" $delay $corner [get_property $worst slack]]
}

report_stage 4_2_cts_repair
close_stage 4_2_cts_repair.odb
