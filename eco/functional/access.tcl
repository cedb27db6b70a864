# ============================================================================
# access.tcl: stale access points before a reroute of a routed database
# ============================================================================

# A Vt swap after detailed routing (replace_cell) keeps the preferred access
# points that the router stored on each pin, and those belong to the old
# master. A later router reads them, finds no access point of the new
# master, and stops with DRT-1231 once it reroutes a net on such a pin. They
# are cleared, so that the router assigns fresh ones. Returns the number of
# cells cleared.
proc feco_clear_stale_access {} {
  set cleared 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set stale 0
    foreach iterm [$inst getITerms] {
      foreach point [$iterm getPrefAccessPoints] {
        if {[[[$point getMPin] getMaster] getName] ne $master} {
          set stale 1
        }
      }
    }
    if {$stale} {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
      incr cleared
    }
  }
  return $cleared
}
