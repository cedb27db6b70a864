# ============================================================================
# check.tcl: the router's checker on the held routing's spliced database
# ============================================================================
# The scratch router of eco/functional/route.tcl does not judge every rule
# between its wires and the held ones as the checker does: with the held
# wires as special shapes (run g2) it left 0 markers, and sign-off's routing
# check then found 181 corner-spacing violations between new and held
# wires; with them as obstructions (trial t7) it left 2 markers that the
# checker did not confirm, and the checker found 2 new markers that named a
# held net. This session runs the router's checker (drt::check_drc, as
# sign-off's routing check does) on the spliced database and on release
# 2.1's closure, and takes the markers of the first that the second lacks
# (same type, layer, box and nets). The held nets that such a new marker
# names are added to reports/1_patch.markers.txt, for route.tcl to release
# in the next attempt, and the session exits with code 3. New markers that
# name only routed nets are listed but not acted on: release 2.1's closure
# has 845 markers of the checker that sign-off does not count against it
# (sign-off leaves out the checker's false markers at its tiles' edges),
# most of them of one net. With the held wires as special shapes the loop
# did not converge (trial t6: 182 corner-spacing markers with held nets,
# then 230 once their 168 nets were released; runs/release_2_2.rst,
# section 6.4); the make step fails after its sixth attempt.
#
# Inputs: FECO_DIR/1_patch.odb, FECO_START_DIR/final.odb,
# reports/1_patch.nets.txt and reports/1_patch.released.txt.
# Outputs: reports/1_patch.check.rpt (the new markers), and, with
# FECO_CHECK=start, reports/1_patch.start_drc.rpt (the closure's markers,
# kept between attempts and runs while its start database is unchanged).
# Clock nets that a new marker names are released too: their wires are
# copied with their non-default rule.

set out_dir $::env(FECO_DIR)
set start_dir $::env(FECO_START_DIR)
set_thread_count $::env(NUM_CORES)
source flow/eco_route.tcl
source eco/functional/names.tcl

proc read_lines {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}

# Markers as keys: type, layer, box and the sorted sources
proc marker_keys {report} {
  set keys [dict create]
  foreach marker [eco_markers $report] {
    set key [list [dict get $marker type] [dict get $marker layer] [dict get $marker box] \
               [lsort [dict get $marker srcs]]]
    dict set keys $key $marker
  }
  return $keys
}

# With FECO_CHECK=start, release 2.1's closure is checked, once for each
# start database; the recipe runs that session first
set start_report $out_dir/reports/1_patch.start_drc.rpt
if {[info exists ::env(FECO_CHECK)] && $::env(FECO_CHECK) eq "start"} {
  set start_hash [lindex [exec sha256sum $start_dir/final.odb] 0]
  if {[file exists $start_report] && [file exists $start_report.sha256]
      && [lindex [read_lines $start_report.sha256] 0] eq $start_hash} {
    puts "check: release 2.1's closure already checked ($start_report)"
    exit
  }
  file delete -force $start_report $start_report.sha256
  read_db $start_dir/final.odb
  drt::check_drc -output_file $start_report -marker_name feco_start
  if {![file exists $start_report]} {
    error "check: the checker wrote no report on release 2.1's closure"
  }
  set stream [open $start_report.sha256 w]
  puts $stream $start_hash
  close $stream
  puts "check: release 2.1's closure checked, [llength [eco_markers $start_report]] markers"
  exit
}
if {![file exists $start_report]} {
  error "check: no report of release 2.1's closure ($start_report)"
}

read_db $out_dir/1_patch.odb
set block [ord::get_db_block]
set report $out_dir/reports/1_patch.drc_all.rpt
file delete -force $report
drt::check_drc -output_file $report -marker_name feco_check
if {![file exists $report]} {
  error "check: the checker wrote no report"
}

set routed [dict create]
foreach name [read_lines $out_dir/reports/1_patch.nets.txt] {
  dict set routed $name 1
}
foreach line [read_lines $out_dir/reports/1_patch.released.txt] {
  dict set routed [lindex [split $line \t] 0] 1
}

set before [marker_keys $start_report]
set after [marker_keys $report]
set stream [open $out_dir/reports/1_patch.check.rpt w]
set new 0
set named [dict create]
set only_routed 0
dict for {key marker} $after {
  if {[dict exists $before $key]} {
    continue
  }
  incr new
  set held {}
  foreach source [dict get $marker srcs] {
    if {![string match net:* $source]} {
      continue
    }
    set net [feco_find_net $block [string range $source 4 end]]
    if {$net eq "NULL"} {
      error "check: a marker names net [string range $source 4 end], which is not in the database"
    }
    if {![dict exists $routed [$net getName]] && ![$net isSpecial]} {
      lappend held [$net getName]
    }
  }
  puts $stream "[dict get $marker type]\t[dict get $marker layer]\t[join [dict get $marker box] ,]\t[dict get $marker srcs]\t[expr {[llength $held] ? "held: $held" : "routed nets only"}]"
  if {[llength $held] == 0} {
    incr only_routed
  }
  foreach name $held {
    dict set named $name 1
  }
}
close $stream
puts "check: [dict size $after] markers, [dict size $before] on release 2.1's closure; $new new,\
  $only_routed of them naming only routed nets; [dict size $named] held nets named"

if {[dict size $named] > 0} {
  set stream [open $out_dir/reports/1_patch.markers.txt a]
  puts $stream [join [dict keys $named] \n]
  close $stream
  exit 3
}
