# ============================================================================
# global_route.tcl: global routing, congestion and timing on its wires
# ============================================================================

source flow/corners.tcl
set ::clock_tree_built 1
open_stage 4_2_cts_repair.odb
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
# Signals on M2 to M7, clocks on M4 to M7 (set with the stage). The lower
# layers lose more to pin access and the rails, so they are derated more.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

pin_access
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/5_1_global_route.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------
# Slew, setup at SS and hold at FF again, on the global routes' parasitics; the
# nets of moved and new cells are then routed again.
estimate_parasitics -global_routing
report_stage 5_1_global_route_before
global_route -start_incremental
# Slew and load again on the routes' estimate, with a margin below the
# Liberty limit of 320 ps; until run c1 the design was repaired only at
# placement, and sign-off read 19 pins over the limit at SS (0.373 ns).
repair_design -slew_margin 15 -cap_margin 10 -verbose
repair_timing -setup -repair_tns 100 -verbose
# Hold at 10 ps of margin: after a repair with 5 ps here, sign-off read
# -0.6 ps at SS on scan_in[6] (first routed run), so the extracted routes
# were at least 5.6 ps worse than the global routes on that path.
repair_timing -hold -hold_margin 10 -verbose
legalize_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_global_route.congestion.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_clock_skew -setup -scenes ss > $flow_dir/reports/5_1_global_route.clock.rpt
report_clock_skew -hold -scenes ff >> $flow_dir/reports/5_1_global_route.clock.rpt
report_clock_latency -scenes ss >> $flow_dir/reports/5_1_global_route.clock.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $flow_dir/reports/5_1_global_route.hold.rpt
report_wns -min -digits 1 >> $flow_dir/reports/5_1_global_route.hold.rpt
report_tns -min -digits 1 >> $flow_dir/reports/5_1_global_route.hold.rpt
save_picture $flow_dir/reports/5_1_global_route.png

report_stage 5_1_global_route
report_slack_classes 5_1_global_route
close_stage 5_1_global_route.odb
