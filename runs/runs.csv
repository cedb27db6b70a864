run,date,commit,stage_reached,lanes,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,note
synth-1,2026-12-23,before 4973d4c,1_synth,4,60782,7779.9,255.0,0.0,,,,19.4,first synthesis of the whole engine; sets LANES
synth-lanes2,2026-12-23,before 4973d4c,1_synth (failed),2,44582,,,,,,,,ORFS check -assert stops on four unmapped memories in lu_lane
place-1,2026-12-23,before 4973d4c,3_2_global_place (failed),4,,,,,,,,,GPL-0305 divergence with timing-driven placement; scan_en unbuffered (WNS -26 ns before repair)
place-2,2026-12-23,4973d4c,3_place,4,56359,8032.3,59.7,0.0,,,,14.9,ideal clocks; SS with 5% derates and 30 ps uncertainty; hold not analysed
cts-1,2026-12-23,5860a8b,4_2_cts_repair,4,66608,9004.4,42.9,0.0,6.5 (FF after repair),,,13.1,register tree with RAM clocks hung after it; 8341 hold buffers
route-1,2026-12-23,5860a8b,5_1_global_route,4,66608,9004.4,-0.8,-1.4,-32.4 (SS; FF not run),0,,13.1,no overflow on any layer; worst setup paths in the reciprocal
droute-1,2026-12-23,5860a8b,5_2_detail_route (stopped),4,66608,,,,,,5058 at 30% of pass 0,,stopped after 21 min at 14.7 GB; not converging within the session
place-3,2026-12-23,1d31357,3_place,4,56391,8032.0,49.3,0.0,,,,15.0,frozen RTL 6891464; scan_in port buffers; clk pin inside the die
droute-2,2026-12-23,before 6891464,5_2_detail_route (stopped),4,66739,9009.9,,,,,4158 after pass 2,13.2,earlier RTL; stopped to route the frozen RTL
route-2,2026-12-23,1d31357 without the repair margins,5_1_global_route,4,66215,8972.9,-53.3,-726.5,,0,,13.3,reciprocal remainder paths 59 ps slower than at placement
route-3,2026-12-23,1d31357,5_1_global_route,4,66253,8975.7,3.8,0.0,0.0 (FF after repair),0,,13.3,60 ps post-tree setup margin; setup and hold repair on the global routes (38 hold buffers)
droute-3,2026-12-23,1d31357,5_2_detail_route (stopped),4,66253,8975.7,,,,,24 after pass 5 and 6,13.3,pass 7 unchanged after 9 min while memory grew to 34 GB
