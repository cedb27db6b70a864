# ============================================================================
# check.tcl: constraint, macro and supply checks on a placed database
# ============================================================================

source flow/setup.tcl

set failures 0
proc verdict {name passed detail} {
  global failures
  puts "check [format %-12s $name] [expr {$passed ? "ok  " : "FAIL"}] $detail"
  if {!$passed} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints: every name matches and every endpoint is timed
# ----------------------------------------------------------------------------
# The flow's constraints are read with warnings as errors when the database
# opens; the shift mode's are read the same way after the timing checks.
if {[catch {open_stage $::env(CHECK_DB)} message]} {
  verdict constraints 0 $message
  exit 1
}
verdict constraints 1 "flow/aoraki_lu.sdc matches the netlist"

set clean [check_setup -verbose]
verdict timing $clean "check_setup: unconstrained endpoints, unclocked registers, missing port delays, loops"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# RAMs: fixed, inside the core, on the grid, apart, facing their lane
# ----------------------------------------------------------------------------
# Sites are 0.054 um wide from the core's west edge; the RAM pins need the
# origin on the 0.048 um M4 pitch.
set core   [$block getCoreArea]
set site   54
set pitch  48
set halo   [expr {2 * $units}]
set facing [dict create fakeram_256x128 R0 fakeregfile_64x64 MY]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict ram_count [expr {[llength $macros] == 8}] "[llength $macros] RAMs"
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set bounds [$inst getBBox]
  set problems {}
  if {![$inst isFixed]} {
    lappend problems "not fixed ([$inst getPlacementStatus])"
  }
  if {[$bounds xMin] < [$core xMin] || [$bounds yMin] < [$core yMin]
      || [$bounds xMax] > [$core xMax] || [$bounds yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {([$bounds xMin] - [$core xMin]) % $site != 0 || [$bounds yMin] % $pitch != 0} {
    lappend problems "off the grid at ([$bounds xMin], [$bounds yMin])"
  }
  if {[dict exists $facing $master] && [$inst getOrient] ne [dict get $facing $master]} {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$bounds xMin] < [$near xMax] + $halo && [$near xMin] < [$bounds xMax] + $halo
        && [$bounds yMin] < [$near yMax] + $halo && [$near yMin] < [$bounds yMax] + $halo} {
      lappend problems "within the halo of [$other getName]"
    }
  }
  verdict ram [expr {[llength $problems] == 0}] "$name $master [join $problems {, }]"
}

if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  verdict legal [expr {[catch {check_placement -verbose} message] == 0}] "check_placement $message"
}

# ----------------------------------------------------------------------------
# Supplies: every supply pin on its net, and the grid connected
# ----------------------------------------------------------------------------
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open] == 0}] "[llength $open] supply pins off VDD and VSS [lrange $open 0 4]"

foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning} message]
  verdict grid_$net [expr {!$failed}] "check_power_grid $message"
}

# ----------------------------------------------------------------------------
# Shift mode constraints
# ----------------------------------------------------------------------------
rename ::sta::sta_warn ::sta::sta_warn_relaxed
proc ::sta::sta_warn {id message} { ::sta::sta_error $id $message }
set failed [catch {read_sdc constraints/shift.sdc} message]
verdict shift [expr {!$failed}] "constraints/shift.sdc matches the netlist $message"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
