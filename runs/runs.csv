run,netlist,stage reached,wns core_clk ps,wns port_clk ps,tns ps,hold ps,overflow,drc,cell area um2,cells,minutes,record
1,stand-in,floorplan,,,,,,,8058,61797,2,region_check.rst
2,stand-in,global placement (timing-driven),,,,,,,,,30 (stopped),placement_runtime.rst
3,stand-in,repair_design alone,,,,,,,,,6 / 0.5,placement_runtime.rst
4,RTL,synthesis,,,,,,,15900,129030,3,trial_timing.rst
5,RTL,global placement (timing-driven),,,,,,,,,26 (stopped),placement_runtime.rst
6,RTL,placed,-870.5,-165.8,-1434539,28.3,0.10,,19877,154150,33,trial_timing.rst
7,RTL 8a1ce43,placed,-367.3,-172.5,-311482,26.7,,,20047,154935,33,trial_timing.rst
8,RTL 638f894,placed,-316.4,-163.4,-533303,26.9,,,20015,154609,35,trial_timing.rst
9,RTL 638f894 (flow 3cec3a9),placed,-383.0,-129.0,-474685,27.0,,,20010,154537,38,placed_timing.rst
10,RTL 0e1b721,placed,-4.1,-0.5,-15.0,28.4,,,20602,159163,14,placed_timing.rst
11,RTL 638f894 (run 8 placement),clock tree,-371.7,-175.3,-788130,-135.5,,,20373,156476,4 (tree) + 20 (hold repair stopped),clock_tree.rst
12,RTL 638f894 (run 8 placement),clock tree with balance step,,,,,,,,,10,clock_tree.rst
13,RTL 638f894 (run 9 placement),clock tree and hold padding (legalization failed),-431.9,-153.9,-693717,-122.3,,,20374,156423,25,clock_tree.rst
14,RTL 0e1b721 (run 10 placement),clock tree and hold padding,-280.5,-45.4,-40874,4.5,,,22396,180559,30,clock_tree.rst
15,RTL 0e1b721 (run 14 tree),global route (stopped in maze routing after 83 minutes),,,,,,,,,101,clock_tree.rst
15b,RTL 0e1b721 (run 10 placement and run 14 tree),global route probes without constraints (20 iterations),,,,,98 / 75402,,,,4 / 22,routing.rst
16,RTL 84b5c76 (flow 9dea75a),placed,-7.5,9.7,-226.0,27.9,,,20762,160688,20,routing.rst
16,RTL 84b5c76 (flow 9dea75a),clock tree and hold padding,-101.4,-41.0,-30956.6,4.7,,,22079,174752,14 + 2,routing.rst
16,RTL 84b5c76 (flow 74c2ee7),global route and hold chains,-209.2,-43.9,-67706.2,-7.4,0,,22133,175464,19,routing.rst
16,RTL 84b5c76 (flow 74c2ee7),detailed route on 14 threads (killed by the kernel at 45.8 GB; 60% of the first iteration),,,,,0,,,,58,routing.rst
16,RTL 84b5c76 (flow 74c2ee7),detailed route on 14 threads with 32 GB swap (first iteration done: 84528 violations; still running at the end of the session),,,,,0,84528,,,90+,routing.rst
16,RTL 84b5c76 (flow 2a38307),detailed route first iteration only (route lost: filler placement stopped with DPL-0050 before the database was written),,,,,0,84528,,,90,routing.rst
16,RTL 84b5c76 (flow f8246de),detailed route first iteration only and fill (timing read without parasitics: the extraction was not read into the timer; fillers left out of the figures),,,,,0,84528,22133,175464,79,routing.rst
16,RTL 84b5c76 (flow f8246de),ECO (905 cells swapped to RVT and 26 to SLVT; chosen and timed without parasitics),,,,,0,84528,22133,175464,8,routing.rst
17,RTL 0073bca (flow 57215c0),placement (repair with a 20 ps slew margin),-31.9,1.5,-219.8,24.9,,,21487,170372,33,routing.rst
17,RTL 0073bca (flow 57215c0),clock tree and hold padding at the endpoint,-205.6,1.7,-10006.3,4.7,,,22324,178021,,routing.rst
17,RTL 0073bca (flow ca1fdd3),clock tree and setup-aware hold padding,-94.9,1.8,-8890.5,-9.0,,,22237,176831,,routing.rst
17,RTL 0073bca (flow 57215c0),global route (congestion report with 3 cells over capacity; final table without overflow),,,,,0,,,,,routing.rst
17,RTL 0073bca (flow ca1fdd3),global route and hold padding,-129.8,-4.7,-25350.4,-8.9,0,,22239,176861,19,routing.rst
17,RTL 0073bca (flow 2aacc1c),clock tree (macro clock buffers) and global route,-128.7,1.4,-24698.1,-8.8,0,,22211,176553,,routing.rst
16,RTL 84b5c76 (flow f8246de),sign-off run of the routed block (SIGNOFF FAIL; open: rtl; crossings; routing; drc; lvs; slack; clocks; electrical),-296.3,,-91210,-115.7,0,,21977,,401,routing.rst
17,RTL 0073bca (flow 2aacc1c; window x 160-200 y 40-70 um of the global route; 3 threads),pin access and the detailed router's first iteration (probe; peak 3.3 GB),,,,,,9333,,6341,26,routing.rst
17,RTL 0073bca (flow 2aacc1c; same window; 3 threads),detailed route started again from the saved first iteration (stopped at 10 minutes at 40% of its first iteration; 1526 violations after its first pass),,,,,,,,6341,10,routing.rst
18,RTL f354199 at NUM_CONTEXTS 4 (flow 3a38805; 6 threads),placement,-1.5,2.5,-6.8,24.1,,,19428,153400,13,routing.rst
18,RTL f354199 at NUM_CONTEXTS 4 (flow 3a38805; 6 threads),clock tree and global route,-96.9,3.9,-12843.1,-8.9,0,,20056,158972,54,routing.rst
18,RTL f354199 at NUM_CONTEXTS 4 (flow 3a38805; 8 threads),detailed route stopped at 30% of the router's first iteration (34.5 GB peak; 12038 violations after its first pass),,,,,,12038,,158972,28,routing.rst
19,RTL f354199 (run 18's placement; flow with the clock tree of wt-cts; 4 threads),clock tree and global route (clock slew 45.0/45.5 ps at SS),-89.7,0.9,-13940,-9.7,0,,,158459,51,clock_tree.rst
20,RTL 1e6d1bc frozen (flow 1e6d1bc; 10 threads),placement,-11.9,5.9,-78.6,21.6,,,19704,156456,13,routing.rst
20,RTL 1e6d1bc frozen (flow 1e6d1bc; 10 threads),clock tree and hold padding,-40.0,10.7,-702.2,-9.0,,,20328,161943,14,routing.rst
20,RTL 1e6d1bc frozen (flow 1e6d1bc; 10 threads),global route (clock slew 53.2/46.0 ps; skew 41.6/19.1 ps; trunk guides 97.6% on M6 and M7; SS func),-70.7,-8.8,-3232.1,-9.0,0,,20330,161975,14,routing.rst
20,RTL 1e6d1bc frozen (flow 1e6d1bc; 14 threads),detailed route: first router iteration (peak 47.0 GB; saved as drt_iter0.odb; later iterations running),,,,,,54923,,161975,40,routing.rst
20,RTL 1e6d1bc frozen (flow 1e6d1bc; 14 threads),detailed route: second router iteration (peak 47.7 GB with up to 8 GB in swap; saved as drt_iter1.odb),,,,,,20143,,161975,53,routing.rst
21,RTL 1e6d1bc frozen (flow 066489b; 10 threads),placement (repeats run 20),-11.9,5.9,-78.6,21.6,,,19704,156456,6,routing.rst
21,RTL 1e6d1bc frozen (flow 066489b; 10 threads),clock tree and hold padding (repeats run 20),-40.0,10.7,-701.4,-9.0,,,20328,161943,9,routing.rst
21,RTL 1e6d1bc frozen (flow 066489b; 8 threads),global route with setup repair on the routed estimate (resizer size-up and pin swaps then SLVT swaps; clock slew 53.2/46.0 ps; skew 41.6/19.1 ps; trunk guides 98.2% on M6 and M7; SS func),3.0,13.0,0.0,-9.8,0,,20343,161997,17,routing.rst
21,RTL 1e6d1bc frozen (flow 066489b; 14 threads),detailed route: four router iterations with the trunks at twice the default width (29.8; 42.9; 42.0; 32.9 minutes; 55391; 20987; 19495; 11559 violations; 10354 of the last Rect Only on trunk nets; peak 47.9 GB with up to 10 GB in swap),,,,,,11559,,161997,148,routing.rst
21,RTL 1e6d1bc frozen (flow b652add; 14 threads),detailed route with default-width trunks: first router iteration (no Rect Only marker; peak 47.8 GB),,,,,,39401,,161997,32,routing.rst
21,RTL 1e6d1bc frozen (flow b652add; 14 threads),detailed route with default-width trunks: second router iteration (up to 7 GB in swap),,,,,,6095,,161997,46,routing.rst
21,RTL 1e6d1bc frozen (flow b652add; 14 threads),detailed route with default-width trunks: third router iteration,,,,,,4449,,161997,32,routing.rst
21,RTL 1e6d1bc frozen (flow b652add; 14 threads),detailed route with default-width trunks: converged after eight router iterations (peak 47.8 GB; 585650 fillers),,,,,,0,,161997,153,routing.rst
21,RTL 1e6d1bc frozen (flow b652add; 8 threads),routed ECO on the extraction (threshold-voltage swaps only; hold at FF; 33 slew pins over 100 ps at SS),1.0,30.3,0.0,-13.4,,0,20343,161997,7,routing.rst
21,RTL 1e6d1bc frozen (flow b652add; 2 threads a session),routed and extracted: make report-timing in every mode and corner (setup met; hold at FF func) and make check-clocks (core_clk slew 65.1 ps at SS; skew 43.3/25.8 ps; trunks 91.1% on M6 and M7),1.0,30.3,0.0,-13.4,,0,20343,161997,15,routing.rst
21,RTL 1e6d1bc frozen (flow b652add; signoff -j 12),make signoff from the cache: SIGNOFF FAIL (20 checks pass; open rtl; crossings; slack; electrical),1.0,30.3,0.0,-13.4,,0,20194,161997,110,signoff_run21.txt
22,RTL 1e6d1bc frozen (synthesis 964d7c4; 8 threads),tree stage (small hold misses padded too),-76.7,18.5,,0.8,,,,162999,20,routing.rst
22,RTL 1e6d1bc frozen (flow 49e2c42; 6 threads),global route with all resizer moves and slew; clock and hold repair,8.2,13.0,0.0,5.3,0,,20479,163972,22,routing.rst
22,RTL 1e6d1bc frozen (flow 49e2c42; 14 threads),detailed route: converged after nine router iterations (peak 48.9 GB with swap; 581712 fillers),,,,,,0,,163972,154,routing.rst
23,RTL 1e6d1bc frozen (synthesis 964d7c4; 8 threads),placement (repeats run 22),-56.3,-9.0,-2590.3,25.5,,,,156302,19,routing.rst
23,RTL 1e6d1bc frozen (synthesis 964d7c4; 8 threads),tree stage (repeats run 22),-76.7,18.5,,0.8,,,20397,162999,11,routing.rst
23,RTL 1e6d1bc frozen (flow 15940d6; 6 threads),global route with slew repaired on the scan_mode net and again after the hold pads (no pin over 100 ps),8.5,12.7,0.0,5.3,0,,20481,163984,25,routing.rst
23,RTL 1e6d1bc frozen (flow 15940d6; 14 threads),detailed route: converged after ten router iterations (peak 49.0 GB with swap; 581649 fillers),,,,,,0,,163984,169,routing.rst
23,RTL 1e6d1bc frozen (flow eaaad4a; 14 threads),routed ECO on the extraction: threshold-voltage swaps only (launch register of the last path to SLVT; no slew miss; hold at FF; no cell change),4.9,30.6,0.0,0.5,,0,20481,163984,8,routing.rst
23,RTL 1e6d1bc frozen (flow eaaad4a; 1 thread a session),routed and extracted: make report-timing in every mode and corner (setup and hold met in all twelve) and make check-clocks (slew 47.5/43.0 ps; skew 55.0/15.1 ps; trunks 86.8% on M6 and M7),4.9,30.6,0.0,0.5,,0,20481,163984,15,routing.rst
23,RTL 1e6d1bc frozen (flow eaaad4a; signoff -j 12),make signoff ECO_SWAPS_ONLY=1 from the cache: SIGNOFF PASS (28 checks pass); own checks pass but the trunk share (86.8%),4.9,30.6,0.0,0.5,,0,20332,163984,173,signoff_run23.txt
24,RTL 1e6d1bc frozen (flow 721f164; 12 threads),trunk stage on run 23's route: one register moved off a trunk net; ten trunk nets' guides raised to M6 and M7; all trunk nets routed again (trunks 92.9% on M6 and M7; 151 router violations left at clock nets),,,,,,151,20481,163984,58,routing.rst
25,RTL 1e6d1bc frozen (flow c4e3403; 8 threads; empty build folder),placement (repeats run 23),-56.3,-9.0,-2590.3,25.5,,,19684.3,156302,19,routing.rst
25,RTL 1e6d1bc frozen (flow c4e3403; 8 threads),tree stage: the walker register moved off its trunk net; trunk rule on M6 and M7 only (byte for byte the same in a second run),-78.4,18.9,-3928.7,-26.5,,,20442.7,163525,,routing.rst
25,RTL 1e6d1bc frozen (flow c4e3403; 8 threads),global route: hold padded to 15 ps in two rounds; trunk guides 96.4% on M6 and M7 as routed and 100.0% after the 14 nets below M6 were raised,7.8,10.3,0.0,-4.3,0,,21110.3,172508,20,routing.rst
25,RTL 1e6d1bc frozen (flow c4e3403; 14 threads),detailed route: converged after seven router iterations in 35 minutes (peak 26.3 GB; no swap; 563408 fillers),,,,,,0,21110.3,172508,37,routing.rst
25,RTL 1e6d1bc frozen (flow d57590b; 14 threads),routed ECO on the extraction: threshold-voltage swaps only (hold swaps in two passes; one leaf buffer to SLVT for an input hold path; no cell change),2.0,26.7,0.0,3.4,,0,21110.3,172508,5,routing.rst
25,RTL 1e6d1bc frozen (flow d57590b; 1 thread a session),routed and extracted: make report-timing in every mode and corner (setup and hold met in all twelve; hold at FF at least +6.0 ps) and make check-clocks (slew 48.6/41.4 ps; skew 43.4/15.3 ps; trunks 92.7% on M6 and M7),2.0,24.4,0.0,6.0,,0,21110.3,172508,15,routing.rst
26,RTL 1e6d1bc frozen (trial on run 25's placement; leaf clusters of 32; tree buffers moved clear of the M6 and M5 power straps),routed ECO after a route without violations (7 iterations; 30 minutes; 25.9 GB): trunks 93.2% on M6 and M7; left out,0.1,23.5,0.0,6.1,0,0,,171535,30,routing.rst
27,RTL 91bac64 with the port fault repairs (flow d57590b; 8 threads; empty build folder),synthesis (125384 cells) and placement,-52.2,-25.4,-1520.9,24.7,,,19915.5,157176,28,routing.rst
27,RTL 91bac64 (flow d57590b; 8 threads),tree stage,-106.5,-11.1,-2543.6,-3.2,,,20736.9,165218,7,routing.rst
27,RTL 91bac64 (flow d57590b; 8 threads),global route: one completion path (u_cmd.pick to cmd_cpl_data; 26 of 34 cells buffers) left at -44.4 ps; detailed route stopped in its fifth iteration,-44.4,9.2,-114.7,11.7,0,,21397.9,174072,38,routing.rst
28,RTL 91bac64 with a standby gather walker (trial; not kept),placement: 133953 cells synthesized; walker select into the first address stage at -138.1 ps; stopped in the tree stage,-138.1,-46.9,-11624.2,24.8,,,20852.2,165271,22,routing.rst
29,RTL 91bac64 (flow 7a8432d; 8 threads; run 27's tree stage),global route: data buffers of 224 paths under zero removed inside the incremental route (533 buffers); repair_timing reached -2.5 ps; stopped by RSZ-0074 in the slew repair,-2.5,,,,0,,,,,routing.rst
30,RTL 91bac64 (flow 5835340; 8 threads; run 27's tree stage),global route: data buffers of 103 paths under zero removed before the route (355 buffers); hold padded to 15 ps in two rounds (8385 + 253 pins); trunk guides 100.0% on M6 and M7 after raising 15 nets,0.5,-2.2,-5.8,9.5,0,,21392.1,174037,40,routing.rst
30,RTL 91bac64 (flow 5835340; 14 threads),detailed route: converged after six router iterations in 55 minutes (peak 26.4 GB),,,,,,0,,174037,55,routing.rst
30,RTL 91bac64 (flow 5835340; 14 threads),routed ECO on the extraction: 34 cells to SLVT on 9 setup paths; 4 to RVT for hold; 11 slew drivers to SLVT; one clock driver made stronger and its 2 nets routed again (19 minutes; 33.0 GB),2.6,10.9,0.0,5.1,,0,,174037,36,routing.rst
30,RTL 91bac64 (flow 5835340),routed and extracted: check-final (SLVT 3.5%) scan-sim and reset-sim pass; check-clocks: slew 53.1/43.5 ps and skew 53.0/18.3 ps at SS; trunks 92.7% on M6 and M7; sign-off command in part (size structure equiv rtl lvs gatesim drc pass; stopped with the session),2.6,10.9,0.0,5.1,,0,,174037,,signoff_run30_partial.txt
31,RTL 91bac64 with the gather standby copied into the walker (trial; not kept),placement: 128154 cells synthesized; worst path in the iterator -39.4 ps; not taken further,-73.5,-5.6,-2097.3,24.4,,,20076.3,158040,27,routing.rst
32,RTL 91bac64 with the scatter context switch (trial; not kept),placement: 132646 cells synthesized; port stage settle to the take count at -108.0 ps; not taken further,-108.0,2.7,-1332.1,23.3,,,20923.1,164136,26,routing.rst
34,RTL of branch fix-ctx-both ef62e6a (both halves of the context-change repair; 8 threads; empty build folder),synthesis (133893 cells) and placement,-1.6,1.3,-9.1,24.1,,,21174.9,165551,,routing.rst
34,RTL of branch fix-ctx-both ef62e6a (8 threads),global route (tree stage -85.0 ps); detailed route not run,-13.6,9.7,-97.5,10.1,0,,22821.2,184428,59,routing.rst
35,RTL e251eda (context-change repair and index window; flow 5835340; 8 threads; empty build folder),global route: 135010 cells synthesized; placement -2.7 ps; ing_context to the port stage count at -72.2 ps; route stopped in pin access,-72.2,-5.3,-2989.4,3.0,0,,22898.2,185402,43,routing.rst
36,RTL 0769d0c (port stage selects from the table's next values; flow 5835340; 8 threads; empty build folder),global route: 134876 cells synthesized; placement -1.1 ps; ing_context path +9.2 ps; detailed route started,-3.7,-1.7,-31.2,4.6,0,,22939.3,185878,34,routing.rst
36,RTL 0769d0c (flow 5835340; 14 threads),detailed route (7 iterations to 0 violations; 28.8 GB) and routed ECO (swaps: 18 to RVT for hold and 16 slew drivers to SLVT; figures on the extraction after them; then 33 resized and 244 buffers for 2 slew pins and their nets routed again to 0 violations; 39 minutes; 35.7 GB); final database not yet extracted,1.0,14.6,0.0,3.5,,0,,185878,61,routing.rst
36,RTL 0769d0c (flow 5835340),routed and extracted: check-final (SLVT 3.2%) scan-sim and reset-sim pass; check-clocks: slew 51.4/42.8 ps and skew 60.9/17.0 ps at SS; trunks 92.5% on M6 and M7; sign-off run stopped after 19 checks (electrical: 2 slew pins at 104.8 ps; slack: hold -17.9 ps at FF on host_rd_rsp_tag[4] after the ECO's design repair resized its hold pad); die 306.72 x 154.44 um over the fixed outline,,,,-17.9,,0,,,,routing.rst
37,RTL 0769d0c (die fixed at 298.08 x 150.12 um; 8 threads; run 36's synthesis),placement: starting utilization 55.2%; region check centre_south 59.8%,-3.9,-1.1,-7.5,24.8,,,,166315,8,routing.rst
37,RTL 0769d0c (8 threads),tree stage,-50.9,-1.6,-3947.0,-3.7,,,,174805,7,routing.rst
37,RTL 0769d0c (8 threads),global route,5.0,13.1,0.0,5.9,0,,22888.4,185138,31,routing.rst
37,RTL 0769d0c (14 threads),detailed route: 8 iterations to 0 violations (28.5 GB); on the extraction,3.5,24.9,0.0,4.1,,0,22888.4,185138,44,routing.rst
37,RTL 0769d0c (flow 28e8e4d; 14 threads),routed ECO: 3 cells to RVT for hold; 26 slew drivers to SLVT; 2 slew drivers and 3 clock drivers sized up; 10 nets routed again to 0 violations (34.5 GB); on the extraction after it: sign-off electrical fails on 2 pins at 101.8 and 101.4 ps,3.5,19.8,0.0,2.6,,0,22740,185138,30,routing.rst
38,RTL 0769d0c (flow 546bda6; run 37's route; 14 threads),routed ECO to 95 ps of data slew: 3 cells to RVT for hold; 73 slew drivers to SLVT; 6 slew drivers and 3 clock drivers sized up; 18 nets routed again to 0 violations (35.2 GB); on the extraction after it; whole sign-off run: SIGNOFF PASS (28 checks pass; six N/A),3.5,19.8,0.0,2.7,,0,,185138,25,routing.rst
39,RTL 9aae381 (8 threads),global route,0.1,14.8,0.0,3.6,0,,23782.4,191797,43,routing.rst
39,RTL 9aae381 (14 threads),detailed route: 6 iterations to 0 violations (29.3 GB); on the extraction,1.1,18.1,0.0,-1.0,,0,23782.4,191797,51,routing.rst
39,RTL 9aae381 (flow 9aae381; 14 threads),routed ECO: buffers and inverters sized up for slew; 14 nets left over the target (36.8 GB); GDS and checks stopped,,,,,,0,23782.4,191797,47,routing.rst
40,RTL 9aae381 (flow 6213938; run 39's route; 14 threads),routed ECO sizing up any driver kind: 27 drivers sized up; 1 net buffered; 1 clock net split (35.9 GB); on the extraction after it: 14 data pins over 100 ps (up to 116.2 ps); 2 clock pins over 60 ps,0.8,18.9,0.0,-4.9,,0,23783.8,191799,51,routing.rst
41,RTL 9aae381 (commit 20e0bb4; 8 threads; empty build folder),global route (repeats run 39),0.1,14.8,0.0,3.6,0,,23782.4,191797,59,routing.rst
41,RTL 9aae381 (commit 20e0bb4; 14 threads),detailed route without GSE_ROUTE_SWAP: memory check 31.1 GB expected with 44.6 GB free; 6 iterations to 0 violations (29.3 GB); on the extraction (repeats run 39),1.1,18.1,0.0,-1.0,,0,23782.4,191797,120,routing.rst
41,RTL 9aae381 (commit 20e0bb4; 14 threads),routed ECO stopped by its memory check (FLW-0010: fillers counted; 108.2 GB expected),,,,,,,,,,routing.rst
41,RTL 9aae381 (commit 4ff85b7; 14 threads),routed ECO ended (97 min; 36.7 GB); its closing report: 5 data pins over 100 ps (up to 128.2 ps); hold -17.3 ps,,,,-17.3,,,23783.8,191799,97,routing.rst
42,RTL 2e61617 (8 threads; empty build folder),floorplan stopped by the region check: centre_south 68.5% of its free area against 60%,,,,,,,,146832,,routing.rst
42,RTL 2e61617 (commit 984cf7f; 8 threads; empty build folder),placement after repair,-84.6,3.0,-229.8,25.0,,,23338.5,181175,16,routing.rst
42,RTL 2e61617 (commit 984cf7f; 8 threads),global route stopped by GRT-0232 after 12109 hold cells for a 15 ps margin,10.1,10.9,0.0,-13.4,,,24245.8,189757,67,routing.rst
42,RTL 2e61617 (commit 131930d; 8 threads),global route stopped by GRT-0232 after 1641 hold cells for a 12 ps margin and the clock repair,,,,,,,,,67,routing.rst
