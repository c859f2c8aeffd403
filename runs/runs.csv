run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow-placed,detailed placement,-0.332,-4.280,,,,2068516
flow-channels-cts,global route (120 um channels),,,,726,,
flow-channels-cts,clock tree (200 um channels),0.103,0.000,0.041,,,2186323
flow-routed,global route,-0.232,-1.563,0.035,0,,
flow-routed,final (flow extraction),0.484,0.000,-0.243,0,0,2199701
signoff-base,sign-off (slow setup / fast hold),-0.329,-3.063,-0.050,0,0,2199700
eco,ECO on the routed base (sign-off),-0.172,-1.252,0.015,0,0,2204510
correlation,final of signoff-base re-timed with sign-off's extraction,-0.329,,-0.050,,,
clock-builder,clock tree (tree builder alone; register skew 0.628 ns),,,,,,
base-closure-1,detailed placement (ideal clocks),-1.571,-32.848,-0.151,,,2100411
base-closure-1,clock tree (balanced; register skew 0.250 ns),-0.024,-0.024,0.039,,,2168430
base-closure-1,global route,-0.188,-1.009,0.051,0,,
base-closure-1,detailed route (extracted),-0.030,-0.069,-0.018,,0,
base-closure-1,final after post-route repair (extracted),0.011,0.000,0.034,0,0,2181154
signoff-try,sign-off of base-closure-1 (slow setup / fast hold),0.011,0.000,0.034,0,0,2181154
eco-trial-1,ECO on base-closure-1: stopped at RSZ-3006 (dont_touch clock gate),,,,,,
eco-trial-2,ECO on base-closure-1: stopped (repair_routed missing from the script),,,,,,
eco-trial-3,ECO on base-closure-1: stopped (slow-edge net looked up by its timer name),,,,,,
eco-trial-4,ECO on base-closure-1 (one round; 16 pins over transition),0.043,0.000,0.006,,0,
eco-trial-5,ECO on base-closure-1 (two rounds; transitions met),0.032,0.000,0.014,,0,
fixcheck,post-route and final of ba2c500 on the routed database of release-1.0,0.014,0.000,0.033,,,
release-1.0,final (base; sign-off FAIL on 5 SRAM input transitions),0.012,0.000,0.033,0,0,2181295
release-1.0,ECO (sign-off PASS),0.039,0.000,0.016,0,0,2184566
release-1.0b,final (base; sign-off PASS),0.014,0.000,0.033,0,0,2181518
release-1.0b,ECO (sign-off PASS),0.037,0.000,0.016,0,0,2184599
release-1.0c,final (base; clean make signoff of 802db61; sign-off PASS),0.014,0.000,0.033,0,0,2181518
release-1.0c,ECO (sign-off PASS),0.037,0.000,0.016,0,0,2184599
clock-rebalance,clock balance after routing (trial; register skew 0.444 -> 0.183 ns),,,,,,
clock-rebalance,final with the post-route repair of 212771d (trial),-0.004,-0.004,0.030,,,
clock-rebalance,final with the post-route repair of abf6d0c (trial),0.099,0.000,0.030,,,
release-1.1a,final (base; sign-off FAIL on setup),-0.004,-0.004,0.030,0,,
release-1.1,final (base; sign-off PASS; register skew 0.183 ns),0.099,0.000,0.030,0,0,2209915
release-1.1,ECO (sign-off PASS),0.087,0.000,0.015,0,0,2213051
clock-builder-trunk,tree stage (local branches; the builder's trunk; register skew 0.541 ns at slow),,,,,,
clock-quadtree,tree stage (quadtree trunk; register skew 0.382 ns at slow),,,,,,
clock-quadtree-trim,tree stage (quadtree and sizing trim; register skew 0.239 ns at slow),,,,,,
tree-1.2-dev,tree stage after repair (register skew 0.264 ns placed),0.003,0.000,0.046,,,
tree-1.2-dev,global route after repair,-0.119,-0.407,0.050,,,
tree-1.2-dev,final (routed register skew 0.315 ns after the trim),0.177,0.000,0.032,,,2150177
trim-nodes,routed trim with trunk nodes on the droute database of tree-1.2-dev (register skew 0.226 ns predicted),,,,,,
release-1.2a,final (base; sign-off FAIL on clock slew at typical; 168 ps on 32 pins),0.109,0.000,0.042,0,0,2149676
release-1.2a,ECO (sign-off stopped after the base failed),0.108,0.000,0.022,,,
release-1.2,final (base; sign-off PASS; register skew 0.248 ns),0.130,0.000,0.013,0,0,2149273
release-1.2,ECO (sign-off PASS),0.123,0.000,0.017,0,0,
area-reference,clock tree (release 1.2 rebuilt from b74c715),0.084,0.000,0.051,,,2135917
area-reference,global route (release 1.2 rebuilt),-0.030,-0.059,-0.005,0,,2146524
area-reference,final (release 1.2 rebuilt; 718371.8 um2 of cells),0.130,0.000,0.013,0,,2149273
expA,clock tree (global placement repair virtual),-1.120,-7.995,0.051,,,2134578
expB,clock tree (global placement repair kept below overflow 0.3),-1.227,-5.372,0.045,,,2147419
expC,clock tree (scan_en held out of global placement repair; tie groups),-0.770,-4.440,0.044,,,2132457
expD,clock tree (expC; size-2 port and SRAM buffers; area recovery),-0.616,-3.986,0.056,,,2118777
expE,clock tree (expD; rebuffer chains removed),0.046,0.000,0.056,,,2118238
expE,global route,-0.223,-1.437,0.002,0,,2136496
expF,clock tree (expE; electrical repair after recovery),0.055,0.000,0.051,,,2123630
expF,global route,-0.294,-2.211,0.041,0,,2136117
expF,post-route start (extracted),-0.322,-2.214,0.009,,,
expF,final (release 1.2 outline; 709167.3 um2 of cells),0.084,0.000,0.012,,,2140068
expG,clock tree (expD placement; chain removal; no recovery),0.133,0.000,0.054,,,2126014
expG,global route,-0.272,-1.620,-0.004,0,,2141899
expH,clock tree (reference global placement; scan_en tree removed after it; ties; size-2 buffers; chain removal; recovery),0.083,0.000,0.049,,,2116179
expH,global route (695880.5 um2 of cells),-0.113,-0.362,0.048,0,,2126782
expI,global route of the release 1.3 outline with a soft blockage at the bank channel exits (stopped: 24 overflow),,,,24,,
r12-eco-rebuilt,ECO of the rebuilt release 1.2 base (flow report; 15 delay cells and hold buffers: 11 hold + 4 fanout delay cells),0.123,0.000,0.013,,,
fixtest,final (post-route stage of release-1.3b run again from its 9_clock with commit 8b0d221),0.072,0.000,0.012,,,
release-1.3b,final (base; commit eec95a1; setup missed on 12 u_rewrite.out_data registers; sign-off stopped),-0.344,-2.264,0.012,,,
release9,power grid (commit 8bf8253; stopped: PDN-0179 on the new outline),,,,,,
release9,global route (commit bc82d0f; stopped: 42 overflow after the first route; GRT-0116),,,,42,,
release-1.3,global route (base),0.027,0.000,0.046,0,,
release-1.3,final (base; sign-off PASS; 701388.98 um2 of cells; register skew 0.297 ns),0.072,0.000,0.012,0,0,2132290
release-1.3,ECO (sign-off PASS),0.238,0.000,0.012,0,0,2138065
exp14a,global placement with spares placed after it (53 clusters; trial of the spare placement),,,,,,
exp14b,clock tree (deepening before the edge repair; 1043 pins over 1.0 ns after the recovery; 588 at the end),,,,,,
exp14c,clock tree (exp14b with the recovery's slew limit at 1.0 ns; 1043 pins over 1.0 ns again),,,,,,
exp14d,clock tree (recovery restores drivers sized onto edges over 1.0 ns; 279 pins over 1.0 ns at the end),0.125,,,,,
exp14e,clock trim of release 1.3's routed tree with the deepening (register skew 0.215 ns against 0.294),,,,,,
release-1.4a,final (commit b17560f; base and ECO sign-off PASS; run exit 2 in the clock-cells fault copy),0.008,0.000,0.020,0,0,2138548
release-1.4b,final (commit 2400656; base ECO and fix sign-off PASS; run exit 2 in the clock-cells fault copy),0.008,0.000,0.020,0,0,2138548
release-1.4,clock tree (base),0.125,,0.048,,,
release-1.4,global route (base; 0 overflow after 32 extra iterations),-0.036,-0.038,0.050,0,,
release-1.4,final (base; sign-off PASS; 707646.8 um2 of cells of which 8128.5 um2 spares; register skew 0.214 ns),0.008,0.000,0.020,0,0,2138548
release-1.4,ECO (sign-off PASS; 740 spares unchanged),0.175,0.000,0.011,0,0,2143839
release-1.4,fix (sign-off PASS; 44 spares rewired; 103 nets rerouted; no cell added removed moved or resized),0.175,0.000,0.011,0,0,2143839
g125-trial,detailed placement (grade at 8.0 ns; fix RTL; speed script; clocks ideal),-0.981,-76.303,-0.097,,,2104254
g125-area,detailed placement (grade at 8.0 ns; fix RTL; area script; clocks ideal),-0.858,-86.054,-0.080,,,2104200
g125-trial,tree and its repair (attempt 1),-0.193,-1.216,0.045,,,2147259
g125-unbuffer,tree: first setup repair with buffer removal (trial; not kept),-0.819,-16.0,,,,
g125-skew,tree (trial: useful skew; no leaf qualified),-0.193,-1.216,0.045,,,
g125-trial,global route and its repair (attempt 1),-0.619,-4.242,0.050,0,,
g125-trial,detailed route and routed clock trim (attempt 1; stopped),-0.414,-3.298,-0.024,,,
g125-rtl,detailed placement (attempt 2; grade RTL patch),-0.684,-61.244,-0.124,,,2099167
g125-rtl,tree and its repair (attempt 2),-0.004,-0.004,0.048,,,2137681
g125-rtl,global route and its repair (attempt 2),0.013,0.000,-0.003,0,,
g125-rtl,detailed route and routed clock trim (attempt 2; stopped),-0.174,-0.552,-0.022,,,
g125-margin,tree and its repair (attempt 3; margins 0.4 and 0.25 ns; banks one clock stage),0.124,0.000,0.048,,,2141885
g125-margin,global route and its repair (attempt 3),0.141,0.000,0.044,0,,
g125-margin,detailed route and routed clock trim (attempt 3),0.065,0.000,-0.023,,,
g125-margin,final (attempt 3; flow extraction; utilization 50.63%; skew 0.252 ns),0.173,0.000,0.022,,,2157781
release-1.5,final (base; sign-off PASS; post-route sizing round; 707654 um2 of cells of which 8128.5 um2 spares; register skew 0.214 ns),0.122,0.000,0.020,0,0,2138555
release-1.5,ECO (sign-off PASS; 740 spares unchanged; 1.49% touched),0.175,0.000,0.011,0,0,
release-1.5,fix (sign-off PASS; 103 nets rerouted; no cell added removed moved or resized),0.175,0.000,0.011,0,0,
release-1.5,final (grade at 8.0 ns; sign-off FAIL on one SRAM input at 0.642 ns; open qm_reset rows; 726879 um2 of cells; skew 0.252 ns),0.173,0.000,0.022,0,0,2157780
release-1.5b,final (grade alone from its sizing stage at 6169a73; sign-off OPEN on the four qm_reset rows; electrical clean; 726901 um2 of cells),0.173,0.000,0.022,0,0,2157802
release-1.5c,global route (grade with the qm reset patch; stopped by RSZ-3009 in hold repair on a spare flop's scan pin),,,,,,
t-hold,global route from release-1.5c's tree database with the hold repair repeated with spare flops free (trial; not kept),0.141,0.000,0.052,0,,
release-1.5d,final (base; sign-off PASS; same figures as release-1.5),0.122,0.000,0.020,0,0,2138555
release-1.5d,ECO (sign-off PASS),0.175,0.000,0.011,0,0,
release-1.5d,fix (sign-off PASS; 103 nets rerouted by sign-off's count),0.175,0.000,0.011,0,0,
release-1.5d,final (grade at a05e721; sign-off PASS; scan shift FAIL with spare flops held in reset; 725188 um2 of cells),0.136,0.000,0.005,0,0,2156089
release-1.5e,final (grade alone at 5951f8e from its placement stage; sign-off FAIL on clock pin slew and one SRAM input at typical; scan shift passed; 723975 um2 of cells; skew 0.198 ns),0.142,0.000,0.015,0,0,2154876
t-slew,final (release-1.5e's grade from its sizing stage with the slow-load buffer at 2ebc1cf; trial; flow figures; not kept),0.142,0.000,0.015,,0,
trial-1.6,final (base at 1639a4a; trial; flow figures; 705412 um2 of cells),0.116,0.000,0.012,0,,2136313
trial-1.6,final (grade at 1639a4a with the clock trim of before; trial; worst register clock pin 162.2 ps at typical),0.086,0.000,0.019,0,,2161096
t-clock,final (trial-1.6's grade from its routed database with the leaf split of c21b26a; trial; clock pin 120.6 ps at typical),0.087,0.000,0.019,,,
release-1.6,final (base; sign-off PASS; 705491 um2 of cells),0.120,0.000,0.012,0,0,2136392
release-1.6,final (grade; sign-off PASS; 730401 um2 of cells; clock pin 120.6 ps at typical),0.087,0.000,0.019,0,0,2161302
release-1.6b,final (base at 23b51b0; sign-off PASS; 705491 um2 of cells; make signoff exit 0),0.120,0.000,0.012,0,0,2136393
release-1.6b,ECO (sign-off PASS; 570 cells touched by the own check; 1.91% by sign-off's count; 16 hold buffers),0.157,0.000,0.016,0,0,
release-1.6b,fix (sign-off PASS; no cell added removed moved or resized; 103 nets rerouted; 107 by sign-off's count),0.157,0.000,0.016,0,0,
release-1.6b,final (grade; sign-off PASS; 730401 um2 of cells; clock pin 120.6 ps at typical),0.087,0.000,0.019,0,0,2161303
release-1.7,final (base at 4a5d3bb; sign-off PASS; 705491 um2 of cells; make signoff exit 2 from the grade's scan-tie-fault),0.120,0.000,0.012,0,0,2136393
release-1.7,ECO (sign-off PASS; 570 cells touched by the own check; 1.91% by sign-off's count; 16 hold buffers),0.157,0.000,0.016,0,0,
release-1.7,fix (sign-off PASS; no cell added removed moved or resized; 103 nets rerouted; 107 by sign-off's count),0.157,0.000,0.016,0,0,
release-1.7,final (grade; sign-off PASS; 730401 um2 of cells; clock pin 120.6 ps at typical),0.087,0.000,0.019,0,0,2161303
