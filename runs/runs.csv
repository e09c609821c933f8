run,date,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
floorplan01,2026-12-20,trial synthesis of the RTL at 14:30,scan_swap,,,,,,23022,floorplan01.rst
grid01,2026-12-20,trial synthesis of the RTL at 14:30,pdn (failed),,,,,,,grid01.rst
place01,2026-12-20,trial synthesis of the RTL at 14:30,detail_place,-6.8,-7.5,,,,23693,place01.rst
place02,2026-12-20,trial synthesis of the RTL at 14:30,detail_place,58.6,0,,811,,23646,place01.rst
check01,2026-12-20,place02 with one data macro flipped,floorplan check (failed as meant),,,,,,,check01.rst
place03,2026-12-20,synthesis netlist of 14:55,detail_place,55.0,0,,834,,23154,place03.rst
place04a,2026-12-20,synthesis netlist of 15:21,detail_place,117.5,0,,1863,,23172,place04.rst
place04b,2026-12-20,synthesis netlist of 15:21,detail_place,66.5,0,,2101,,23183,place04.rst
place04c,2026-12-20,synthesis netlist of 15:21,detail_place,62.6,0,,397,,23096,place04.rst
place04,2026-12-20,synthesis netlist of 15:21,detail_place,62.2,0,,365,,23056,place04.rst
place05,2026-12-20,synthesis netlist of 15:53 (SB_DEPTH 4),detail_place,59.2,0,,608,,22423,place05.rst
grid02,2026-12-20,synthesis netlist of 16:13,pdn,,,,,,,grid02.rst
place06,2026-12-20,synthesis netlist of 16:13,detail_place,130.0,0,,,,22444,place06.rst
cts01,2026-12-20,synthesis netlist of 17:10,cts,3.9,0,7.4,,,22994,cts01.rst
route01,2026-12-20,synthesis netlist of 17:10,final,50.2,0,0.8,0,0,23069,route01.rst
route02,2026-12-20,synthesis netlist of 17:10,final,37.3,0,-3.4,0,0,23068,route01.rst
route03,2026-12-20,synthesis netlist of 17:10,final,56.3,0,6.6,0,0,23236,route01.rst
signoff01,2026-12-20,route03 layout (flow 2c8addd),signoff,56.3,0,6.6,0,0,23152,signoff01.rst
signoff02,2026-12-20,route03 layout (flow 2c8addd),signoff,56.3,0,6.6,0,0,23152,signoff02.rst
gate01,2026-12-20,route03 layout (flow 2c8addd) and the layout of flow 7898a1d,gate-level simulation of the workload (passed),,,,,,,gate01.rst
grid04,2026-12-20,synthesis netlist of the frozen RTL (ef0ce72),final,55.6,0,9.1,0,0,23109,grid04.rst
clock01,2026-12-20,synthesis netlist of the frozen RTL (ef0ce72),final,86.4,0,9.8,0,0,23134,clock01.rst
signoff03,2026-12-20,clean checkout at 7898a1d (grid04 mesh and clock01 settings),signoff,86.4,0,9.8,0,0,23134,signoff03.rst
signoff04,2026-12-20,clean checkout at 9f3a3f3 (release 1.0),signoff,86.4,0,9.8,0,0,23134,release10.rst
release10,2026-12-20,the build of signoff04,signoff --release (SIGNOFF PASS),86.4,0,9.8,0,0,23134,release10.rst
signoff05,2026-12-21,clean checkout at c6d0659 (release 1.0.1),signoff,86.4,0,9.8,0,0,23134,release101.rst
release101,2026-12-21,the build of signoff05,signoff --release (SIGNOFF PASS),86.4,0,9.8,0,0,23134,release101.rst
signoff06,2026-12-21,clean checkout at 36f6fc0 (release 1.1; configuration cheget_l1d),signoff,86.4,0,9.8,0,0,23134,eco01.rst
eco01,2026-12-21,clean checkout at 36f6fc0 (release 1.1; ECO on the 1.0.1 routed database),signoff (cheget_l1d_eco),86.4,0,9.8,0,0,23137,eco01.rst
release11,2026-12-21,the build of signoff06,signoff --release cheget_l1d_eco (SIGNOFF PASS),86.4,0,9.8,0,0,23137,eco01.rst
signoff07,2026-12-21,clean checkout at 5229a46 (release 1.1.1; configuration cheget_l1d),signoff,86.4,0,9.8,0,0,23134,release111.rst
signoff07-eco,2026-12-21,clean checkout at 5229a46 (release 1.1.1; ECO layout of release 1.1),signoff (cheget_l1d_eco),86.4,0,9.8,0,0,23137,release111.rst
release111,2026-12-21,the build of signoff07,signoff --release cheget_l1d_eco (SIGNOFF PASS),86.4,0,9.8,0,0,23137,release111.rst
drc111,2026-12-21,the ECO layout of release 1.1 (DEF ec2cf066),signoff --only drc (20 seeded draws; 294 of 437 windows with release111's draw),,,,,0,23137,release111.rst
release111-base,2026-12-21,the build of signoff07,signoff --release cheget_l1d (SIGNOFF PASS),86.4,0,9.8,0,0,23134,release111.rst
power01,2026-12-21,commit 95796c0 (release 1.1 folded into rtl/; baseline of 1.2),"signoff --only placement,power,ir,slack,clocks,electrical,parasitics,corners,goals (goals FAIL: 21.40 mW, 9625.9 um2)",72.6,0,7.1,0,,22988,power01.rst
power02a,2026-12-21,trial: lag gated with flip and reset terms; core sized from the area,"signoff --only placement,power (die 40855 um2, over the outline)",,,,,,23301,release12.rst
power02,2026-12-21,trial: gated lag; frozen core width,"signoff --only placement,power,slack",95.7,0,3.3,0,,23225,release12.rst
power03,2026-12-21,trial: + registered difference in the compare,"signoff --only placement,power,slack",67.7,0,7.6,0,,22824,release12.rst
power04,2026-12-21,trial: + scan chains ordered leaf by leaf,"signoff --only placement,power,slack",61.0,0,1.5,0,,22281,release12.rst
power04a,2026-12-21,trial: gated lag with flip and reset terms; clock gates from 8 bits; chain order; placement without timing buffers; compare unchanged,"signoff --only placement,power,slack (slack FAIL: hold -4.5 ps shift FF)",57.1,0,-4.5,0,,22678,release12.rst
power05,2026-12-21,trial: + placement keeps no timing buffers,"signoff --only placement,power,slack,clocks,electrical (electrical FAIL: SE slew)",68.6,0,8.7,0,,22236,release12.rst
power05b,2026-12-21,trial: power05 with clock gates from 8 bits,"signoff --only placement,power,slack",87.0,0,7.0,0,,22295,release12.rst
power06,2026-12-21,trial: + slew repair last on the global routes,"signoff --only placement,power,slack,clocks,electrical,ir (clock report FAIL: skew 114.1 ps at SS)",50.8,0,9.8,0,,22234,release12.rst
power07,2026-12-21,trial: + clock trim on the global routes,"signoff --only placement,power,slack,clocks,electrical,ir",71.1,0,11.1,0,,22252,release12.rst
power08,2026-12-21,trial: + channel frozen (the netlist of release 1.2),"signoff --only placement,power,slack,clocks,electrical,ir,parasitics",56.5,0,5.4,0,,22267,release12.rst
signoff08,2026-12-22,clean checkout at eea2034 (release 1.2),signoff (SIGNOFF PASS; own checks 5 of 5),56.5,0,5.4,0,0,22267,release12.rst
release12,2026-12-22,the build of signoff08,signoff --release (SIGNOFF PASS),56.5,0,5.4,0,0,22267,release12.rst
drc12,2026-12-22,the layout of release 1.2 (final DEF 86b41133),signoff --only drc (27 seeded draws; 340 of 437 windows with release12's draw; 239 of 241 with logic cells),,,,,0,22267,release12.rst
speed01,2026-12-22,the layout of release 1.2 (final DEF 86b41133) at 1.0 ns,timing at SS on sign-off's parasitics (setup only),-119.5,-75410,,,,22267,speed01.rst
speed02,2026-12-22,"trial: synthesis of release 1.2, every layout stage with the 1.0 ns SDC",signoff --only slack (1000 MHz configuration),42.7,0,5.7,0,,,release13.rst
speed03,2026-12-22,"synthesis with the 1.0 ns SDC, flow of release 1.2 (no spares, no hold stage)","signoff --only timing,layout (1000 MHz configuration)",58.7,0,7.1,0,,22355,release13.rst
spares01,2026-12-22,"trial: spare stage on the placement of release 1.2, later stages again","signoff --only logic,timing,placement,routing",60.1,0,2.0,0,,,release13.rst
hold01,2026-12-22,trial: hold stage (margin 8 ps) on the routed layout of release 1.2,signoff --only timing,56.5,0,6.9,0,,,release13.rst
hold02,2026-12-22,trial: hold stage (margin 10 ps) on the routed layout of release 1.2,signoff --only timing,56.5,0,10.2,0,,,release13.rst
signoff09,2026-12-22,"working build at da19dc1 (850 MHz; own checks 4 of 5, scan shift failed on the spare flops)",signoff (SIGNOFF PASS),60.2,0,8.8,0,0,22296,release13.rst
signoff09,2026-12-22,working build at da19dc1 (1000 MHz; own checks 5 of 5; scan shift run after 5c2d361),signoff (SIGNOFF PASS),31.8,0,9.5,0,0,22366,release13.rst
signoff10,2026-12-22,"clean checkout at 8e84998 (release 1.3, 850 MHz; own checks 5 of 5)",signoff (SIGNOFF PASS),60.2,0,8.8,0,0,22296,release13.rst
signoff10,2026-12-22,"clean checkout at 8e84998 (release 1.3, 1000 MHz; own checks 5 of 5)",signoff (SIGNOFF PASS),31.8,0,9.5,0,0,22366,release13.rst
release13,2026-12-22,"the build of signoff10, clone at 7a795a7 (850 MHz)",signoff --release (SIGNOFF PASS),60.2,0,8.8,0,0,22296,release13.rst
release13_1000,2026-12-22,"the build of signoff10, clone at 7a795a7 (1000 MHz)",signoff --release (SIGNOFF PASS),31.8,0,9.5,0,0,22366,release13.rst
drc13_1000,2026-12-22,the 1000 MHz layout of release 1.3 (final DEF aae2f664),signoff --only drc (40 seeded draws; 350 of 437 windows with release13_1000's draw; 241 of 243 with logic cells),,,,,0,22366,release13.rst
drc13,2026-12-22,the 850 MHz layout of release 1.3 (final DEF 4700306c),signoff --only drc (22 seeded draws; 316 of 437 windows with release13's draw; 237 of 242 with logic cells),,,,,0,22296,release13.rst
trial131a,2026-12-22,working tree with the first form of the RTL change (850 MHz; before the bridge drops a transfer loaded after presetn),"signoff --only slack,electrical (PASS; skew at SS 79.5 ps by the own clock report)",87.0,0,11.8,0,,,release131.rst
trial131b,2026-12-22,RTL of 5fd3c7e (850 MHz),spares (failed: a spare flop 32.5 um from its cluster's place),,,,,,,release131.rst
trial131b_1000,2026-12-22,RTL of 5fd3c7e (1000 MHz; spares before d4dae58),"signoff --only slack,electrical (PASS)",46.5,0,9.7,0,,,release131.rst
trial131c,2026-12-22,d4dae58 (850 MHz),"signoff --only slack,electrical (PASS; skew at SS 65.7 ps)",48.4,0,7.3,0,,,release131.rst
trial131c_1000,2026-12-22,d4dae58 (1000 MHz),"signoff --only slack,electrical (PASS; skew at SS 62.4 ps)",27.4,0,8.1,0,,,release131.rst
signoff11,2026-12-22,"clean checkout at d4dae58 (850 MHz; own checks 5 of 5; mutants 30 of 30 and 19 of 20, survivor 91)",signoff (SIGNOFF PASS),48.4,0,7.3,0,0,22367,release131.rst
signoff11,2026-12-22,"clean checkout at d4dae58 (1000 MHz; own checks 5 of 5; mutants 30 of 30 and 19 of 20, survivor 91)",signoff (SIGNOFF PASS),27.4,0,8.1,0,0,22444,release131.rst
signoff12,2026-12-23,"clean checkout at 6927d71 (release 1.3.1, 850 MHz; own checks 5 of 5)",signoff (SIGNOFF PASS),48.4,0,7.3,0,0,22367,release131.rst
signoff12,2026-12-23,"clean checkout at 6927d71 (release 1.3.1, 1000 MHz; own checks 5 of 5)",signoff (SIGNOFF PASS),27.4,0,8.1,0,0,22444,release131.rst
release131,2026-12-23,"the build of signoff12, clone at a7cebc8 (850 MHz)",signoff --release (SIGNOFF PASS),48.4,0,7.3,0,0,22367,release131.rst
release131_1000,2026-12-23,"the build of signoff12, clone at a7cebc8 (1000 MHz)",signoff --release (SIGNOFF PASS),27.4,0,8.1,0,0,22444,release131.rst
trial131f,2026-12-23,RTL of 11b581f (850 MHz),"signoff --only slack,electrical (PASS; skew at SS 59.3 ps)",80.9,0,8.3,0,,,release131.rst
trial131f_1000,2026-12-23,RTL of 11b581f (1000 MHz),"signoff --only slack,electrical (PASS; own clock report FAIL, skew at SS 84.3 ps)",40.4,0,8.1,0,,,release131.rst
signoff13,2026-12-23,"clean checkout at a2cbe68 (850 MHz; own checks 5 of 5; mutants 29 of 30, survivor 13)",signoff (SIGNOFF PASS),80.9,0,8.3,0,0,22422,release131.rst
signoff13,2026-12-23,"clean checkout at a2cbe68 (1000 MHz; own checks 4 of 5, clock report FAIL: skew 84.3 ps at SS)",signoff (SIGNOFF PASS; own check failed),40.4,0,8.1,0,0,22475,release131.rst
mutants13,2026-12-23,a2ccf99 (850 MHz),"signoff --only mutants (PASS; 30 of 30, 20 of 20)",,,,,,,release131.rst
trial132g_1000,2026-12-23,844363e (1000 MHz),"signoff --only slack,electrical (PASS; skew at SS 61.4 ps)",15.7,0,8.8,0,,,release132.rst
trial132g,2026-12-23,844363e (850 MHz),"signoff --only slack,electrical (PASS; skew at SS 59.2 ps)",61.4,0,7.9,0,,,release132.rst
signoff14,2026-12-23,clean checkout at 0d01dfe (850 MHz; own checks 5 of 5),signoff (SIGNOFF PASS),61.4,0,7.9,0,0,22413,release132.rst
signoff14,2026-12-23,"clean checkout at 0d01dfe (1000 MHz; own checks 5 of 5; clocks FAIL, 157 clock pins over 60 ps at TT)",signoff (SIGNOFF FAIL),15.7,0,8.8,0,0,22458,release132.rst
trial132h_1000,2026-12-23,48da229 (1000 MHz),"signoff --only slack,electrical,clocks (PASS; skew at SS 58.0 ps)",38.9,0,9.8,0,,,release132.rst
trial132h,2026-12-23,48da229 (850 MHz),"signoff --only slack,electrical,clocks (PASS; skew at SS 63.1 ps)",62.1,0,6.5,0,,,release132.rst
signoff15,2026-12-23,"clean checkout at 48da229 (release 1.3.2, 850 MHz; own checks 5 of 5)",signoff (SIGNOFF PASS),62.1,0,6.5,0,0,22413,release132.rst
signoff15,2026-12-23,"clean checkout at 48da229 (release 1.3.2, 1000 MHz; own checks 5 of 5)",signoff (SIGNOFF PASS),38.9,0,9.8,0,0,22450,release132.rst
speed132,2026-12-23,the layout of signoff15 (1000 MHz),timing at SS on sign-off's parasitics (setup only; held 850 MHz budgets: L2 outputs -7.4 ps),38.9,0,,,,22450,release132.rst
release132,2026-12-23,"the build of signoff15, clone at eccd718 (850 MHz)",signoff --release (SIGNOFF PASS),62.1,0,6.5,0,0,22413,release132.rst
release132_1000,2026-12-23,"the build of signoff15, clone at eccd718 (1000 MHz)",signoff --release (SIGNOFF PASS),38.9,0,9.8,0,0,22450,release132.rst
signoff17,2026-12-23,clean checkout at 92b085c (after release 1.3.2: reset_together in the extra bench; 850 MHz; own checks 5 of 5),signoff (SIGNOFF PASS),62.1,0,6.5,0,0,22413,reset_spacing.rst
signoff17,2026-12-23,clean checkout at 92b085c (after release 1.3.2: reset_together in the extra bench; 1000 MHz; own checks 5 of 5),signoff (SIGNOFF PASS),38.9,0,9.8,0,0,22450,reset_spacing.rst
