# ============================================================================
# corners.tcl: a session with the SS and FF corners
# ============================================================================
# Sourced in place of setup.tcl where hold is judged beside setup. The
# session setup reads the SS view without a corner; it is sent to the ss
# corner here, and the FF view is added. The macros have a typical view
# only, used at both corners (the constraints derate it by 10%).

define_corners ss ff
rename read_liberty read_liberty_any
proc read_liberty {file} {
  read_liberty_any -corner ss $file
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_any read_liberty

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner ff [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]] 0]
  }
}
read_liberty -corner ff $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner ff $platform/lib/NLDM/fakeregfile_64x64.lib
