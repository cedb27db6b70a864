# ============================================================================
# patch_paths.tcl: worst paths through the functional ECO's cells
# ============================================================================

source eco/session.tcl

set corner [string tolower $::env(PATHS_CORNER)]
set delay  [expr {$corner eq "ss" ? "max" : "min"}]
eco::open_session $::env(PATHS_MODE) $corner $::env(ECO_START)

set cells [get_cells -quiet u_sequencer/eco22_*]
if {[llength $cells] == 0} {
  error "patch_paths: no cell of the patch in $::env(ECO_START)"
}
set pins [get_pins -of_objects $cells -filter "direction == output"]
puts "patch_paths: [llength $cells] cells of the patch, $delay paths at [string toupper $corner], mode $::env(PATHS_MODE)"
report_checks -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1 > $::env(PATHS_REPORT)
set worst [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  error "patch_paths: no $delay path through the patch"
}
puts [format "patch_paths: worst %s slack through the patch %.1f ps" $delay [get_property $worst slack]]
