# ============================================================================
# detail_place.tcl: legal placement and setup repair
# ============================================================================

source flow/setup.tcl
open_stage 3_4_resize.odb

detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement
report_stage 3_5_detail_place

# Hold is left for after the clock tree, where the clocks are propagated
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
report_slack_classes 3_place
close_stage 3_place.odb
