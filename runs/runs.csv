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
eco-trial,2026-12-24,before 48dbf23,5_3_eco on the first routed database,4,66353,8983.0,3.5,,1.7 (FF func),,20 (the grid's via-stack markers of the input),13.3,ECO reroute on unextracted wires: 100 hold buffers and one Vt swap; router 66 min on 5 threads; 22 GB
pdn-trial,2026-12-24,before 48dbf23,2_4_pdn to 5_1_global_route; ir on the first routed database regridded,4,,,3.8 (before GR repair),,,0,,,grid from the currents: IR 1.10% VDD / 1.31% VSS (from 7.0% / 5.9%); stacks stop at M5
synth-names,2026-12-24,991c7db,1_synth,4,58898,7574.7,362.7,0.0,,,,18.8,"arrays as flip-flop words and RTL state encoding kept; rtl check 204 points (from 2,493) on the scan-swapped netlist"
c1-place,2026-12-24,7043bd3,3_place,4,56372,8020.2,126.8,0.0,,,,14.1,new grid; scan_en tree per bank stripe
c1-cts,2026-12-24,7043bd3,4_2_cts_repair,4,62085,8650.7,112.3,0.0,9.5 (FF),,,13.3,tree by levels: spread 12.0 ps and latest 279.3 ps at SS (placement estimate); 3839 hold buffers (2473 scan SI hops)
c1-route,2026-12-24,7043bd3,5_1_global_route,4,62222,8660.7,56.1,0.0,,0,,13.3,137 hold buffers on the global routes (10 ps margin)
c1-droute,2026-12-24,7043bd3,5_2_detail_route,4,62222,8660.7,,,,,0 after pass 5,13.3,markers 19664 / 2572 / 1890 / 72 / 14 / 0; 73 min on 12 threads; 22 GB
c1-final,2026-12-24,7043bd3,final,4,62222,8660.7,91.9,0.0,1.8 (FF); 13.3 (SS),,,13.3,ECO stage: nothing to repair (extracted: setup SS +91.9 ps; hold FF +1.8 ps; shift hold FF +7.5 ps)
synth-keep,2026-12-24,before 0fba1f3,1_synth; rtl check on the scan-swapped netlist,4,59072,7573.0,,,,,,,every RTL flip-flop kept (24 more than 8308); rtl check: 204 of 8769 points; only the 104 constant FMA bits unpaired (the 5 merged registers paired)
c2t-limit,2026-12-24,before 0fba1f3,3_place,4,56753,8077.0,95.2,0.0,,,,13.1,"improve_placement -max_displacement 10: 95.2 ps at 3_place; run c2 without the limit, otherwise the same: 97.8 ps (c1: 126.8 ps, before the kept flip-flops and the repair margins); setup +20.3 ps at global route (c1: +56.1); limit dropped as a suspect before c2 showed it cost 2.6 ps"
c2t-tree,2026-12-24,before 0fba1f3,5_1_global_route,4,61837,8659.4,20.3,0.0,,0,,12.7,tree of 0fba1f3 on the c2t-limit placement: 3077 hold buffers after the tree (RAM 0; SI 2597; functional 240; mixed 240) + 123; skew SS 28.7 / FF 22.1 ps and insertion 278.9 ps (placement estimate); 10 slew nets repaired at GR
c2t-tree-c1,2026-12-24,before 0fba1f3,5_1_global_route,4,62646,8723.1,18.8,0.0,,0,,12.5,tree of run c1 on the same placement: 3891 hold buffers after the tree (RAM 374; SI 2484; functional 693; mixed 340) + 123; skew SS 30.3 / FF 21.8 ps and insertion 281.2 ps (placement estimate)
eco-slew-trial,2026-12-24,before 0fba1f3,5_3_eco on the c1 routed database (stopped),4,,,91.9,,1.8 (FF),,,,slew repair in the ECO stage: 19 pins over the limit; repair_design 13 buffers in 8 nets and 1 resize; 24 nets to reroute; stopped in the router's first pass after 21 min (20 GB) to free memory for run c2
c2-place,2026-12-24,0fba1f3,3_place,4,56753,8077.0,97.8,0.0,,,,13.1,clean checkout; every RTL flip-flop kept; repair_design margins
c2-cts,2026-12-24,0fba1f3,4_2_cts_repair,4,61908,8668.5,77.7,0.0,9.6 (FF),,,12.6,1452 tree buffers; 3277 hold buffers (SI 2724; functional 264; mixed 289; RAM 0)
c2-route,2026-12-24,0fba1f3,5_1_global_route,4,62099,8684.0,12.1,0.0,,0,,12.6,slew repair 30 buffers + 12 resizes in 21 nets; 161 hold buffers
c2-droute,2026-12-24,0fba1f3,5_2_detail_route,4,62099,8684.0,,,,,0 after pass 7,12.6,markers 19071 / 2746 / 1996 / 74 / 8 / 8 / 0; 66 min on 12 threads; 23.1 GB
c2-final,2026-12-24,686eb0d,final and sign-off,4,62099,8684.0,58.3,0.0,3.6,,,12.6,SIGNOFF OPEN (rtl tool row) for both configurations; electrical passes; own clock check fails at SS (skew 41.6 ps); ECO +1.2 ps setup; RVT 83.5%
c2-trim,2026-12-24,0ddb51e,5_3_eco on run c2's 5_2_detail_route.odb (6 threads),4,62099,8684.0,58.4,0.0,5.6,,,12.6,clock skew trim: 2 clock buffers L to SL (737 and 318 flip-flops below); own clock check on the result: skew 34.0 / 26.8 / 27.1 ps at SS / TT / FF (was 41.6 / 32.8 / 30.5); hold at FF 5.6 ps unchanged; no repair or routing
rtl-c3-synth,2026-12-24,0ddb51e,1_synth and 2_2_scan_swap; rtl check only,4,58835,,,,,,,,FMA stage-2 row 0 bits 74:49 wired to 1: signoff rtl PASS (6 of 6) on the scan-swapped synthesis netlist; no pending row needed
c3t-stitch,2026-12-24,0ddb51e + stitch by clock domain,4_2_cts_repair from run c3's 3_2_global_place.odb (3 threads),4,59458,8487.8,90.7,0.0,10.0,,,12.9,chains run through each of the 128 clock domains in Hilbert order: hold buffers after the tree 3356 -> 891 (scan inputs 2579 -> 421; mixed 326 -> 34; RAM inputs 40 -> 0; functional 411 -> 436); scan wire 11023 -> 19522 um
c3-route,2026-12-24,0ddb51e,5_1_global_route,4,62115,8679.9,54.1,0.0,,0,,12.3,clean clone; synthesis 58835 cells; hold buffers after the tree 3356 (SI 2579; functional 411; mixed 326; RAM inputs 40); 20 slew buffers in 15 nets and 136 hold buffers at global route
c3-droute,2026-12-24,0ddb51e,5_2_detail_route,4,62115,8679.9,57.5,0.0,-6.2,,3 after pass 6,12.3,markers 19872 / 2559 / 2160 / 130 / 14 / 6 / 3; 64 min on 12 threads; 22.5 GB; hold at FF -6.2 ps on the extracted routes
c3-eco,2026-12-24,0ddb51e,5_3_eco (stopped),4,62117,,62.9,,-1.7,,,12.3,skew trim 50.5 -> 36.0 ps at SS with 8 clock-cell swaps; 1 Vt swap and 2 hold buffers; the reroute round (24 GB) was stopped to keep memory for run c4's detailed route: run c3 ends here
c4-place,2026-12-24,93bcd98,3_place,4,56656,8062.8,114.2,0.0,,,,12.9,clean clone; synthesis 58835 cells; chains by clock domain (19522 um of scan wire)
c4-cts,2026-12-24,93bcd98,4_2_cts_repair,4,59458,8487.8,90.7,0.0,10.0,,,12.9,1340 tree buffers and 571 tree loads; hold buffers after the tree 891 (scan inputs 421; functional 436; mixed 34; RAM inputs 0)
c4-route,2026-12-24,93bcd98,5_1_global_route,4,59570,8497.4,48.5,0.0,,0,,12.9,22 slew buffers in 17 nets; 90 hold buffers
c4-droute,2026-12-24,93bcd98,5_2_detail_route,4,59570,8497.4,65.9,0.0,4.7,,0 after pass 6,12.9,markers 19735 / 2708 / 1894 / 66 / 7 / 7 / 0; 86 min on 12 threads (beside run c3's ECO for 20 min); 22.7 GB
c4-eco,2026-12-24,524530c,5_3_eco,4,59570,8497.4,67.1,0.0,3.4,,,12.9,skew trim 44.4 -> 35.6 ps at SS with 16 clock-cell swaps; nothing else to repair; no routing
c4-final,2026-12-24,f8da454,final and sign-off,4,59570,8497.4,67.1,0.0,3.4,,0,12.9,SIGNOFF FAIL for both configurations on rtl alone (4 FMA stage-5 clock-gate enables; 23 netlist registers unpaired); every other check passes; own checks all pass (skew 35.6 / 30.1 / 29.1 ps); leakage ECO 11162 swaps; RVT 82.5% SLVT 0.8%
rtl-unstitch23,2026-12-24,c17a88a,rtl check on run c4's 3_3_scan_stitch.odb with 23 SI hops undone,4,56321,,,,,,,,the 23 registers that the rtl check left unpaired taken out of their chain hops (successor SI tied to scan_en): they pair; the 4 FMA gate-5 enable differences remain; the unpaired registers are not the cause
rtl-tie-valid6,2026-12-24,23e70e7,rtl check on run c4's 3_3_scan_stitch.odb with the SI of each lane's FMA valid[6] flip-flop tied to scan_en,4,,,,,,,,,the four gate-5 enables still differ and the same 23 registers stay unpaired; 8653 registers compared
rtl-tie-valid4,2026-12-24,23e70e7,rtl check on run c4's 3_3_scan_stitch.odb with the SI of each lane's FMA valid[4] flip-flop tied to scan_en,4,,,,,,,,,lane 1's gate-5 enable now agrees; lanes 0 2 3 still differ; 23 unpaired; 8657 registers compared
rtl-tie-valid1to6,2026-12-24,23e70e7,rtl check on run c4's 3_3_scan_stitch.odb with the SI of the FMA valid[1] to valid[6] flip-flops (24 pins) tied to scan_en,4,,,,,,,,,lanes 0 and 1 now agree; lanes 2 and 3 still differ; 23 unpaired; 8661 registers compared
rtl-untied-c4,2026-12-24,23e70e7,rtl check on run c4's final.odb with all 8332 SI pins tied to scan_en and nothing else changed,4,,,,,,,,,every item passes (the check then reports the pending row as having nothing under it); the stitched final.odb fails; with scan_en = 0 (the check's hold) no SI pin is read
rtl-untied-c4-eco,2026-12-24,23e70e7,rtl check on run c4's leakage-ECO final.odb with all 8332 SI pins tied to scan_en and nothing else changed,4,,,,,,,,,every item passes; the stitched ECO database fails
c4-signoff-6d7e99c,2026-12-24,6d7e99c,sign-off again on run c4's build (nothing rebuilt),4,59570,8497.4,67.1,0.0,3.4,,0,12.9,SIGNOFF OPEN for both configurations: rtl alone fails and stands under the 'tool:' rows; own checks all pass; lockstep of both final netlists against the RTL: 400274 cycles compared and no difference
c4-release-bars,2026-12-24,6d7e99c,signoff run --release on the ECO configuration of run c4,4,59570,8497.4,1.0,0.0,5.5,,0,0.8,SIGNOFF FAIL: 29 passed; failed rtl (pending rows do not excuse a failure at a release)
t900-1,2026-12-25,d309bd8 with the period as a variable,4_2_cts_repair (failed),4,58540,8418.2,-19.4,-286.3,,,,13.1,"release 1.0 at 1111 ps, nothing else changed; DPL-0033: repair sized a FIRM scan_en leaf buffer onto a FIRM clock-tree load (runs/trial_1111.rst)"
t900-2,2026-12-25,d309bd8 with the period as a variable,5_1_global_route,4,59449,8486.0,8.5,0.0,0.0,0,,13.0,"as t900-1 with FIRM scan_en buffers released for legalization; worst by class: reciprocal +8.5, in_data[6] to the tag gate +12.3, cmd_pass to a panel pin gate +14.2, FMA +54.2 (runs/trial_1111.rst)"
t900-a,2026-12-25,d309bd8 with the lane and tag-gate changes of b0eb344 and the flow's scan_en exception,5_1_global_route,4,59636,8491.6,7.8,0.0,0.0,0,,15.3,"judged the lane search of both masks and the tag gate: broadcast class +41.4 (t900-2 +14.2); worst now in_data[5] to the ingress position gate +7.8, configuration gate +28.3; reciprocal +25.9 (old step)"
d1,2026-12-25,b0eb344 (clean checkout),5_1_global_route,4,61729,8742.3,10.0,0.0,0.0,0,,16.3,"1111 ps; synthesis 61153 cells; 3_place +44.7 ps at 57.0% utilization; 4_2_cts_repair +63.3 ps with 914 hold buffers; worst at global route the reciprocal +10.0, broadcast +35.1, ports +83.1 (runs/release_2_0.rst)"
d1-route,2026-12-25,b0eb344 (clean checkout),5_2_detail_route,4,61729,8742.3,16.5,0.0,2.0,,3,16.3,"61 min on 12 threads; 3 M2 spacing markers on two clock leaf nets; setup and hold from the ECO stage's extraction before repair (SS, FF)"
d1-eco-1,2026-12-25,990cdfe (eco.tcl and eco_route.tcl only),5_3_eco (failed),4,61729,8742.3,16.5,0.0,2.0,,,16.3,"reroute of the marker nets stopped on DRT-1231 at lane 1's s3_carry[20] SI (60 um away); retry cleared 195 nets beside the clock leaf flops; 6169 then 5542 markers; DRT-1231 again at the same pin"
d1-lockstep,2026-12-25,dbf452f,lockstep of run d1's routed netlist (5_2_detail_route.odb) with the RTL,4,61729,,,,,,,,"scripts/rtl_lockstep.py over every case with three seeds: 60 of 60 runs pass; 411866 cycles compared and no output or RAM access differs (a simulation, not a proof)"
d1-eco-2,2026-12-25,608038b (eco.tcl and eco_route.tcl only),5_3_eco (running at the stop),4,61729,8742.3,16.5,0.0,2.0,,,16.3,"DRT-1231 again at lane 1's s3_carry[20] SI after two passes (2824 then 2770 markers); retry cleared 209 nets beside 29 cells named by the marker nets and the log; its first pass left 6214 markers; not finished"
d1-eco-3,2026-12-25,e6d3b85,5_3_eco to final.gds,4,61729,8742.3,16.5,0.0,2.0,,0 found afresh (3 router markers),16.3,"the router's three markers checked afresh with drt::check_drc in a 1 um window: none stands (clock double spacing only; 18 nm LEF spacing met); no reroute; 5 clock-cell Vt swaps of the skew trim (41.0 -> 35.4 ps); database in 3 min; func at FF hold +0.9 ps"
d1-eco-800,2026-12-25,e6d3b85,leakage ECO at 1250 ps (build/eco),4,61729,,1.3,,3.1,,,0.5,"14228 swaps; RVT 61.1% -> 83.4%; leakage at SS 1.955 -> 1.396 mW, TT 1.158 -> 1.069 mW (RAMs 1.031 of it, typical-only views)"
d1-eco-900,2026-12-25,e6d3b85,leakage ECO at 1111 ps (build/eco_900),4,61729,,1.1,,3.1,,,0.8,"13892 swaps; RVT 61.1% -> 82.1%; leakage at SS 1.955 -> 1.410 mW, TT 1.158 -> 1.071 mW (RAMs 1.031 of it, typical-only views)"
d1-signoff-900-1,2026-12-25,e6d3b85,signoff run aoraki_lu_900 on the closure,4,61729,8742.3,16.5,0.0,0.7,,0,16.3,"SIGNOFF FAIL: power and ir only (the workload ran clk at 1.25 ns against the mode's 1.111 ns); routing passed with the three router markers not judged (LEF spacing)"
d1-signoff,2026-12-25,089d106,signoff run of the four configurations (--record),4,61729,8742.3,16.5,0.0,0.7,,0,16.3,"SIGNOFF PASS for aoraki_lu (+155.5 ps at 1250), aoraki_lu_900 (+16.5 ps at 1111), aoraki_lu_eco (+1.3 ps, hold +3.1), aoraki_lu_eco_900 (+1.1 ps, hold +3.1); runs/release_2_0/verdicts.txt"
d1-own-checks,2026-12-25,089d106,make own-checks on the closure and both ECO databases,4,61729,,,,,,,,"all pass; lockstep of the three final netlists with the RTL: 60 of 60 runs each, 411866 cycles compared, no difference (runs/release_2_0/own_checks.txt)"
d1-clean,2026-12-25,7ff637a,make signoff in a clean clone,4,61729,8742.3,16.5,0.0,0.7,0,0,16.3,"exit 0 after 185 min; SIGNOFF PASS for all four configurations, own checks passed; routed, final and both ECO databases byte-equal to run d1's, views equal to the committed ones (runs/release_2_0/clean_signoff.txt)"
d1-rebuild,2026-12-25,7e2beea,make signoff on run d1's build folder,4,61729,8742.3,16.5,0.0,0.7,0,0,16.3,"every stage ran again (flow/flow.mk changed); exit 0 after 167 min; SIGNOFF PASS for all four configurations with lock compared, own checks passed; databases, netlists, LEF and Liberty byte-equal to run d1's (runs/release_2_0/rebuild_7e2beea.txt)"
t1,2026-12-25,1c4d129 (flow files),4_1_cts to 5_3_eco (ended),4,61731,8742.6,33.0,0.0,3.5,0,0,16.3,"trial from the clock tree on run d1's build folder; databases to detailed routing byte-equal to run e1's; its routed stage ended by the kernel for lack of memory after 31 min in the router, beside run e1's detailed routing"
e1,2026-12-25,1c4d129,make signoff in a clean clone; stopped in 5_3_eco,4,61731,8742.6,33.0,0.0,3.5,0,0,16.3,"free leaf clock nets at default spacing: detailed routing ends with 0 markers after pass 5 (run d1: 3); routed stage adds 60 hold buffers for the 9 ps target (hold at FF 4.2 ps before), then its reroute stops twice with DRT-1231 at the SE pin of an untouched flip-flop; stopped by hand (runs/run_e1.rst)"
e1-draws,2026-12-26,6fe251e,mutants check on the default draw and seeds 11 to 16,4,,,,,,,,,"every draw passes both bars on the design's own bench: all 26 to 29 of 30, control 15 to 19 of 20 (runs/run_e1/mutant_draws.txt)"
t1-eco2,2026-12-26,1c4d129 (eco_route.tcl with pin_access and -no_pin_access),5_3_eco on trial t1's routed database,4,61731,,36.7,,4.2,,,16.3,"reroute of the 120 nets of 60 hold buffers stops with DRT-1231 at the same SE pin as run e1, with the access points computed before it; stopped by hand (runs/run_e1/trial_eco2.txt)"
t1-eco3,2026-12-26,17a560c,5_3_eco to final.gds on trial t1's routed database,4,61731,8742.6,36.7,0.0,6.8,0,0,16.3,"70 Vt swaps with launching registers, no cell added, no reroute; sign-off slack and routing of aoraki_lu_900 pass, hold goal met (+6.8 ps at FF, +16.3 TT, +28.1 SS), router violations 0 (runs/run_e1/trial_eco3.txt)"
t1-eco3-leakage,2026-12-26,17a560c,leakage ECO of each bin on trial t1-eco3,4,61731,,1.3,,6.8,,,0.5,"800 MHz: RVT 83.7%, SS leakage 1.953 -> 1.394 mW, setup +1.3 ps; 900 MHz: RVT 82.2%, 1.408 mW, setup +1.0 ps; sign-off slack of both ECO configurations passes with the hold goal met (estimates: RAM views typical only)"
f1,2026-12-26,ecb1ff0,make signoff in a clean clone,4,61731,8742.6,36.7,0.0,6.8,0,0,16.3,"exit 1 after 160 min; routed database byte-equal to run e1's, 0 markers after pass 5; routed stage 70 Vt swaps, no cell, hold at FF +6.8 ps in sign-off (goal 6 ps met in all four configurations); closure configurations SIGNOFF PASS; ECO configurations failed only rebuilt (views of 2.0 committed); four-state own check failed in its RTL half (iverilog on the RAM models' parameter overrides), fixed in c9a71f1 (runs/release_2_1.rst)"
t2,2026-12-26,1c4d129 (eco_route.tcl retry also clearing the nets of pins named by DRT-1231),5_3_eco on run e1's routed database (ended),4,61791,,36.7,,4.2,,,16.3,"60 hold buffers; router stopped with DRT-1231 at two SE pins, retry cleared 394 nets and passed them, then stopped at two other untouched pins; third attempt ended by the kernel for lack of memory beside sign-off (raised OOM score); change not adopted (runs/release_2_1/trial_t2.txt)"
d1-draws,2026-12-26,21949eb,mutants check of release 2.0 on the default draw and seeds 11 to 16,4,,,,,,,,,"design's own bench: all 28 (default) and 25, 24, 25, 27, 23, 27 of 30 for seeds 11 to 16, so seeds 11, 12, 13 and 15 fail the 85% bar; control 17 and 15 to 18 of 20, all pass (runs/release_2_1/mutant_draws_2_0.txt)"
f2,2026-12-26,7bc35bd moved to c9a71f1 during detailed routing,make signoff in a clean clone,4,61731,8742.6,36.7,0.0,6.8,0,0,16.3,"exit 0 after 167 min; SIGNOFF PASS for all four configurations with lock compared and the hold goal met (+6.8 ps at FF on the closure and both ECO databases); own checks passed on both bins; databases byte-equal to run f1's, views equal to the committed ones; release 2.1 (runs/release_2_1.rst)"
every-shape-2-1,2026-12-26,331ed10 (release 2.1's sequencer),every-shape run (RTL simulation),4,,,,,,,,,"3,961 of 3,976 shapes within N(h, w); 15 two-column shapes miss by 0.28 to 1.42 cycles (runs/every_shape.rst)"
every-shape-2-2,2026-12-26,331ed10 (release 2.2's sequencer),every-shape run (RTL simulation),4,,,,,,,,,"3,976 of 3,976 within N(h, w), least margin 0.58 cycles at 18 x 2; 256 x 16 in 11,114 cycles; about 70 s at 6 jobs (runs/every_shape.rst)"
worst-data,2026-12-26,caa7ddf,data sweep of the 277 tightest shapes (RTL simulation),4,,,,,,,,,"292,860 stall-free panels, none above N(h, w); longest counts set by the pivot rows alone; least margin 0.58 at 17 to 20 x 2 (runs/worst_data.rst)"
t1,2026-12-26,caa7ddf (eco/functional/patch.tcl),functional ECO patch and reroute on run f2's closure (ended),4,61841,,,,,,,,"433 cells added, 323 swept, 542 nets to route; router passed its first iteration (2,921 violations) without DRT-1231 and was ended in its second to free memory for run g1's flow"
g1-draws,2026-12-26,bd3b017,mutants check of release 2.2 on seeds 20 to 29,4,,,,,,,,,"design's own bench, one draw a run: all 25 27 27 29 28 28 28 25 28 27 of 30 for seeds 20 to 29, so seeds 20 and 27 fail the 85% bar; control 16 to 19 of 20, all pass (runs/release_2_2/mutant_draws.txt)"
g1-flow,2026-12-26,caa7ddf,make build/flow/final.gds in a clean clone (release 2.1's layout),4,61731,8742.6,36.7,0.0,,0,0,16.3,"87 min, 50 of them in detailed routing beside other runs; every database from 2_1_floorplan to final, final.def and final.v byte-equal to run f2's; final.spef differs only in its date line and final.gds only in its dates (KLayout LayoutDiff equal) (runs/release_2_2.rst)"
g1-eco1,2026-12-26,a75f71d,make feco in run g1's clone (ended),4,61841,,,,,,,,"433 cells added, 323 swept; reroute of the 542 changed nets stopped in repair pass 2 with DRT-1231 at the scan-enable pins of panel_b[21] and op2[0][1], the pins of run e1, with the stored access points of the 75 Vt-swapped cells cleared; retry ended"
g1-eco2,2026-12-26,a9c7b09,make feco in run g1's clone (ended before routing),4,61841,,,,,,,,"a free site beside each new cell (0 new cells abutting, against 594); ended when neither failing flop was found to have a new cell in its run"
g1-eco3,2026-12-26,4c09d41,make feco in run g1's clone (ended),4,61841,,,,,,,,"every stored access point cleared and a free site beside each new cell: stopped again in pass 2 with DRT-1231 at the same two pins; retry ended"
g1-eco4,2026-12-26,7dd6fae,make feco in run g1's clone (ended),4,61841,,,,,,,,"every signal wire removed, every net routed from its stored guides: no stop, 29 markers after 6 passes, all between the patch's own nets; ended"
g1-eco5,2026-12-26,0ce55a3,make feco in run g1's clone (timing step failed),4,61841,,-333.0,-2498.8,7.9,,0,16.3,"up to 20 passes: 0 markers after 8 passes in 48 min, 0 antenna nets; setup at SS -333.0 ps (new cells placed a median of 96 um from the sequencer by a start-place fault), -133.9 ps after 82 Vt swaps; repair sized 36 cells up in place and legalization stopped on 5 overlaps (DPL-0033)"
g1,2026-12-26,caa7ddf moved to 01dec46,"release 2.2: flow in a clean clone, functional ECO and leakage ECOs by make; the four signoff runs by hand",4,61841,8752.7,37.4,0.0,7.0,0,0,16.3,"sixth ECO attempt (patch b5c1af8): 433 cells added, 323 swept, 0 moved, 13 Vt swaps; every net rerouted from its guides, 0 markers after 8 passes in 56 min; SIGNOFF PASS for all four configurations with the hold goal (+7.0 ps at FF) and [frozen] (31,195 nets rerouted as sign-off counts); RVT 83.7% / 82.1%; own checks: lockstep 102 of 102 on three netlists, clock check failed without a verdict (runs/release_2_2.rst)"
t3,2026-12-26,before f66ab0d (route.tcl first form),scratch routing session on run g1's placed patch (8 threads),4,61841,,,,,,28,,"the 542 changed nets routed with every other wire held as special shapes: no DRT-1231; 28 markers after 20 passes, 16 shorts on M2 at new cells' pins crossed by held M2 wires"
t4,2026-12-26,before f66ab0d (route.tcl second form),scratch routing session on run g1's placed patch (8 threads),4,61841,,,,,,0,,"also the 351 nets of release 2.1 whose M2 wire crosses a new cell's pin: 1 marker, then 0 on the second attempt with its held net released; splice.py stopped on 31 released clock nets with a non-default rule"
t5,2026-12-26,f66ab0d,scratch routing session on run g1's placed patch (8 threads); timing fill and final by hand,4,61841,8752.7,31.2,0.0,7.5,0,0,16.3,"clock nets held, 320 nets released: 1 marker, then 0 on the second attempt; 863 wires copied and read back equal; 9 Vt swaps; 420 nets of release 2.1 with new wires (compare.py); signoff --only timing,frozen: PASS, setup +31.2 ps, hold +6.9 ps at FF, nets_rerouted 1,176"
g2,2026-12-26,be7f6cb moved to 29bedaa and a9f1142,"held ECO routing by make in a clean clone: flow, feco, leakage ECOs, views; then make signoff (ended after the closure pair failed)",4,61841,8752.7,31.2,0.0,6.9,0,181,16.3,"flow byte-equal to run f2 in 69 min; route.tcl: 320 nets released, 1 marker, then 0 on the second attempt; 863 wires copied; 9 Vt swaps; 420 nets of release 2.1 with new wires; sign-off of both closure configurations: SIGNOFF FAIL, routing (181 corner-spacing violations between new and held wires on M2 to M4) and drc (68 of M2.S.6 and M3.S.6); 27 other checks passed, [frozen] with nets_rerouted 1,176, setup +31.2 ps at 1,111 ps, hold +6.9 ps at FF (runs/release_2_2.rst, section 6)"
t6,2026-12-26,15066de plus check.tcl,"held routing's check loop by hand on trial t5's databases (8 threads; ended)",4,61841,,,,,,230,,"eco/functional/check.tcl: the router's checker on the spliced database against release 2.1's closure (845 markers): 222 new, 182 corner spacing between a routed and a held net (168 held nets); those released: router 1 marker, then 0 with 490 nets released; checker 270 new, 230 corner spacing with held nets (218 held nets): not converging, ended"
t7,2026-12-26,c48e1ad plus a copy of route.tcl,"held wires as routing obstructions in the scratch session (trial script outside the repository; 8 then 12 threads)",4,61841,,,,,,2,,"same 321 released nets and u_permute/_4325_: router 2 markers after 20 passes (end-of-line keep-out against obstructions) in 16 min, peak 32.8 GB; spliced (863 wires read back equal) and checked: 32 new markers against release 2.1's closure, 2 with held nets (1 corner spacing with a clock net, 1 end-of-line), against 182 corner-spacing markers in t5; sign-off not run"
h1,2026-12-27,64f9c18,"held ECO routing with obstructions by make feco (FECO_ROUTE=held FECO_DIR=build/feco) in run g2's clone; leakage ECOs, views; signoff --only on the patched closure",4,61841,8752.7,30.1,0.0,7.3,0,0,16.3,"route, splice and check twice: 320 nets released, checker 30 new markers, 2 with held nets (a clock leaf net and u_sequencer/net3268); those released, 36 new markers, none with a held net; 864 wires copied and read back equal; 13 Vt swaps; 422 nets of release 2.1 with new wires; make feco 47.5 min; signoff --only routing, drc (two draws), frozen, equiv, timing: PASS, setup +30.1 ps at 1,111 ps, hold +7.3 ps at FF, nets_rerouted 1,178; [frozen] with layers M1 to M7 and V1 to V6: 21 of 21 (runs/release_2_2.rst, section 7)"
h2,2026-12-27,7511cf6,"make signoff SIGNOFF_ARGS=--record as one command in run g2's clone (flow stages up to date from run g2, not run again): functional ECO, leakage ECOs, views, four sign-offs, own checks",4,61841,8752.7,30.1,0.0,7.3,0,0,16.3,"release 2.2; ECO as run h1, 1_patch.odb, 2_timing.odb, final.odb, final.def and final.v byte-equal to run h1's; views rebuilt byte-equal to those committed; all four configurations SIGNOFF PASS (closure 29 checks, leakage ECO 30), [frozen] 21 of 21 with nets_rerouted 1,178 and layers M1 to M7, V1 to V6; setup at SS +169.1/+30.1 ps closure, +1.3/+1.0 ps ECO; hold +7.3 ps at FF; own checks passed on both bins; 146 min (runs/release_2_2.rst, section 8)"
j1,2026-12-27,529d32d,"make signoff SIGNOFF_ARGS=--record from an empty build folder in a clean clone (started at 8885ed1, moved to 529d32d during the functional ECO): flow, functional ECO, leakage ECOs, views, four sign-offs, own checks",4,61841,8752.7,30.1,0.0,7.3,0,0,16.3,"release 2.3; flow as run f2 (detailed-route markers 19,279 / 2,559 / 1,937 / 73 / 0 in 55 min, 70 Vt swaps in the routed stage), functional ECO as run h1 (same routed and released nets, 13 Vt swaps), leakage and Vt mix of both bins as release 2.2, views byte-equal to those committed; all four configurations SIGNOFF PASS (closure 29 checks, leakage ECO 30), timed_endpoints 44,454 with scan_en free in mode shift (8,440 more), shift setup at SS +6,786.1 ps after the ECO on a scan_en path, hold +7.3 ps at FF; own checks passed on both bins, lockstep 108 of 108; 220 min (runs/release_2_3.rst, section 4)"
