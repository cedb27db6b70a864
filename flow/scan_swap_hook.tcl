# ============================================================================
# scan_swap_hook.tcl: scan flop swap on the floorplan, when present
# ============================================================================

source flow/setup.tcl
open_stage 2_1_floorplan.odb

if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
} else {
  puts "scan_swap: flow/scan_swap.tcl is absent, netlist unchanged"
}
report_design_area

report_stage 2_2_scan_swap
close_stage 2_2_scan_swap.odb
