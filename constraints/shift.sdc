# ============================================================================
# shift.sdc: scan shift mode constraints of aoraki_lu
# ============================================================================

# ----------------------------------------------------------------------------
# Clock scan_clk
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The RAM macros have a typical view only, so they get 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Test
# scan_en is not held at a constant: it is an input with the port budget of
# the reset and test group below, so its paths through the scan_en tree to
# the SE pin of every scan flop and the test enable of every clock gate are
# timed at the scan clock, setup and hold. With scan_en free, both inputs of
# each scan flop (chain and functional) are timed at 10 ns.

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Stream in
set stream_in [get_ports {in_valid in_data[*] in_last}]
set_input_delay  {*}$outside -max 2500 $stream_in
set_input_delay  {*}$outside -min 0    $stream_in
set_output_delay {*}$outside -max 2500 [get_ports in_ready]
set_output_delay {*}$outside -min 0    [get_ports in_ready]

# Stream out
set stream_out [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$outside -max 2500 $stream_out
set_output_delay {*}$outside -min 0    $stream_out
set_input_delay  {*}$outside -max 2500 [get_ports out_ready]
set_input_delay  {*}$outside -min 0    [get_ports out_ready]

# Status
set status [get_ports {status_busy status_zero_pivot status_error}]
set_output_delay {*}$outside -max 2500 $status
set_output_delay {*}$outside -min 0    $status

# Reset and test
set control [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 2500 $control
set_input_delay  {*}$outside -min 0    $control
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
