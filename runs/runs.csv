run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cell_area_um2,cells,record
slice-place-1,434c8ec,smm_slice,placement,0,0,-7,not routed,not routed,12198,3584,21161,slice_place_1.rst
top-place-1,ac4790a,smm_top,placement,0,0,not run,not routed,not routed,139539,not recorded,30405,top_place_1.rst
slice-signoff-1,e029326,smm_slice,routed and signed off (FAIL: electrical slew; record),13.9 (SS),0,6.6 (FF),0,0,12198,4302,28551,slice_signoff_1.rst
slice-eco-1,d7793f2,smm_slice,ECO on the routed slice (extracted repair and a second detailed route),16.7 (SS flow),0,5.4 (FF flow),0,0,12198,not recorded,not recorded,slice_eco_1.rst
top-cts-1,d7793f2,smm_top,clock tree and repair,-170.5 (SS),-1401.4,-0.6 (FF),not routed,not routed,139539,not recorded,51191 with 17238 taps,top_cts_1.rst
slice-signoff-2,d7793f2,smm_slice,routed after ECO and signed off (FAIL only on two stale pending rows),16.6 (SS),0,5.4 (FF),0,0,12198,4344,not recorded,slice_signoff_2.rst
flat-timing-dev-1,d7793f2,both,flat timing on the routed slice and the top after its clock tree (estimated parasitics),-173.1 (func SS),not recorded,-7.1 (func FF),not routed,not routed,not recorded,not recorded,not recorded,flat_timing_dev_1.rst
slice-signoff-3,a6cda82,smm_slice,routed after ECO and signed off (SIGNOFF PASS),16.6 (SS),0,5.4 (FF),0,0,12198,4344,not recorded,slice_signoff_3.txt
top-cts-2,d7793f2,smm_top,clock tree and repair; global route stopped with overflow 37376,-36.8 (SS),-92.5,10.6 (FF),37376 (3 iterations),not routed,139539,not recorded,53543 with taps,top_cts_2.rst
slice-signoff-4,8941156,smm_slice,rebuilt from a clean build and signed off (OPEN: one slew pin listed in signoff/pending),17.7 (SS),0,1.3 (SS; 7.2 FF),0,0,12198,4337,28750 placed,slice_signoff_4.txt
top-route-1,cf51030,smm_top,routed and extracted (flow figures),6.9 (SS),0,-28.7 (FF),0,0,138481,not recorded,169421 with fill and taps,top_route_1.rst
top-signoff-1,cf51030,smm_top,whole sign-off of the first routed top (FAIL: hold; IR; clock slew; slew; scan inputs in equiv and rtl; stale allow rows),6.4 (SS),0,-28.7 (FF),0,0 (DRC pass),138481,3633,not recorded,top_signoff_1.txt
top-signoff-2,e13ed7a,smm_top,whole sign-off of the first routed top with its pending rows (OPEN: equiv; rtl; ir; slack; clocks; electrical; levels),6.4 (SS),0,-28.7 (FF),0,0 (DRC pass),138481,3633,not recorded,top_signoff_2.txt
slice-signoff-5,9771b71,smm_slice,ECO stage rerun on the routed slice and signed off (PASS),15.1 (SS),0,0.28 (SS),0,0,12198,4338,not recorded,slice_eco_3.rst
top-route-2,9771b71,smm_top,routed and extracted with clock bands on the rebuffered trunk and the new grid (flow figures),19.7 (SS),0,4.5 (FF),0,0,138481,not recorded,not recorded,top_route_2.rst
top-signoff-3,9771b71,smm_top,whole sign-off of the second routed top (FAIL: four pending rows with nothing left under them; open: equiv; rtl),17.9 (SS),0,4.8 (FF),0,0 (DRC pass),138481,3661,not recorded,top_signoff_3.txt
top-signoff-4,9771b71,smm_top,whole sign-off of the second routed top with the stale pending rows removed (OPEN: equiv; rtl),17.9 (SS),0,4.8 (FF),0,0 (DRC pass),138481,3661,not recorded,top_signoff_4.txt
slice-signoff-6,1244b9b (before two fixes),smm_slice,rebuilt after the rebudget and signed off (FAIL: tie nets named as their cells stopped the netlist read; port skew 49.8 ps),24.0 (SS),0,7.8 (SS),0,0,12198,4378,not recorded,slice_build_6.rst
top-route-3,1244b9b (trial),smm_top,routed and extracted with fanout trees and scan entry into the slices (slice of slice-signoff-6; flow figures),31.2 (SS),0,5.9 (FF),0,0,138481,not recorded,not recorded,top_route_4.rst
top-equiv-1,1244b9b (trial),smm_top,equiv and rtl groups only on the build of top-route-3 (pass),not run,not run,not run,not run,not run,138481,not recorded,not recorded,none
slice-signoff-7,1244b9b,smm_slice,rebuilt after the rebudget with the tie and clock fixes and signed off (FAIL: ir only; listed in pending),25.9 (SS),0,7.6,0,0,12198,4374,not recorded,slice_build_6.rst
top-route-4,1244b9b,smm_top,routed and extracted with the slice of slice-signoff-7 (flow figures),18.6 (SS),0,-2.0 (FF),0,0,138481,not recorded,not recorded,top_route_4.rst
top-signoff-5,1244b9b,smm_top,whole sign-off of top-route-4 (FAIL: crossings; electrical one slew pin; levels),17.2 (SS),0,0.19,0,0 (DRC pass),138481,3604,not recorded,top_signoff_5.txt
flat-timing-3,1244b9b,both,flat timing after the rebudget (every slice boundary passes; one top hold miss),22.1 (func SS),0,-3.1 (func FF),0,0,not recorded,not recorded,not recorded,rebudget.rst
scan-shift-top-3,1244b9b,both,scan shift through nine chains of 47039 flops (PASS),not run,not run,not run,not run,not run,not recorded,not recorded,not recorded,top_route_4.rst
slice-signoff-8,806effa,smm_slice,rebuilt with straps at the far row ends and signed off (FAIL: only the pending row of the IR miss; nothing failed under it),34.3 (SS),0,6.0,0,0,12198,4392,not recorded,slice_build_7.rst
slice-signoff-9,806effa,smm_slice,whole sign-off of the same build with the IR row removed (SIGNOFF PASS),34.3 (SS),0,6.0,0,0,12198,4392,not recorded,slice_signoff_9.txt
top-eco-1,806effa (trial),smm_top,ECO stage on the database of top-route-4 before its setup step (flow figures on its own extraction; 0 markers; 0 slew or load violators),17.1 (SS),0,5.9 (FF),0,0,138481,not recorded,not recorded,top_route_5.rst
top-route-5,7ea6246,smm_top,routed with ECO stage and extracted with the slice of slice-signoff-9 at 10 threads (flow figures),34.1 (SS),0,9.5 (FF),0,0,138481,not recorded,not recorded,top_route_5.rst
top-signoff-6,7ea6246,smm_top,whole sign-off of top-route-5 with no pending row (SIGNOFF PASS),35.0 (SS),0,9.5,0,0 (DRC pass),138481,3604,not recorded,top_signoff_6.txt
flat-timing-4,7ea6246,both,flat timing of top-route-5 and the slice of slice-signoff-9 (PASS; every slice boundary passes),40.1 (func SS),0,7.2 (func FF),0,0,not recorded,not recorded,not recorded,top_route_5.rst
scan-shift-top-4,7ea6246,both,scan shift through nine chains of 47039 flops (PASS),not run,not run,not run,not run,not run,not recorded,not recorded,not recorded,top_route_5.rst
scan-shift-slice-1,806effa,smm_slice,scan shift through four chains of 5367 flops on the slice of slice-signoff-9 (PASS),not run,not run,not run,not run,not run,12198,4392,not recorded,top_route_5.rst
scan-inputs-2,7ea6246,both,scan_in[0..7] reach only their slices' first scan input (PASS),not run,not run,not run,not run,not run,not recorded,not recorded,not recorded,top_route_5.rst
slice-eco-4,93a7c8d,smm_slice,clean rebuild on a replaced machine; the ECO stage failed on one slew pin after its reroute (flow figures),20.5 (SS),0,1.1 (SS),0,0,12198,not recorded,not recorded,slice_build_8.rst
slice-signoff-10,1890905,smm_slice,clean rebuild with a second ECO round and signed off (SIGNOFF PASS),24.6 (SS),0,0.56 (SS),0,0,12198,4395,not recorded,slice_signoff_10.txt
top-route-6,1890905,smm_top,built from an empty build folder with the slice of slice-signoff-10 at 10 threads (flow figures),24.8 (SS),0,8.5 (FF),0,0,138481,not recorded,169506 with fill and taps,top_route_6.rst
top-signoff-7,1890905,smm_top,whole sign-off of top-route-6 with no pending row (SIGNOFF PASS),24.5 (SS),0,9.7 (FF),0,0 (DRC pass),138481,3602,not recorded,top_signoff_7.txt
flat-timing-5,1890905,both,flat timing of top-route-6 and the slice of slice-signoff-10 (PASS; every slice boundary passes),26.0 (func SS),0,7.6 (func FF),0,0,not recorded,not recorded,not recorded,top_route_6.rst
scan-shift-top-5,1890905,both,scan shift through nine chains of 47039 flops (PASS),not run,not run,not run,not run,not run,not recorded,not recorded,not recorded,top_route_6.rst
scan-shift-slice-2,1890905,smm_slice,scan shift through four chains of 5367 flops on the slice of slice-signoff-10 (PASS),not run,not run,not run,not run,not run,12198,4395,not recorded,top_route_6.rst
scan-inputs-3,1890905,both,scan_in[0..7] reach only their slices' first scan input (PASS),not run,not run,not run,not run,not run,not recorded,not recorded,not recorded,top_route_6.rst
closure-1,6677eee,smm_slice,make signoff from a clean checkout: stopped at the slice ECO stage on the clock slew margin (58.7 ps at TT),16.3 (SS),0,7.3 (FF),0,0,12198,not recorded,not recorded,closure_runs.rst
closure-2,19dc60c,smm_slice,make signoff from a clean checkout: slice flow passed; slice sign-off FAIL (hold -5.1 ps at FF; wire length +3.9%),35.0 (SS),0,-5.1 (FF),0,0,12198,4351,not recorded,closure_runs.rst
closure-2,19dc60c,smm_top,make signoff from a clean checkout: top ECO stage failed its margins (hold +3.6 ps at FF read before the fix; +9.5 ps after),26.5 (SS),0,9.5 (FF),0,0,not recorded,not recorded,not recorded,closure_runs.rst
closure-3,c939bb5,smm_slice,make signoff from a clean checkout: stopped in the slice ECO stage (hold repair left wb_in_data[105] at -3.0 ps at FF),33.4 (SS; route stage),0,-3.0 (FF; route stage),0,0,12198,not recorded,not recorded,closure_runs.rst
closure-3-resumed,bd862e2,smm_slice,make signoff on closure-3's build from its route stage (not clean): stopped in the slice ECO's second round (RSZ-0074),29.0 (SS; round 1),0,3.6 (FF; round 1),0,0,12198,not recorded,not recorded,closure_runs.rst
slice-record-1,60dad81,smm_slice,closure-3's build taken on with 60dad81: margins pass; sign-off FAIL on record only (wire length +4.0%); --record run SIGNOFF PASS,29.2 (SS),0,8.3 (FF),0,0,12198,4356,not recorded,closure_runs.rst
closure-4,ae07da9,smm_slice,make signoff from a clean checkout: stopped by hand in the slice ECO stage (the second round's fault found on closure-3's build),not recorded,not recorded,not recorded,0,0,12198,not recorded,not recorded,closure_runs.rst
closure-5,60dad81,smm_slice,make signoff from a clean checkout: slice flow passed (every stage equal to slice-record-1's); stopped by hand at the top flow,29.2 (SS),0,8.3 (FF),0,0,12198,not recorded,not recorded,closure_runs.rst
closure-6,dbd682c,smm_slice,make signoff from a clean checkout: slice flow and sign-off PASS (record and rebuilt groups pass),29.2 (SS),0,8.3 (FF),0,0,12198,4356,29575,closure_runs.rst
closure-6,dbd682c,smm_top,make signoff from a clean checkout: top flow and sign-off PASS; flat timing FAIL (skew 102.1 ps at SS; shift hold +4.96 ps at FF),12.7 (SS),0,8.2 (FF),0,0,138482,3628,30838,closure_runs.rst
slice-cts-skew-1,837a106,smm_slice,closure-6's placed slice with the clock tree change through GDS; sign-off --record SIGNOFF PASS; register clock skew 54.0 ps at SS,28.0 (SS),0,8.0 (FF),0,0,12198,4333,not recorded,slice_cts_skew_1.rst
closure-8,12ba775,smm_slice,make signoff from a clean checkout: slice flow and sign-off PASS (record and rebuilt groups pass; every stage equal to slice-cts-skew-1's),28.0 (SS),0,8.0 (FF),0,0,12198,4333,29326,closure_runs.rst
closure-8,12ba775,smm_top,make signoff from a clean checkout: top flow and sign-off PASS; flat timing FAIL (hold +3.18 ps at FF from wb_in_valid[0]; skew 62.8 ps passes),16.0 (SS),0,7.1 (FF),0,0,138482,3611,30619,closure_runs.rst
top-repeat-1,12ba775,smm_top,second top build on closure-8's slice: equal through placement; clock tree stage differs in three cell orientations; ECO stopped by the out-of-memory killer,6.8 (SS route),0,10.0 (FF route),0,0,138482,not recorded,not recorded,closure_runs.rst
top-test-1,6eb6cfa,smm_top,top flow on a copy of closure-8's slice: ECO stage FAIL on its margins (hold from u_slice7 +17.6 ps at FF against +21 ps),33.6 (SS route),0,11.3 (FF route),0,0,138482,not recorded,not recorded,closure_runs.rst
closure-9,6eb6cfa,smm_top,make signoff from a clean checkout: slice stages equal closure-8's; stopped by hand in the top ECO stage for commit 38ae5a5,not recorded,not recorded,not recorded,not recorded,not recorded,138482,not recorded,not recorded,closure_runs.rst
top-test-2,38ae5a5,smm_top,top flow (scripts of 38ae5a5) on a copy of closure-8's slice: ECO margins pass; flat timing PASS (hold +8.0 ps at FF; skew 63.4 ps),42.3 (SS),0,10.0 (FF),0,0,138482,not recorded,not recorded,closure_runs.rst
closure-10,8e90fef,smm_top,make signoff from a clean checkout: slice PASS; top sign-off FAIL on its record (setup +43.4 ps against the recorded +24.5 ps; within 18.9 ps); flat timing PASS (hold +8.0 ps at FF; skew 62.8 ps); every own check PASS,43.4 (SS),0,9.4 (FF),0,0,138482,3659,31412,closure_runs.rst
closure-11,3bbcf81,smm_top,make signoff from a clean checkout stopped by the end of its session in the top's sign-off; the rest run by hand on its build: top SIGNOFF PASS (29); flat timing PASS (hold +8.0 ps at FF; skew 63.4 ps); scan shift PASS,42.3 (SS),0,10.0 (FF),0,0,138482,3662,31467,closure_runs.rst
closure-12,9ae7b5f,smm_slice,closure run: slice flow and sign-off PASS (29); every stage equal to closure-8's and closure-10's,28.0 (SS),0,8.0 (FF),0,0,12198,4333,29326,closure_runs.rst
closure-12,9ae7b5f,smm_top,closure run: make signoff from a clean checkout; SIGNOFF PASS at both levels (29 and 29); flat timing PASS (setup +34.5 ps; hold +8.0 ps at FF; skew 63.4 ps); every own check PASS; every stage equal to closure-11's,42.3 (SS),0,10.0 (FF),0,0,138482,3662,31467,closure_runs.rst
release-1.0,9ae7b5f,smm_slice,signoff --release on closure-12's build: SIGNOFF PASS (30 passed; lock and rebuilt groups included),28.0 (SS),0,8.0 (FF),0,0,12198,4333,29326,release_1_0.rst
release-1.0,9ae7b5f,smm_top,signoff --release on closure-12's build: SIGNOFF PASS (30 passed; lock group included); make handoff 38 files; make top-views FAIL at the ports into the slices (+38.9 ps hold at SS),42.3 (SS),0,10.0 (FF),0,0,138482,3662,31467,release_1_0.rst
slice-mirror-1,ddae0d7,smm_slice,slice flow of ddae0d7 with the mirroring change committed after it (scratch clone): place stage differs from closure-12's; clock tree stage onward equal byte for byte; SIGNOFF PASS (29; rebuilt group passes),28.0 (SS),0,8.0 (FF),0,0,12198,4333,29326,closure_runs.rst
closure-13,b3bd7af,smm_slice,make signoff stopped in the slice's route stage once the views' scalar checks were found optimistic at slow slews; clock tree stage equal to slice-mirror-1's,,,,,,,,,closure_runs.rst
closure-14,b8b89d4,smm_slice,closure run: slice flow and sign-off PASS (29); slice-views PASS (+2.7 ps); every stage equal to slice-mirror-1's but the views,28.0 (SS),0,8.0 (FF),0,0,12198,4333,29326,closure_runs.rst
closure-14,b8b89d4,smm_top,closure run: top flow PASS; sign-off FAIL on the record alone (cell area 3687.4 against 3601.9 within 72); flat timing PASS (setup +36.3 ps; hold +8.0 ps; skew 64.2 ps); every other own check PASS,38.3 (SS),0,11.3 (FF),0,0,138482,3687,31752,closure_runs.rst
closure-14-after,619cebb,smm_top,on closure-14's build: slice signoff --release PASS (30); make handoff 41 files; make boundary-views FAIL (hold +10.8 ps at SS); make top-views FAIL (hold +13.1 ps at SS),38.3 (SS),0,11.3 (FF),0,0,138482,3687,31752,closure_runs.rst
top-record-2,523f8c9,smm_top,signoff --record on closure-14's build: SIGNOFF PASS (29; lock included); runs/signoff.csv renewed (cell area 3687.4 um2),38.3 (SS),0,11.3 (FF),0,0,138482,3687,31752,closure_runs.rst
closure-15,0b650f1,smm_slice,make signoff stopped in the slice's ECO stage: margins hold +4.9 ps at FF against +5 ps (export_data[18]); the round's own session read +6.5 ps; synthesis to route equal to closure-14's,29.9 (SS),0,4.9 (FF),0,0,12198,,,closure_runs.rst
closure-15-resumed,7cea024,smm_slice,make signoff resumed from the slice ECO stage: two ECO rounds and every margin met; slice-views PASS (+2.9 ps); scan shift PASS; sign-off FAIL on rebuilt and record alone (scan_en's 5378 SE pins newly timed); top flow still running at landing,29.6 (SS),0,8.0 (FF),0,0,12198,4334,29333,closure_runs.rst
slice-record-2,efd0fb8,smm_slice,signoff --record on closure-15's slice with its views committed: SIGNOFF PASS (29; lock and rebuilt included); runs/signoff.csv renewed (timed endpoints 30548; exceptions 1),29.6 (SS),0,8.0 (FF),0,0,12198,4334,29333,closure_runs.rst
slice-release-2,8c83e18,smm_slice,signoff --release on closure-15's slice: SIGNOFF PASS (30; lock rebuilt and record included),29.6 (SS),0,8.0 (FF),0,0,12198,4334,29333,closure_runs.rst
closure-15-top,866dcdc,smm_top,make signoff resumed from the top's ECO stage on closure-15's build: top flow to GDS (ECO 5343 s; 0 router markers); flat timing PASS with scan_en timed to 47039 scan flop and 92 clock gate SE pins; top sign-off FAIL on record alone (timed endpoints 49425; exceptions 6); top scan shift FAIL on its 1200 s time-out in verilation,15.7 (SS),0,6.8 (FF),0,0,138482,3707,32157,closure_runs.rst
scan-shift-top-2,f16d0cd,smm_top,tests/scan_shift.py on closure-15's top with 3600 s a tool run: PASS (9 chains; 47039 flops; 1452 s),15.7 (SS),0,6.8 (FF),0,0,138482,3707,32157,closure_runs.rst
flat-self-test-1,64f0471,smm_top,tests/flat_timing.py --self-test on closure-15's build: PASS (all 7 bad inputs stopped the run; scan_en 9990 ps late fails on setup alone at -2865.4 ps),15.7 (SS),0,6.8 (FF),0,0,138482,3707,32157,closure_runs.rst
top-record-3,866dcdc,smm_top,signoff --record on closure-15's top: SIGNOFF PASS (28; lock not applicable in that checkout); runs/signoff.csv renewed (timed endpoints 49425; exceptions 6; setup 0.015651 ns),15.7 (SS),0,6.8 (FF),0,0,138482,3707,32157,closure_runs.rst
closure-15-after,64f0471,smm_top,on closure-15's build: make handoff 41 files 579.6 MB; make top-views FAIL (hold +13.3 ps at SS; scan_en setup +7.0 ps in shift at SS); make boundary-views FAIL (hold +19.5 ps at SS),15.7 (SS),0,6.8 (FF),0,0,138482,3707,32157,closure_runs.rst
top-release-2,08c36c9,smm_top,signoff --release on closure-15's top: SIGNOFF PASS (30; lock and record included),15.7 (SS),0,6.8 (FF),0,0,138482,3707,32157,closure_runs.rst
boundary-allowance-1,785bdd5,smm_top,tests/boundary_views.py on closure-15's build: boundary views FAIL (5 ps bound) and boundary allowance FAIL (17810 hold checks at slice pins above the top flow's 11 ps allowance; worst u_slice6/export_data[26] +19.5 ps in func at SS),15.7 (SS),0,6.8 (FF),0,0,138482,3707,32157,closure_runs.rst
closure-16,60684f3,smm_slice,closure run beside closure-15's build: slice stages kept but views (register latency files added; every Liberty view and the LEF repeated byte for byte); sign-off PASS (29); scan shift PASS; slice-views PASS (+2.9 ps),29.6 (SS),0,8.0 (FF),0,0,12198,4334,29333,closure_runs.rst
closure-16,60684f3,smm_top,closure run: clock tree balanced to the slices' mean register latency (top registers -0.4 ps SS from it after CTS); route clean; ECO stage FAIL on its margins (hold at FF into u_slice0/retire_ready +15.1 ps against +16 ps; 5 pads held back by setup); later steps skipped,36.8 (SS),0,8.9 (FF),0,0,138482,,,closure_runs.rst
closure-16-probe,60684f3,smm_top,closure-16's ECO database through final.tcl by hand: flat timing PASS (setup +37.6 ps; hold +8.3 ps; skew 64.4 ps); boundary views FAIL at 5 ps (+8.6 ps at u_slice3/wb_out_data[157]) and boundary allowance PASS at 11 ps (into the slices at most +6.7 ps),37.6 (SS),0,8.3 (FF),0,0,138482,,,closure_runs.rst
closure-17-first-eco,65e82de,smm_top,closure run resumed by stage keys (tree and route from c0da5d0 kept): slice sign-off PASS (29); ECO stage FAIL on its margins (hold at FF into u_slice6/retire_ready +13.9 ps against +14 ps in both modes; 4 pads held back by setup); later steps skipped,21.7 (SS),0,7.1 (FF),0,0,138482,,,closure_runs.rst
closure-17,4ba13e5,smm_slice,closure run: slice stages kept from closure-15/16; sign-off PASS (29); scan shift PASS; slice-views PASS (+2.9 ps),29.6 (SS),0,8.0 (FF),0,0,12198,4334,29333,closure_runs.rst
closure-17,4ba13e5,smm_top,closure run: ECO with four port buffers one threshold voltage slower met every margin (hold into the slices +16.8 ps at FF against +14); route and ECO clean; sign-off PASS (29; record included); scan shift PASS; flat timing PASS (setup +21.1 ps; hold +7.1 ps; skew 69.2 ps); boundary allowance PASS at 9 ps (into the slices at most +6.6 ps; from them +8.6 ps); closure: PASS,21.7 (SS),0,7.1 (FF),0,0,138482,3689,31935,closure_runs.rst
