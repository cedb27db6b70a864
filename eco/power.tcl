# ============================================================================
# power.tcl: leakage of a database at SS and TT
# ============================================================================
#   ECO_POWER_DB=<.odb> ECO_POWER_REPORT=<.rpt> openroad -exit eco/power.tcl
#
# report_power of OpenSTA, one corner each: SS (0.63 V, 100 C) with the
# kit's SS Liberty and TT (0.7 V, 25 C) with its TT Liberty, for the three
# flavours, and the RAM macros' typical view at both. Leakage depends on
# the masters and the states of their inputs only, so neither parasitics
# nor constraints are read; the inputs take OpenSTA's default activity.
# Groups as report_power counts them (sequential, combinational, clock,
# macro) and the total, in mW.

source eco/session.tcl

set db     $::env(ECO_POWER_DB)
set report $::env(ECO_POWER_REPORT)
source $eco::platform/liberty_suppressions.tcl
define_corners ss tt
foreach corner {ss tt} {
  foreach file [eco::liberty_files [string toupper $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $db

set stream [open $report.new w]
puts $stream "# Leakage of $db, mW"
puts $stream [format "%-14s %12s %12s" group SS TT]
set table [dict create]
foreach corner {ss tt} {
  sta::redirect_string_begin
  report_power -corner $corner -digits 6
  set text [sta::redirect_string_end]
  set rows 0
  foreach line [split $text \n] {
    # Group  Internal  Switching  Leakage  Total  (share)
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set table $group $corner [expr {$leakage * 1000.0}]
      incr rows
    }
  }
  if {$rows < 2} {
    error "eco: cannot read the power report at $corner:\n$text"
  }
}
dict for {group values} $table {
  puts $stream [format "%-14s %12.4f %12.4f" $group [dict get $values ss] [dict get $values tt]]
}
close $stream
file rename -force $report.new $report
puts "eco: leakage of $db: SS [format %.4f [dict get $table Total ss]] mW, TT [format %.4f [dict get $table Total tt]] mW"
