name,figure,value
aoraki_lu,bench_panel_cycles,11138
aoraki_lu,cell_area_um2,8497.36
aoraki_lu,core_area_um2,22971.9
aoraki_lu,die_area_um2,23305.1
aoraki_lu,excepted_endpoints,0
aoraki_lu,exceptions,2
aoraki_lu,hold_slack_ns,0.003433
aoraki_lu,period_ns,1.25
aoraki_lu,power_mw,62.1251
aoraki_lu,setup_slack_ns,0.067077
aoraki_lu,synth_cells,58835
aoraki_lu,timed_endpoints,36090
aoraki_lu,wire_length_um,388693
aoraki_lu_eco,bench_panel_cycles,11138
aoraki_lu_eco,cell_area_um2,8497.36
aoraki_lu_eco,core_area_um2,22971.9
aoraki_lu_eco,die_area_um2,23305.1
aoraki_lu_eco,excepted_endpoints,0
aoraki_lu_eco,exceptions,2
aoraki_lu_eco,hold_slack_ns,0.005545
aoraki_lu_eco,period_ns,1.25
aoraki_lu_eco,power_mw,61.3065
aoraki_lu_eco,setup_slack_ns,0.00103
aoraki_lu_eco,synth_cells,58835
aoraki_lu_eco,timed_endpoints,36090
aoraki_lu_eco,wire_length_um,388693
