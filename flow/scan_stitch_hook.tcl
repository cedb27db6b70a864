# ============================================================================
# scan_stitch_hook.tcl: chain stitching on global placement, when present
# ============================================================================

source flow/setup.tcl
open_stage 3_2_global_place.odb

if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
} else {
  puts "scan_stitch: flow/scan_stitch.tcl is absent, netlist unchanged"
}

report_stage 3_3_scan_stitch
close_stage 3_3_scan_stitch.odb
