# ============================================================================
# detail_route.tcl: detailed routing, checks and extracted timing
# ============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layers as set with the stage: signals M2 to M7, clocks M4 to M7
detailed_route -output_drc $flow_dir/reports/5_2_detail_route.drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this only confirms that none apply
check_antennas -report_file $flow_dir/reports/5_2_detail_route.antenna.rpt

close_stage 5_2_detail_route.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_2_detail_route
