# ============================================================================
# final.tcl: the final database, DEF, netlist, parasitics and timing
# ============================================================================

source flow/corners.tcl
set ::clock_tree_built 1
open_stage 6_1_fill.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches. Sign-off reads
# final.odb and final.gds, which is streamed from final.def.
global_connect
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing at SS (setup) and FF (hold)
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, used at both corners. In a session
# with two corners, extract_parasitics leaves the timer without wire
# parasitics (every wire capacitance reads 0), so the result is written as
# SPEF and read back, which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
report_stage final

set file $flow_dir/reports/final.hold.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > $file
report_wns -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
foreach {corner delay} {ss max ff min ss min} {
  set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "worst %s slack at %s: %.1f ps" $delay $corner [get_property $worst slack]]
}
report_clock_skew -setup -scenes ss > $flow_dir/reports/final.clock.rpt
report_clock_skew -hold -scenes ff >> $flow_dir/reports/final.clock.rpt
report_clock_latency -scenes ss >> $flow_dir/reports/final.clock.rpt
report_clock_latency -scenes ff >> $flow_dir/reports/final.clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/final.electrical.rpt
