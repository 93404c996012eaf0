run,stage,lanes,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,record
synth-48,synthesis,48,1,,,,,35949,41144,0.0,first_synthesis.rst
synth-42,synthesis,42,13,,,,,35573,38465,0.0,first_synthesis.rst
synth-52,synthesis,52,12,,,,,36072,41746,0.0,first_synthesis.rst
synth-54,synthesis,54,2,,,,,36122,41844,0.0,first_synthesis.rst
synth-56,synthesis,56,1,,,,,36247,43096,0.0,first_synthesis.rst
synth-48-slvt,synthesis,48,2,,,,,35868,40577,7.0,first_synthesis.rst
placed-48,global placement,48,44.0,0.0,-232.4,,,37391,43852,2.0,first_synthesis.rst
synth-48-rerun,synthesis,48,3,,,,,35944,41059,0.0,first_synthesis.rst
eco-48,layout ECO,48,47.2,0.0,14.8,0,0,37807,47934,3.6,first_full_signoff.rst
signoff-full-48,sign-off full run,48,44.9,0.0,-239.8,0,0,,47934,3.6,first_full_signoff.rst
cts-48b,clock tree,48,32.6,0.0,15.0,,,37705,,,first_full_signoff.rst
route-48b,detailed route,48,58.6,0.0,12.5,0,0,37774,,,first_full_signoff.rst
eco-48b,layout ECO,48,58.6,0.0,15.3,0,0,37796,47930,4.7,first_full_signoff.rst
signoff-timing-48b,sign-off timing checks,48,55.3,0.0,14.7,,,,47930,4.7,first_full_signoff.rst
trial-56,detailed route (ECO),56,25.8,0.0,15.4,0,0,38011,48761,2.3,first_full_signoff.rst
synth-56-freeze,synthesis,56,1,,,,,36153,41886,0.0,final_signoff.rst
placed-56,global placement,56,52.4,0.0,,,,37645,,,final_signoff.rst
cts-56,clock tree,56,26.5,0.0,15.0,,,37938,,,final_signoff.rst
route-56,detailed route,56,25.8,0.0,13.6,0,0,37996,,,final_signoff.rst
eco-56,layout ECO,56,25.8,0.0,15.4,0,0,38011,48761,2.3,final_signoff.rst
signoff-full-56,sign-off full run,56,35.0,0.0,14.9,0,0,,48761,2.3,final_signoff.rst
signoff-record-56,sign-off full run (record),56,35.0,0.0,14.9,0,0,,48761,2.3,final_signoff.rst
synth-56-fix,synthesis,56,,,,,,36169,42095,,power_grid.rst
ir-before-grid,sign-off power and ir,56,,,,,,,,,power_grid.rst
ir-trial-grid,sign-off power and ir,56,,,,,,,,,power_grid.rst
eco-56-grid,layout ECO,56,,,15.1,0,0,38050,49040,4.24,final_signoff.rst
signoff-full-grid,sign-off full run (record),56,60.0,0.0,15.0,0,0,,49040,4.24,final_signoff.rst
release-1.0,sign-off full run (release),56,60.0,0.0,15.0,0,0,,49040,4.24,release_1_0.rst
gating-eco-margin10,layout ECO,56,27.7,0.0,15.0,0,0,37675,,,power_recovery.rst
signoff-t1-margin10,sign-off timing and power only,56,38.5,0.0,15.0,0,,,,,power_recovery.rst
gating-eco-margin40,layout ECO,56,61.8,0.0,15.0,0,0,37675,46429,2.14,power_recovery.rst
signoff-full-1.1,sign-off full run (record),56,58.8,0.0,14.6,0,0,,46429,2.14,power_recovery.rst
eco-crc-7,release 1.2 ECO (gate at level 2),56,59.9,0.0,14.9,0,0,,,,eco_output_crc.rst
eco-crc-8,release 1.2 ECO (gate at level 3),56,62.4,0.0,14.9,0,0,,47193,2.47,eco_output_crc.rst
signoff-eco-2,sign-off full run on eco-crc-8,56,66.2,0.0,8.9,0,0,,47193,2.47,eco_output_crc.rst
eco-crc-9,release 1.2 ECO (escaped names, hold margin 25),56,62.6,0.0,14.9,0,0,37783,47204,,eco_output_crc.rst
r13-base,final (folded RTL with release 1.2 flow),56,102.9,0.0,15.0,0,0,,47964,,tapeout_rebuild.rst
r13-c1,final (tree sized and shared leads),56,46.5,0.0,15.1,0,0,,47443,,tapeout_rebuild.rst
r13-c3,final (c1 and scan order after the tree),56,53.1,0.0,14.7,0,0,,44487,,tapeout_rebuild.rst
r13-cand1,final (c3 and spare islands) and full sign-off,56,89.5,0.0,14.1,0,0,7303.7,,,tapeout_rebuild.rst
r13-x1,final (frozen pins and weight gate at 182 um),56,58.9,0.0,14.3,0,0,,44896,,tapeout_rebuild.rst
r13-x2,final (frozen pins and weight gate at the pin),56,55.2,0.0,14.0,0,0,,45290,,tapeout_rebuild.rst
r13-x3,final (x1 with a skew bound of 45 ps),56,91.5,0.0,13.3,0,0,,44602,,tapeout_rebuild.rst
r13-cand6,final (x3 with frozen pins and spare islands; release 1.3 at 3217746) and full sign-off,56,97.3,0.0,14.7,0,0,7268.1,45151,5.59,tapeout_rebuild.rst
r13-vt60,final (cand6 and leakage recovery at a 60 ps setup floor) and full sign-off,56,60.0,0.0,14.4,0,0,7268.1,45151,1.74,tapeout_rebuild.rst
r13-vt75,final (cand6 and leakage recovery at a 75 ps setup floor) and full sign-off,56,75.0,0.0,14.6,0,0,7268.1,45151,1.90,tapeout_rebuild.rst
r14-eco1,metal-only ECO on release 1.3's final database (last-pair compare in the same cycle),56,-100.9,-193.5,14.6,0,0,7268.1,45151,1.90,eco_cut_line.rst
r14-eco2,metal-only ECO (odd_ending a cycle ahead; taps on flop outputs),56,39.4,0.0,14.6,0,0,7268.1,45151,1.90,eco_cut_line.rst
r14-eco3,metal-only ECO (taps on gated copies; release 1.4 build) and full sign-off,56,61.3,0.0,14.6,0,0,7268.1,45151,1.90,eco_cut_line.rst
f1,final (folded RTL at 701.46 ps; release 1.3's flow and cut-line kits; recovery at a 40 ps floor) and sign-off timing,56,40.0,0.0,14.5,0,0,7458.6,46645,2.66,fast_grade.rst
r20,final (release 2.0 flow at 701.46 ps; general spare kits; recovery at a 40 ps floor),56,40.0,0.0,14.2,0,0,7417.9,46368,2.44,fast_grade.rst
r21,final (release 2.1 RTL with the odd-line deadlines and the held answer; release 2.0 flow at 701.46 ps),56,40.0,0.0,13.8,0,0,7338.7,45659,2.23,release_2_1.rst
