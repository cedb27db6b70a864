# ============================================================================
# correlate.tcl: slack of every endpoint, as the ECO's timing session sees it
# ============================================================================
#   ECO_MODE=func|shift [ECO_CORNERS="ss tt ff"] ECO_SLACKS=<.tsv> openroad -exit eco/correlate.tcl
#
# Writes one line per endpoint, check and corner (SS, TT, FF): setup or
# hold, corner, slack in ps, endpoint. eco/correlate.py compares the file
# with sign-off's timing of the same database to derive the ECO's margins.

source eco/session.tcl

set mode $::env(ECO_MODE)
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {ss tt ff}}]
eco::open_session $mode $corners $eco::start
set stream [open $::env(ECO_SLACKS).new w]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $delay -scenes $corner \
                   -group_path_count 10000000 -endpoint_path_count 1] {
      puts $stream [format "%s\t%s\t%.4f\t%s" $check $corner [get_property $end slack] \
                      [get_full_name [get_property $end endpoint]]]
    }
  }
}
close $stream
file rename -force $::env(ECO_SLACKS).new $::env(ECO_SLACKS)
puts "eco: endpoint slacks of $mode written to $::env(ECO_SLACKS)"
