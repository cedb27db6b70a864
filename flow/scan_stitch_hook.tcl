# ============================================================================
# scan_stitch_hook.tcl: chain stitching and the scan_en tree on global
# placement, when present
# ============================================================================

source flow/setup.tcl
open_stage 3_2_global_place.odb

# The scan_en tree is built once stitching has taken the scan inputs off
# scan_en, since its loads are then the SE pins alone.
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
  source flow/scan_enable.tcl
} else {
  puts "scan_stitch: flow/scan_stitch.tcl is absent, netlist unchanged"
}

report_stage 3_3_scan_stitch
close_stage 3_3_scan_stitch.odb
