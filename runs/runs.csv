run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cells,core area (um2),record
r01,tbu_slice,synthesis at 4 8 and 12 trackers,-62 (estimate),n/a,n/a,n/a,n/a,42513,n/a,r01_first_synthesis.rst
r02,tbu_slice,synthesis with clock gates,-59 (estimate),n/a,n/a,n/a,n/a,34839,n/a,r02_clock_gates.rst
r03,tbu_slice,global and detailed placement,+25,0,not run,not run,not run,34839,23393,r03_first_placement.rst
r03,colfax_tbu,global and detailed placement,-192,-14503,not run,not run,not run,9895,127690,r03_first_placement.rst
r04,tbu_slice,GDS and whole sign-off run,+33 (sign-off),0,+6 (sign-off),0,0,41540,23393,r04_slice_to_gds.rst
r05,colfax_tbu,GDS and whole sign-off run,+63 (sign-off),0,+2.5 (sign-off),2 (cleared),0,15456,125983,r05_top_to_gds.rst
r06,both,whole slice run and fixes by --only runs,+44.7 (slice),0,+10.7 (slice),n/a,0,n/a,n/a,r06_signoff_fixes.rst
r07,both,whole sign-off runs: SIGNOFF PASS at both levels,+44.7 slice / +49.4 top,0,+10.7 slice / +10.2 top,4 and 44 (cleared),0,42922 / 16004,23393 / 127203,r07_final_signoff.rst
r08,both,GDS and whole sign-off runs: slice FAIL on mutants only; top FAIL on levels only,+21.4 slice / +70.4 top,0,+13.2 slice / +8.6 top,9 and 43 (cleared),0,43170 / 15339,23393 / 127203,r08_run_slot.rst
r09,both,make signoff from a clean checkout: SIGNOFF PASS at both levels and 10 own checks,+21.4 slice / +70.4 top,0,+13.2 slice / +8.6 top,9 and 43 (cleared),0,43170 / 15339,23393 / 127203,r09_clean_signoff.rst
r10,both,release bars (signoff run --release) on the r09 build: SIGNOFF PASS at both levels; make handoff,+21.4 slice / +70.4 top,0,+13.2 slice / +8.6 top,n/a,0,43170 / 15339,23393 / 127203,r10_release.rst
r12,both,"make signoff, make handoff and make handoff-check-bad from a clean checkout of 419bcc4: SIGNOFF PASS at both levels, 10 own checks, same DEF as r09",+21.4 slice / +70.4 top,0,+13.2 slice / +8.6 top,n/a,0,43170 / 15339,23393 / 127203,r12_release_101.rst
r13,both,"read-back of r12: cell area by class and unit, power check run again (equal to r12), clock gating and hold buffer ends",+21.4 slice / +70.4 top,0,+13.2 slice / +8.6 top,n/a,0,43170 / 15339,23393 / 127203,r13_area_power_analysis.rst
r14,tbu_slice,"trials judged at global route: SRAM clock gates, scan order by clock leaf, leaf buffers, register removal; hold margin and power recovery tried and dropped",+29.6 (global route),0,n/a,n/a,n/a,39301 (T2),23393,r14_recovery_trials.rst
r15,both,"make signoff with the release bars, make handoff and make handoff-check-bad from a clean checkout of 74ca4a7: SIGNOFF PASS with --release at both levels, 10 own checks; slice 52.86%, 24.22 mW; block 103.21 mW",+53.1 slice / +46.6 top,0,+12.3 slice / +8.6 top,n/a,0,39309 / 14757,23393 / 127203,r15_release_11.rst
r16,both,"release 1.1's netlists placed and globally routed at 1.0 ns, failing endpoints by class",-38.7 slice / -27.3 top (global route),-60.9 slice / -241.8 top,n/a,0,n/a,n/a,23393 / 127203,r16_grade_1000_limits.rst
r17,both,"1000 MHz grade fixes judged at global route and routed (layout flow's figures); 1000 MHz slice whole sign-off",+8.5 slice / +28.3 top (routed),0,+5.9 slice / +10.7 top,0,n/a,n/a,23393 / 127203,r17_grade_1000_fixes.rst
r18,all four,"make signoff with the release bars for both grades, make handoff and make handoff-check-bad from a clean checkout of 5351830: SIGNOFF PASS with --release at all four levels, 10 own checks at each grade",+53.1 / +69.0 (850); +16.9 / +28.1 (1000),0,+12.3 / +9.4 (850); +10.6 / +9.5 (1000),n/a,0,39309 / 15554 (850); 39587 / 15388 (1000),23393 / 127203,r18_release_12.rst
r19,four ECO levels,"ECO 1 on the layouts of release 1.2: make signoff with the release bars for both grades, make handoff and make handoff-check-bad from a clean checkout of 479fc51: released DEFs rebuilt byte for byte, SIGNOFF PASS with --release at all four ECO levels, 10 own checks at each grade",+52.7 / +69.0 (850); +17.0 / +28.1 (1000),0,+11.1 / +9.4 (850); +10.5 / +9.5 (1000),n/a,0,3 cells added to each slice,23393 / 127203,r19_release_13.rst
r20,GPU derivative (tbu_slice_gpu / colfax_tbu_gpu),"first full pass of the 12-tracker derivative from clean clones: synthesis, measured outline, GDS, whole sign-off of each level (first pass failed the bench's cases run; second pass SIGNOFF PASS at both levels) and 10 own checks; released and ECO DEFs rebuilt byte for byte",+13.2 / +50.8,0,+13.5 / +10.0,1 / 35,0,46588 / 15492,25900 / 138732,r20_gpu_first_pass.rst
r21,all six levels (release 1.4),"release 1.4's RTL (752335c) synthesized and laid out anew at 850 and 1000 MHz and in the GPU derivative, whole sign-off of each level with --record: SIGNOFF PASS at all six, 10 own checks at each grade; six routed DEFs rebuilt byte for byte from fresh clones",+35.3 / +49.3 (850); +15.5 / +25.7 (1000); +25.1 / +78.4 (GPU),0,+10.5 / +8.5 (850); +13.4 / +8.7 (1000); +10.6 / +9.3 (GPU),3 / 28 (850); 3 / 23 (1000); 6 / 58 (GPU),0,39906 / 15513 (850); 39771 / 15696 (1000); 46960 / 15282 (GPU),23393 / 128914; 25920 / 140619 (GPU),r21_release_14_first_run.rst
r22,all six levels (release 1.4),"row 51's learning fixes (60419d1) synthesized and laid out at 850 and 1000 MHz and in the GPU derivative, with a hold ECO on the routed 1000 MHz slice (209 buffers) and top (7 buffers) in their final stage; whole sign-off of each level with --record: SIGNOFF PASS at all six, 10 own checks at each grade; six routed DEFs rebuilt byte for byte from a fresh clone",+46.2 / +56.1 (850); +26.9 / +24.2 (1000); +19.6 / +44.9 (GPU),0,+3.2 / +9.3 (850); +2.3 / +8.4 (1000); +8.5 / +8.4 (GPU),15 / 39 (850); 19 / 20 (1000); 1 / 30 (GPU),0,39771 / 15392 (850); 39578 / 15271 (1000); 47686 / 15127 (GPU),23393 / 128914; 25950 / 140761 (GPU),r22_row51_learning.rst
r23,all six levels (release 1.4),"RUN_AHEAD in the derivative's trackers (6f3ad55): the derivative synthesized and laid out anew (first layout 1.69% IR drop from the north pins' phase against the VDD straps, second -7.5 ps hold at an SRAM's write data, third clean); whole sign-off of each of the six levels with --record at cd8e917: SIGNOFF PASS at all six; the grades' netlists and layouts are r22's; own checks 10 of 10 for the derivative and both grades",+29.7 / +50.7 (GPU); +46.2 / +56.1 (850); +26.9 / +24.2 (1000),0,+13.5 / +9.3 (GPU); +3.2 / +9.3 (850); +2.3 / +8.4 (1000),4 / 3 (GPU),0,53404 / 15595 (GPU),27593 / 148342 (GPU),r23_run_ahead.rst
r24,the three tops (release 1.4),"the tops of both grades and the derivative laid out again with routing obstructions for the slices' metal beyond their outlines and without the walk-cache grid's nine vias beside the SRAM pins (none in the derivative); whole sign-off of all six levels at cd8e917's sources, --record on the tops: SIGNOFF PASS at all six; own checks 12 of 12 at each grade, the metal-gap check among them; slices' DEFs are r22's and r23's",+56.1 (850); +22.5 (1000); +45.7 (GPU),0,+9.3 (850); +8.6 (1000); +10.1 (GPU),39 (850); 20 (1000); 2 (GPU),0,15392 (850); 15402 (1000); 15562 (GPU),127203 (850); 127203 (1000); 146509 (GPU),r24_metal_gaps.rst
