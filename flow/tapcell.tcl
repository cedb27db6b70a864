# ============================================================================
# tapcell.tcl: well taps and rows cut around the RAMs
# ============================================================================

source flow/setup.tcl
open_stage 2_2_scan_swap.odb

# Rows are cut 2 um around each RAM, which is the RAMs' halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

report_stage 2_3_tapcell
close_stage 2_3_tapcell.odb
