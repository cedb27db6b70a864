# ============================================================================
# views.tcl: hand-off views of the routed block, one corner per session
# ============================================================================
# Run with VIEW_CORNER = SS, TT or FF for that corner's Liberty, or ALL for
# the corner-free views (LEF, netlist, SDC). With several corners loaded, a
# timing model of the fast corner would take the slow corner's delays, so
# each Liberty view is written in a session of its own.

set flow_dir  $::env(FLOW_DIR)
set platform  $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)
file mkdir $views_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

if {$corner ne "ALL"} {
  # The file dates differ by group, so each group is found by its pattern
  source $platform/liberty_suppressions.tcl
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      if {[llength $files] == 0} {
        error "views: no $group $flavour Liberty at $corner"
      }
      read_liberty [lindex $files 0]
    }
  }
  # The RAMs have a typical view only, used at every corner
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
}

read_db $flow_dir/final.odb

if {$corner eq "ALL"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/aoraki_lu.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/aoraki_lu.v
  puts "views: LEF and netlist written"
  exit
}

read_spef $flow_dir/final.spef

# With VIEW_MODE set, the session writes that mode's constraints as the
# timer read them (a mode per session: a port's delay with a reference pin
# cannot be replaced by a second file).
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views_dir/aoraki_lu.$mode.sdc
  puts "views: $views_dir/aoraki_lu.$mode.sdc"
  exit
}

read_sdc flow/views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name aoraki_lu_$corner $views_dir/aoraki_lu_$corner.lib
puts "views: $views_dir/aoraki_lu_$corner.lib"
