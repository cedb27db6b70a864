name,figure,value
aoraki_lu,bench_panel_cycles,11137
aoraki_lu,cell_area_um2,8752.68
aoraki_lu,core_area_um2,22971.9
aoraki_lu,die_area_um2,23305.1
aoraki_lu,excepted_endpoints,0
aoraki_lu,exceptions,1
aoraki_lu,hold_slack_ns,0.007252
aoraki_lu,period_ns,1.25
aoraki_lu,power_mw,62.4406
aoraki_lu,setup_slack_ns,0.169054
aoraki_lu,synth_cells,61143
aoraki_lu,timed_endpoints,44454
aoraki_lu,wire_length_um,400518
aoraki_lu_900,bench_panel_cycles,11137
aoraki_lu_900,cell_area_um2,8752.68
aoraki_lu_900,core_area_um2,22971.9
aoraki_lu_900,die_area_um2,23305.1
aoraki_lu_900,excepted_endpoints,0
aoraki_lu_900,exceptions,1
aoraki_lu_900,hold_slack_ns,0.007252
aoraki_lu_900,period_ns,1.111
aoraki_lu_900,power_mw,67.4572
aoraki_lu_900,setup_slack_ns,0.030054
aoraki_lu_900,synth_cells,61143
aoraki_lu_900,timed_endpoints,44454
aoraki_lu_900,wire_length_um,400518
aoraki_lu_eco,bench_panel_cycles,11137
aoraki_lu_eco,cell_area_um2,8752.68
aoraki_lu_eco,core_area_um2,22971.9
aoraki_lu_eco,die_area_um2,23305.1
aoraki_lu_eco,excepted_endpoints,0
aoraki_lu_eco,exceptions,1
aoraki_lu_eco,hold_slack_ns,0.007252
aoraki_lu_eco,period_ns,1.25
aoraki_lu_eco,power_mw,61.2689
aoraki_lu_eco,setup_slack_ns,0.001334
aoraki_lu_eco,synth_cells,61143
aoraki_lu_eco,timed_endpoints,44454
aoraki_lu_eco,wire_length_um,400518
aoraki_lu_eco_900,bench_panel_cycles,11137
aoraki_lu_eco_900,cell_area_um2,8752.68
aoraki_lu_eco_900,core_area_um2,22971.9
aoraki_lu_eco_900,die_area_um2,23305.1
aoraki_lu_eco_900,excepted_endpoints,0
aoraki_lu_eco_900,exceptions,1
aoraki_lu_eco_900,hold_slack_ns,0.007252
aoraki_lu_eco_900,period_ns,1.111
aoraki_lu_eco_900,power_mw,66.2439
aoraki_lu_eco_900,setup_slack_ns,0.00104
aoraki_lu_eco_900,synth_cells,61143
aoraki_lu_eco_900,timed_endpoints,44454
aoraki_lu_eco_900,wire_length_um,400518
