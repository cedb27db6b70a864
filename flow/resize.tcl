# ============================================================================
# resize.tcl: electrical repair after global placement
# ============================================================================

source flow/setup.tcl
open_stage 3_3_scan_stitch.odb

# The lane regions have set the lanes between their RAMs in global
# placement. They are removed here: the legalizer fails on them (DPL-0017 on
# lane cells, DPL-0036 on repair buffers that join no group), and legal
# placement then moves cells by a few sites only.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
# Slew and load with margins below the Liberty limits (slew 320 ps): the
# routes come out longer than the placement estimate, and the first routed
# runs left 14 to 32 pins up to 0.373 ns at sign-off (run c1), among them
# the 59-pin net column[0] of the sequencer, at 0.344 ns at FF.
repair_design -slew_margin 20 -cap_margin 10 -verbose
report_floating_nets

report_stage 3_4_resize
close_stage 3_4_resize.odb
