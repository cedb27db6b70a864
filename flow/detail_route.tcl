# ============================================================================
# detail_route.tcl: detailed routing and antenna repair
# ============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layers as set with the stage: signals M2 to M7, clocks M4 to M7. The seed
# is fixed, and the thread count is part of the stage's input hash, so a run
# repeats exactly.
#
# The router stops after six passes. In the run without a limit the markers
# fell from 17,074 to 24 by the sixth pass (guides tiles), which left them
# unchanged; the seventh (stubborn tiles) changed nothing in 9 minutes while
# memory grew from 21 to 34 GB. The 24 are short and spacing markers between
# signals and the M2-to-M7 via stacks of the grid on M3; they are left to
# the ECO stage and the records.
set drc_report $flow_dir/reports/5_2_detail_route.drc.rpt
detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 6 -drc_report_iter_step 5 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules, so check_antennas is
# expected to find nothing. Should it find a net, diodes are inserted and
# the router runs again, at most three times.
set antenna_report $flow_dir/reports/5_2_detail_route.antenna.rpt
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $antenna_report]
  puts "antenna: round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $drc_report -or_seed 1 -verbose 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $stream
}
puts "detail_route: $markers router markers left"

close_stage 5_2_detail_route.odb
