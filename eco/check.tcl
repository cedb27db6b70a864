# ============================================================================
# check.tcl: a swap list of the leakage ECO judged in one mode at one corner
# ============================================================================
#   ECO_MODE=func|shift ECO_CORNER=ss|tt|ff ECO_SWAPS=<in.tsv> ECO_KEPT=<out.tsv>
#   openroad -exit eco/check.tcl
#
# One mode and one corner per session, as sign-off times them. The session
# opens the start database, takes the state of every check, applies the
# swap list and judges:
#   - setup and hold at the corner: no endpoint under its margin (setup
#     ECO_SETUP_MARGIN, hold ECO_HOLD_MARGIN) that was not under it at the
#     start, and none that was under it loses slack;
#   - maximum slew and capacitance: no new violation, none worse.
# Swaps that break a check are put back (those on the worst path to each
# failing endpoint, or, where none is on it, those loading its nets or
# driving the other inputs of its cells) until none does. The list that passes is written to ECO_KEPT.
#
# Exit status: 0 if every swap was kept, 3 if some were put back (the
# sessions judged before then see a list that has changed), 1 on an error.

source eco/session.tcl

set started [clock seconds]
set mode    $::env(ECO_MODE)
set corner  $::env(ECO_CORNER)
set checks  [eco::checks $corner $corner]
set label   "$mode $corner"

eco::open_session $mode $corner $eco::start
set swaps [eco::read_swaps $::env(ECO_SWAPS)]
puts "eco check $label: [dict size $swaps] swaps from $::env(ECO_SWAPS)"

set before [eco::slack_line $checks]
set state [eco::baseline $checks]
eco::apply_swaps $swaps

set reverted {}
while {1} {
  set found [eco::violations $checks $state]
  if {![llength $found]} {
    break
  }
  foreach violation [lrange $found 0 19] {
    puts "eco check $label: worse: [join $violation { }]"
  }
  set culprits [eco::culprits $found $swaps]
  if {![llength $culprits]} {
    error "eco check $label: [llength $found] checks worse than at the start, and no swap to put back"
  }
  foreach name $culprits {
    eco::swap [dict get $eco::instances $name] [lindex [dict get $swaps $name] 0]
    dict unset swaps $name
    lappend reverted $name
  }
}

puts "eco check $label: before: $before"
puts "eco check $label: after:  [eco::slack_line $checks]"
puts "eco check $label: [llength $reverted] swaps put back, [dict size $swaps] kept ([expr {[clock seconds] - $started}] s)"
eco::write_swaps $::env(ECO_KEPT) $swaps

# Worst paths after the swaps, for the record
set report $eco::dir/reports/timing.${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 >> $report
set stream [open $report a]
puts $stream "before: $before"
puts $stream "after:  [eco::slack_line $checks]"
close $stream

exit [expr {[llength $reverted] ? 3 : 0}]
