# ============================================================================
# access.tcl: stored access points cleared before a reroute
# ============================================================================

# The router stores the preferred access point of every pin in the
# database. A Vt swap after detailed routing (replace_cell) keeps them,
# though they belong to the old master, and a rerun of the router on the
# routed database stopped with DRT-1231 (a pin without an access point) at
# untouched pins whose nets it ripped up: in runs d1 and e1, in trial t2,
# and in run g1 with only the swapped cells' points cleared. Every stored
# point is cleared, so that the rerun computes pin access for every cell as
# the first detailed route did. Returns the number of cells whose points
# belonged to another master, and the number of pins cleared.
proc feco_clear_access {} {
  set stale 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set other 0
    foreach iterm [$inst getITerms] {
      set points [$iterm getPrefAccessPoints]
      foreach point $points {
        if {[[[$point getMPin] getMaster] getName] ne $master} {
          set other 1
        }
      }
      if {[llength $points] > 0} {
        $iterm clearPrefAccessPoints
        incr pins
      }
    }
    incr stale $other
  }
  return [list $stale $pins]
}
