run,date,commit,stage,period_ns,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
n4,2026-12-25,dc0001a,synthesis,1.20,-0.045,,,,,27054.5,"four engines, 59,562 cells, layout estimate"
n3,2026-12-25,aa0aa54,synthesis,1.20,0.001,,,,,25969.6,"three engines, 51,104 cells, layout estimate"
place1,2026-12-25,aa0aa54,detailed placement,1.25,-0.024,-0.250,,,,27773.0,"no setup repair at placement; ideal clocks"
place2,2026-12-25,d6bf5a5,detailed placement,1.25,0.127,0.000,,,,27772.8,"setup repair at 1.2 ns in place_detail; ideal clocks"
place2,2026-12-25,d6bf5a5,detailed placement,1.20,0.077,0.000,,,,27772.8,"same run timed at 1.2 ns"
route01,2026-12-25,d6bf5a5,cts,1.20,,,,,,,"macros hung on the built tree by buffers near their pins; macro clocks -55 to 19 ps ahead at FF; dropped"
route02,2026-12-25,d6bf5a5,cts,1.20,0.0483,0,0.0100,,,28443.5,"buffers tapped up the clock path; macro clocks 26 to 82 ps ahead at FF; trunk loaded and register mean at FF rose from 165 to 248 ps; dropped"
route03,2026-12-25,d6bf5a5,route_detail,1.20,0.0461,0,0.0089,1638 tracks on 1561 edges,4511,29489.3,"first full pass: clock tree path 80 ps; hold repaired on global routes (4006 buffers); markers are M1 and M2 rails at macro pin sides; timing extracted"
route04,2026-12-25,ecb7cfb,route_global,1.20,0.0258,0,-0.0152,1385 tracks on 1375 edges,,29265.0,"rows kept 0.216 um from macro pin sides; hold left to extraction; global route estimates"
route05,2026-12-25,ecb7cfb,route_global,1.20,0.0274,0,-0.0164,64 tracks on 59 edges,,29272.6,"a tenth held back on M4 to M7; router reckons 6.4% of the die above detailed routing capacity; dropped"
route06,2026-12-25,ecb7cfb,route_global,1.20,0.0658,0,-0.0251,364 tracks on 358 edges,,28239.7,"partial blockage at 50% over the meter band between x 100 and 232 um"
route07,2026-12-25,ecb7cfb,route_global,1.20,0.0875,0,0.0016,12 tracks on 12 edges,,28250.2,"soft blockage 10 um under each context mouth; a tenth held back on M4 to M7 (1481 tracks with a quarter)"
route08,2026-12-25,ecb7cfb,route_global,1.20,0.0708,0,-0.0000,8 tracks on 8 edges,,29211.4,"as route07 with 15 um (923 tracks with a quarter)"
route09,2026-12-25,ecb7cfb,route_global,1.20,0.0681,0,-0.0001,7 tracks on 7 edges,,29030.4,"as route08 with placement density 0.58 (0.60 gave 9 edges); density left at 0.65"
route10,2026-12-25,ecb7cfb,route_detail,1.20,0.0897,0,0.0000,351 tracks on 348 edges,0,29482.7,"route08 mouths and route06 band over x 40 to 292 um with a quarter on every layer; detailed route clean in 6 passes (30 s); global route estimates"
route11,2026-12-25,ecb7cfb,route_detail,1.20,0.0463,0,-0.0005,12 tracks on 12 edges,0,29494.7,"as route10 with 15% held back on M4 to M7; detailed route needed 9 passes; dropped"
route12,2026-12-25,ecb7cfb,route_global,1.20,0.0756,0,-0.0013,513 tracks on 506 edges,,28903.7,"route10 band without the mouth blockages"
route13,2026-12-25,ecb7cfb,route_global,1.20,0.0641,0,0.0002,782 tracks on 753 edges,,29204.3,"route10 with a 50% blockage in the gap between the context pairs"
route14,2026-12-25,ecb7cfb,route_global,1.20,0.0617,0,-0.0025,400 tracks on 396 edges,,28404.4,"route10 with the band at 35%"
route15,2026-12-25,ecb7cfb,route_global,1.20,0.0116,0,-0.0129,2587 tracks on 2537 edges,,29988.2,"band as a full soft blockage"
route16,2026-12-25,ecb7cfb,route_global,1.20,0.0227,0,-0.0171,2945 tracks on 2798 edges,,29396.2,"band as soft strips 4 um every 8 um"
route17,2026-12-25,ecb7cfb,route_global,1.20,0.0216,0,-0.0322,633 tracks on 588 edges,,29626.7,"band as soft strips 1 um every 2 um"
route18,2026-12-25,ecb7cfb,final,1.20,0.0406,0,0.0018,453 tracks on 448 edges,0,29355.9,"route10 in the flow; extracted timing; DEF unreadable by OpenROAD (blockage both soft and partial); dropped"
route19,2026-12-25,ecb7cfb,final,1.20,0.1035,0,0.0027,359 tracks on 354 edges,0,28504.5,"band as soft strips 0.5 um every 2 um; extracted; 1.25 ns WNS 0.1438; shift hold 0.0027; TT clock pin slew 39 ps; sign-off slack, electrical and clocks pass (setup 0.1436 at 1.25 ns; hold 0.0007 SS and 0.0026 FF)"
signoff1,2026-12-25,ddb53cd,sign-off,1.25,0.1436,0.000,0.0007,,0,28504.5,"whole sign-off run: FAIL on mutants, gatesim, record; 26 checks pass"
route20,2026-12-26,539d1f9,final,1.20,0.0756,0,0.0046,499 tracks on 483 edges,0,28702.8,"M8 and M9 straps 2 um at 6 um; extracted; 1.25 ns WNS 0.1202; 65,647 cells; sign-off ir 0.84% VDD 1.11% VSS at the bumps (was 1.54% and 2.89%); slack and electrical pass"
signoff2,2026-12-26,31a1377,sign-off,1.25,0.1254,0.000,0.0040,499 tracks on 483 edges,0,28702.8,"make signoff with --record on the layout of route20: SIGNOFF PASS, 28 checks pass, 6 not applicable; IR 1.11% (VSS) at the bumps; own checks pass"
route21,2026-12-26,5be6b7b,final,1.20,0.1119,0,0.0096,334 tracks on 330 edges,0,28706.1,"signal wires estimated on M4 at placement and the tree; hold repaired again on extracted wires with a 5 ps margin (1,671 buffers, 415 resized); extracted; 1.25 ns WNS 0.1369; 64,250 cells"
signoff3,2026-12-26,9bdb4d9,sign-off,1.25,0.1393,0.000,0.0090,334 tracks on 330 edges,0,28706.1,"make signoff with --record from a clean checkout, layout of route21: SIGNOFF PASS, 28 checks pass, 6 not applicable; IR 1.11% (VSS); power 129.2 mW; own check-models fails on 5 figures"
b0round1,2026-12-26,9bdb4d9,eco,1.20,0.1133,0,0.0096,,0,28706.1,"B0 round 1 on the database of route21: no end fails at SS, TT or FF in either mode, nothing changed; DEF equals A0's"
signoff3-b0,2026-12-26,9bdb4d9,sign-off,1.20,0.1143,0.000,0.0090,334 tracks on 330 edges,0,28706.1,"B0 in the same make signoff: FAIL on power and ir (workload ran clk at 1.25 ns) and on the touched-cells goal (no frozen figures); frozen open as a tool row; 25 checks pass"
signoff4-b0,2026-12-26,0afeae6,sign-off,1.20,0.1143,0.000,0.0090,334 tracks on 330 edges,0,28706.1,"B0 again with the workload at 1.2 ns and --record: SIGNOFF OPEN, 27 checks pass, frozen and goals open as tool rows; IR 1.13% (VSS); power 131.7 mW"
c0round1,2026-12-26,82706f3,eco,1.00,0.0051,0,0.0097,,0,28706.1,"C0 round 1 on the database of route21: 625 LVT stages of failing paths swapped to SLVT in 17 passes, hold unchanged, nothing moved or routed again"
signoff5-c0,2026-12-26,82706f3,sign-off,1.00,0.0105,0.000,0.0092,334 tracks on 330 edges,0,28706.1,"C0 with --record: SIGNOFF PASS, 29 checks pass; frozen passes with 625 cells resized (0.97%); IR 1.22% (VSS); power 144.2 mW"
release-1.1,2026-12-26,8db6ca3,sign-off,1.25,0.1393,0.000,0.0090,334 tracks on 330 edges,0,28706.1,"clean checkout, plain make signoff, exit 0: A0 PASS (29), B0 OPEN on its two tool rows (28 pass); model checks pass"
release-1.2,2026-12-26,5d4bd07,sign-off,1.00,0.0105,0.000,0.0092,334 tracks on 330 edges,0,28706.1,"clean checkout, plain make signoff, exit 0: A0 PASS (29), B0 OPEN on its two tool rows (28 pass), C0 PASS (30); C0 figures as signoff5-c0"
d0round1,2026-12-26,23242f7,eco,1.00,0.0051,0,0.0097,,0,28708.7,"D0 functional ECO on the database of c0round1: 21 gates and 2 scan flops added in fill sites, none moved; 25 nets with new pins and 4 neighbours routed again, 0 router markers; proved equal to D0's synthesis"
signoff6-d0,2026-12-26,1e9b0c6,sign-off,1.00,0.0105,0.000,0.0092,334 tracks on 330 edges,0,28708.7,"D0 with --record: SIGNOFF PASS, 29 checks pass; frozen against C0 passes with 23 cells added, 0 moved, 52 nets routed again; IR 1.22% (VSS); power 144.2 mW"
release-1.3,2026-12-26,866fdf4,sign-off,1.00,0.0105,0.000,0.0092,334 tracks on 330 edges,0,28708.7,"clean checkout, plain make signoff, exit 0 after 161 min: A0 PASS (29), B0 OPEN on its two tool rows (28 pass), C0 PASS (30), D0 PASS (30); DEFs equal to route21, c0round1 and d0round1; D0 figures as signoff6-d0"
e0round1,2026-12-26,0b0f057,eco,1.00,0.0051,0,0.0097,,0,28798.1,"E0 on the database of d0round1: 62 spare clusters (744 cells) and the 24-cell ID field in fill sites, none of D0 moved; 88 nets routed with every other net held as special wiring, 0 router markers; timing equal to D0 (+5.1 ps SS, hold +9.7 ps FF), clock arrivals within 0.21 ps; proved equal to D0's synthesis"
signoff7-e0,2026-12-26,b711755,sign-off,1.00,0.0105,0.000,0.0092,334 tracks on 330 edges,0,28798.1,"E0 with --record: SIGNOFF PASS, 29 checks pass; frozen against D0 keeping placement and clock tree passes with 760 cells added, 0 moved, 88 nets routed again, the 62 spare flops excepted; IR 1.22% (VSS); power 144.23 mW"
release-1.4,2026-12-27,94f2607,sign-off,1.00,0.0105,0.000,0.0092,334 tracks on 330 edges,0,28798.1,"clean checkout, plain make signoff, exit 2 after 251 min on the one listed miss check-clock-slew-e0: A0 PASS (29), B0 OPEN on its two tool rows (28 pass), C0 PASS (30), D0 PASS (30), E0 PASS (30); DEFs equal to route21, c0round1, d0round1 and e0round1; E0 figures as signoff7-e0"
e1round1,2026-12-27,614a83e,eco,1.00,0.0051,0,0.0097,,0,28798.1,"E1 on the database of e0round1, metal only: 9 spares connected (spare_01 and spare_57 with its flop), bit 8 of the field moved to its TIEHI, no cell added or moved; 22 nets routed with every other net held, 0 router markers; verdict_ready path +13.3 to +8.2 ps at SS, block WNS unchanged (+5.1 ps SS, hold +9.7 ps FF); clock arrivals within 0.86 ps; proved equal to E1's synthesis"
signoff8-e1,2026-12-27,6625eaf,sign-off,1.00,0.0096,0.000,0.0092,334 tracks on 330 edges,0,28798.1,"E1 with --record: SIGNOFF PASS, 29 checks pass; frozen against E0 keeping base layers and clock tree passes with 1 cell added and 1 removed (bit 8's tie cells), 0 moved, 22 nets routed again, spare_57_flop excepted; worst setup now the verdict_ready path; IR 1.22% (VSS); power 144.23 mW"
release-1.5,2026-12-27,c8a8bc8,sign-off,1.00,0.0096,0.000,0.0092,334 tracks on 330 edges,0,28798.1,"clean checkout, plain make signoff, exit 2 after 330 min on the six listed misses check-clock-slew-a0 to -e1 (46 of 52 own checks pass): A0 PASS (29), B0 OPEN on its two tool rows (28 pass), C0 PASS (30), D0 PASS (30), E0 PASS (30), E1 PASS (30, record against signoff8-e1); DEFs equal to route21, c0round1, d0round1, e0round1 and e1round1; E1 figures as signoff8-e1"
f0trial1,2026-12-27,f67405f,eco,1.00,-0.0128,-0.121,-0.0046,,0,,"F0 tree step with F0_FRACTION=0.5 (rerun at f67405f with that setting gives the same figures), round 1 only: 26 BUFx12f in fill sites, 38 nets routed held, 0 router markers; worst clock pin 58.7 ps at SS; each fix's own arrival change +11 to +21 ps at SS"
f0trial2,2026-12-27,f67405f,eco,1.00,0.0018,,-0.0159,,0,,"as f0trial1 with F0_FRACTION=0.15: own arrival change 0 to +32 ps, two new nets detoured, worst clock pin 99.8 ps at SS; 51 hold ends under 0 at FF, all scan hops"
f0trial3,2026-12-27,f67405f,eco,1.00,0.0026,,0.0015,,0,,"as f0trial2 with F0_NEW_NET_RULE=0: own arrival change 0 to +21 ps, worst clock pin 66.4 ps at SS (8 pins over)"
f0trial4,2026-12-27,f67405f,eco,1.00,0.0050,0,0.0027,,0,,"fraction 0.3, round 1 as f0round1, then a repair of 8 SLVT swaps and no balance: worst clock pin 56.6 ps at SS, but the clock-tree check fails on port register skew (header 32.4 ps, meter input 31.2 ps at SS)"
f0round1,2026-12-27,aa608eb,eco,1.00,-0.0023,-0.0029,0.0027,,0,,"F0 on the database of e1round1: 9 nets over 60 ps at SS (43 pins) get 26 BUFx12f, 30% of the way to each group of loads, in fill sites, no E1 cell moved; revision field to 0x04 by three tie connections; 38 nets routed with every other net held, 0 router markers; worst clock pin 56.6 ps at SS"
f0round2,2026-12-27,aa608eb,eco,1.00,0.0051,0,0.0030,,0,28803.2,"repair on f0round1: 15 new buffers resized to balance their groups (arms +32.7 to +38.0 ps at SS), 21 cells swapped to SLVT, no hold buffer; 23 nets routed again held; worst clock pin 56.5 ps at SS, 0 over 60 at SS, TT and FF in both modes; clk spread 23.1 to 37.8 ps at SS; final DEF md5 180a11b2"
signoff9-f0-trial,2026-12-27,6706382,sign-off,1.00,0.0082,0.000,0.0027,,0,,"f0trial4's layout: SIGNOFF FAIL, 26 checks pass; frozen failed on its except list (tie cells instead of the three ID read bits) and power and ir on the workload setting, both configuration faults"
signoff9-f0,2026-12-27,aa608eb,sign-off,1.00,0.0100,0.000,0.0028,,0,28803.2,"F0 with --record: SIGNOFF PASS, 29 checks pass; frozen against E1 keeping logic (ID bits 8 to 10 excepted), placement, pins, pin order, outline, M8 and M9 passes with 29 cells added, 3 removed (tie cells), 21 resized (SLVT swaps), 0 moved, 38 nets routed again; clock latency 354.2 ps, skew 35.3 ps, port skew 11.8 ps; power 144.30 mW; IR 1.22% (VSS)"
g0table,2026-12-28,5640bcd,route,1.20,,,,603 edges (limit 320),,,"G0's first RTL patch (epochs of the 64 contexts in a table of flops, uncommitted) through A0's flow in build/g0/flow with the outline grown by the flow to 336.5 x 169.3 um; u_verdict 6,847 cells against F0's 3,874; stopped at global routing"
g0table-d60,2026-12-28,5640bcd,route,1.20,,,,"1,444 edges",,,"as g0table at A0's outline, placement density 0.60; stopped at global routing"
g0table-d65,2026-12-28,5640bcd,route,1.20,,,,"1,423 edges",,,"as g0table at A0's outline, placement density 0.65 (the flow's)"
g0table-d70,2026-12-28,5640bcd,route,1.20,,,,"1,281 edges",,,"as g0table at A0's outline, placement density 0.70"
g0nofix,2026-12-28,5640bcd,route,1.20,,,,696 edges,,,"F0's RTL (D0, E1 and F0 patches, no G0 change) through A0's flow at A0's outline, for comparison with A0's 306"
g0row,2026-12-28,5640bcd,eco,1.00,0.0050,0,0.0081,777 edges,0,,"epoch in the context row (second RTL patch, uncommitted), A0's tree options; flow with overflow limit 900, routed clean; C0's round: 759 SLVT swaps; worst clock pin 98.1 ps at SS (28 pins over 60); F0's tree steps on it left 83.3 ps (5 pins over)"
g0lr40,2026-12-28,5640bcd,route,1.20,,,,"1,143 edges",,,"as g0row with the tree's slew aim scaled to 40 ps (-load_ratio 0.4)"
g0ms45,2026-12-28,5640bcd,route,1.20,,,,"1,611 edges",,,"as g0row with -max_slew 45"
g0ndr,2026-12-28,5640bcd,eco,1.00,0.0050,0,0.0081,777 edges,0,,"as g0row with -apply_ndr full: the same DEF byte for byte"
g0w70,2026-12-28,5640bcd,route,1.20,,,,"1,111 edges",,,"as g0row with the tree's longest wire 70 um"
g0w100,2026-12-28,5640bcd,eco,1.00,0.0050,0,0.0081,712 edges,0,,"as g0row with the tree's longest wire 100 um; C0's round: setup +5.0 ps, hold +8.1 ps; worst clock pin 83.9 ps at SS (18 pins over 60, 4 nets); F0's tree steps then brought it to 55.4 ps once its repair could move and size cells"
g0balanced,2026-12-28,d92bb84,eco,1.00,0.0049,0,0.0022,712 edges,0,,"make g0 with F0's balance step: 9 tree buffers, 2 resized to balance, 37 SLVT swaps, 11 hold buffers, 45 nets routed held, 0 markers; worst clock pin 55.4 ps at SS; the clock-tree check fails on header port skew 31.8 ps at SS (bar 30); DEF MD5 48890526"
signoff10-g0-trial,2026-12-28,d92bb84,sign-off,1.00,0.0101,0.000,0.0014,,0,,"g0balanced's layout: SIGNOFF PASS, 28 checks pass; power 144.66 mW; not kept, since the project's clock-tree check fails on it"
g0final,2026-12-28,c4ff0b8,eco,1.00,0.0050,0,0.0024,712 edges,0,,"make g0 without the balance step: 652 SLVT swaps in C0's round, 9 tree buffers on 4 nets, 35 more SLVT swaps, 7 hold buffers, 1 cell sized and 7 moved by hold repair, 33 nets routed held, 0 router markers; worst clock pin 55.4 ps at SS; header port skew 21.0 ps; DEF MD5 baa0c5cc, equal in two build folders"
signoff11-g0,2026-12-28,c4ff0b8,sign-off,1.00,0.0105,0.000,0.0022,712 edges,0,,"g0final with --record: SIGNOFF PASS, 28 checks pass (frozen, antenna, rebuilt, levels, faults not applicable); setup +10.5/+144.1/+211.0 ps, hold +22.5/+11.4/+2.2 ps at SS/TT/FF; latency 339.1 ps, skew 37.9 ps, port skew 12.6 ps; 144.66 mW; IR 1.22%"
b0-frozen-retry,2026-12-28,4f1022e,sign-off,1.20,,,,,,,"signoff run signoff/tilcara_b0.toml --only frozen on make b0's layout (DEF MD5 e1218f8b, equal to A0's): signoff 1.6d still stops with 'frozen.start is the final layout itself', so the tool: rows tilcara_b0:frozen and tilcara_b0:goals:touched_cells_pct stay"
release-1.6-g0-nolock,2026-12-28,63fe214,sign-off,1.00,0.0105,0.000,0.0022,712 edges,0,,"clean checkout of 63fe214 in a folder with no locked limits beside it, make g0 views-g0 (DEF MD5 baa0c5cc), signoff run signoff/tilcara_g0.toml --release: SIGNOFF PASS, 28 checks pass, lock not applicable (nothing to compare); not counted, repeated as release-1.6-g0"
release-1.6-g0,2026-12-28,63fe214,sign-off,1.00,0.0105,0.000,0.0022,712 edges,0,,"the same checkout moved beside the locked limits: signoff run signoff/tilcara_g0.toml --release, SIGNOFF PASS, 29 checks pass (lock, record among them), 38 min; setup +10.5/+144.1/+211.0 ps, hold +22.5/+11.4/+2.2 ps at SS/TT/FF; 144.66 mW; IR 1.22%"
release-1.6-f0,2026-12-28,63fe214,sign-off,1.00,0.0100,0.000,0.0028,,0,,"signoff run signoff/tilcara_f0.toml --release on make f0's layout (DEF MD5 180a11b2): SIGNOFF PASS, 30 checks pass (lock, frozen, record among them), 37 min; setup +10.0/+143.9/+218.8 ps, hold +12.8/+7.2/+2.8 ps; 144.30 mW; IR 1.22%"
release-1.6-e1,2026-12-28,63fe214,sign-off,1.00,0.0096,0.000,0.0092,,0,,"signoff run signoff/tilcara_e1.toml --release (DEF MD5 d118c463): SIGNOFF PASS, 30 checks pass, 36 min; figures as signoff8-e1"
release-1.6-a0,2026-12-28,63fe214,sign-off,1.25,0.1393,0.000,0.0090,,0,,"signoff run signoff/tilcara.toml --release (DEF MD5 e1218f8b): SIGNOFF PASS, 29 checks pass, 32 min; 129.16 mW; IR 1.11%; figures as release-1.5"
release-1.6-c0,2026-12-28,63fe214,sign-off,1.00,0.0105,0.000,0.0092,,0,,"signoff run signoff/tilcara_c0.toml --release (DEF MD5 f56a85b9): SIGNOFF PASS, 30 checks pass, 40 min; 144.22 mW; IR 1.22%; figures as release-1.5"
release-1.6-d0,2026-12-28,63fe214,sign-off,1.00,0.0105,0.000,0.0092,,0,,"signoff run signoff/tilcara_d0.toml --release (DEF MD5 6f8bb8c4): SIGNOFF PASS, 30 checks pass, 42 min; 144.23 mW; IR 1.22%; figures as release-1.5"
mend1,2026-12-28,646a9f5,layout,1.20,0.0816,0.000,0.0076,630 entries,0,,"make full on the mended RTL with ID revision 0x06 and A0's settings: the floorplan's estimate grew the die to 333.72 x 167.94 um, over the outline that the limits hold; 760 gcell edges over after repair, 0 router markers, 65,981 cells"
mend2,2026-12-28,eb63eab,layout,1.20,0.0907,0.000,0.0096,690 entries,0,,"the outline of RTL freeze kept (core_outline): 744 gcell edges over after repair, 0 router markers, 65,791 cells; dropped with the ID value"
mend3,2026-12-28,83dde44,layout,1.20,0.0655,0.000,0.0079,2585 entries,0,,"ID 0x51490113: setup repair at the tree sized 17,685 cells and inserted 18,212 buffers; 2,962 gcell edges over after repair, 0 router markers, 83,985 cells"
mend-a0,2026-12-28,729bc0a,layout,1.20,0.0706,0.000,0.0098,2914 entries,0,,"setup repair with -few_cells at the tree and on global routes: 3,229 gcell edges over after repair, 0 router markers, 0 antenna violations, 67,831 cells; 1.25 ns +95.6 ps SS; DEF MD5 76a80897, equal in two build folders; B0 round 1 changes nothing"
g0-same,2026-12-28,729bc0a,layout,1.00,,,,712 edges,0,,"make g0 in a build folder of its own at eb63eab and again at 729bc0a: DEF MD5 baa0c5cc, byte for byte G0's of signoff11-g0; its floorplan matches the mended A0's"
signoff12-a0,2026-12-28,729bc0a,sign-off,1.25,0.0980,0.000,0.0094,,0,,"signoff run signoff/tilcara.toml --record on mend-a0: SIGNOFF PASS, 28 checks pass, 31 min; setup +98.0/+238.4/+316.0 ps SS/TT/FF; hold +28.7/+16.9/+9.4 ps; 128.77 mW; IR 1.11% (VSS); coverage 98.94% lines, 97.40% branches; mutants 27 of 30 and 18 of 20"
signoff12-b0,2026-12-28,729bc0a,sign-off,1.20,0.0730,0.000,0.0094,,0,,"signoff run signoff/tilcara_b0.toml --record on mend-a0 (B0's DEF equals A0's): SIGNOFF OPEN on its two tool: rows (frozen stops on a start equal to the final layout; touched_cells_pct has no figure), 27 checks pass, 27 min; setup +73.0/+213.4/+291.0 ps SS/TT/FF; 131.25 mW; IR 1.13% (VSS)"
signoff13-make,2026-12-28,1f2461e,sign-off,1.25,0.0980,0.000,0.0094,2914 entries,0,,"make signoff from a clean checkout with an empty build folder, 136 min, exit 2 on check-clock-slew-a0 and -b0 alone: A0 DEF MD5 76a80897 and G0 baa0c5cc as recorded; A0 SIGNOFF PASS (29 checks), B0 SIGNOFF OPEN on its two tool: rows (28 passed), G0 SIGNOFF PASS (29 checks, +10.5 ps setup, +2.2 ps hold, 144.66 mW); figures equal to runs/signoff.csv"
