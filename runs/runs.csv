run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
001_first_synthesis,2026-12-20,ca201f3,synthesis,-0.137,-5.03,,,,19851,88675,ideal clocks and fan-out wires before repair; the synthesis layout estimate meets 1.0 ns with 1 ps to spare; area includes the six macros
002_first_placement,2026-12-20,ca201f3,global placement,0.030,0.000,-0.009,,,15859,92100,SS with ideal clocks and placement parasitics; 4974 taps not counted; utilization 54.5%; hold not yet repaired
003_clock_tree,2026-12-20,3ba8ad5,clock tree,0.034,0.000,0.000,,,16485,97708,SS and FF on placement wires; core_clk insertion 324.9 ps and skew 36.0 ps at SS over every register and macro pin; six macro clocks within 4 ps of the registers' mean; 3479 hold buffers
004_hold_buffers,2026-12-20,3ba8ad5,ECO,0.022,0.000,0.002,0,0,16536,98913,router's own extraction; hold repair moved from global route to the ECO on extracted wires (100090 cells before); global route 112 tracks over the derated capacity with free tracks left
005_signoff_slack,2026-12-20,3ba8ad5,sign-off slack,0.0335,0.000,-0.0011,0,0,16536,98913,sign-off slack electrical and clocks groups; 11 hold misses at FF on scan inputs and 19 ports without a buffer; clocks passed
006_signoff_full,2026-12-20,98725f9,sign-off,0.0355,0.000,0.0010,0,2491,16519,98455,whole sign-off run: timing clocks routing lvs and power pass; fails structure (4 constant outputs and 4 unread inputs not allowed) drc M7.W.2 on the grid's via stacks (87 of 435 windows) ir VSS 3.29% and record; clock skew 36.4 ps
007_grid_pairs,2026-12-20,eb18e52,sign-off drc and ir,,,,,4512,,,trial grid not committed: paired M9 straps centred on the register files and 5-cut arrays; worst drop 1.70% (was 3.29%); M7.W.2 cleared; M5.W.3 4512 markers in 87 of 435 windows
008_grid_four_cuts,2026-12-20,466cac5,sign-off drc and ir,,,,,0,,,paired M9 straps centred on the register files and 4-cut arrays; drop VDD 1.86% and VSS 1.77% (was 2.97% and 3.29%); no judged marker in 87 of 435 windows; only the pending rows of run 006 fail
009_signoff_full,2026-12-20,466cac5,sign-off,0.0427,0.000,0.0006,0,0,16511,97594,whole sign-off run with --record on the grid of run 008: every check passes on its figures; drc ir and record fail only on the pending rows of run 006 that nothing fails under; drop VDD 1.86% VSS 1.77%; clock skew 34.9 ps
010_signoff_pass,2026-12-21,82a24b4,sign-off,0.0427,0.000,0.0006,0,0,16511,97594,whole sign-off run on the layout of run 009 with the stale pending rows removed: SIGNOFF PASS with 29 checks passed and 5 not applicable; own checks on the same layout pass except the Liberty comparison (1393 of 1527 arcs within 3%; views more pessimistic on setup)
011_port_buffers,2026-12-21,15f017d,sign-off,0.0399,0.000,0.0010,0,0,16590,98747,flow again from placement with a buffer beside every signal port kept from repair and the views written without joint-input timing: SIGNOFF PASS with 29 checks passed and 5 not applicable; input pin capacitance at most 0.73 fF (was 23.5); Liberty 1527 of 1527 arcs within 3%; every own check passes
012_macro_hold_margin,2026-12-21,3728df1,sign-off,0.0380,0.000,0.0010,0,0,16647,99296,whole make signoff from a fresh clone and an empty build: SIGNOFF PASS with 30 checks passed and 4 not applicable (rebuilt views equal); 5 ps hold margin at the macro inputs: +5.6 ps at FF (was +1.0); setup into the macros +662.5 ps at SS (was +652.7); 103 more hold buffers; every own check passes
013_release_1_0,2026-12-21,68f45be,sign-off,0.0380,0.000,0.0010,0,0,16647,99296,release run of 1.0 from a fresh clone and an empty build: make signoff and signoff run --release both SIGNOFF PASS with 30 checks passed; layout byte-identical to run 012 and views equal to the committed ones; every own check passes
014_max_rank_patch,2026-12-21,c37c80a,functional patch and partial sign-off,0.0380,0.000,0.0008,0,0,16704,99717,release 1.1 as a patch of the release 1.0 layout: 419 cells from the netlist difference (72 scan flops) and 46 repair buffers added; 44 removed; none moved or resized; 1029 nets routed again; the patched netlist matches the new synthesis after the patch and after the finish; bench and size and placement and routing and slack and exceptions and constrained and power passed and their figures were recorded
015_release_1_1,2026-12-21,4174a59,sign-off,0.0380,0.000,0.0010,0,0,16702,99680,release run of 1.1 from a fresh clone and an empty build: release 1.0 rebuilt byte for byte and SIGNOFF PASS with every own check; release 1.1 first failed the clock slew at TT (32 new flops on one leaf) and after the fix (at most two new flops on a leaf) its whole run and its release run were SIGNOFF PASS with 31 checks passed and every own check passed in the same clone; 428 cells added and 44 removed and none moved; LEF equal to release 1.0
016_dense_floorplan_trials,2026-12-21,ebcb8e8,global route trials,0.0121,0.000,-0.0004,0,,16026,92540,release 2.0 floorplan trials through the tree and global route: columns at 66% and a turned 2 x 2 SRAM block at 66% each overflowed by 4 tracks (usage 22.5% and 24.1%); columns at 65% in 262.28 x 132.30 um had no overflow and 21.9% usage and were chosen; figures of the chosen trial; hold before the ECO
017_dense_signoff,2026-12-21,3658200,sign-off,0.0348,0.000,0.0011,0,0,16488,97272,release 2.0 in 262.28 x 132.30 um (34699 um2): first whole run failed only the record (no rows for the new configuration); the run with --record was SIGNOFF PASS with 29 checks passed; every own check passed after the macro-hold check read its port budgets as sign-off does
018_release_2_0,2026-12-21,116f259,sign-off,0.0348,0.000,0.0011,0,0,16488,97272,release run from a fresh clone and an empty build: one make signoff rebuilt releases 1.0 and 1.1 byte for byte and printed SIGNOFF PASS for releases 1.0 (30 passed) and 1.1 (31) and 2.0 (30) with every own check passing on each layout; signoff --release of 2.0 printed SIGNOFF PASS; layout equal to run 017
019_fast_trial,2026-12-22,be44450,global route trial,0.0090,0.000,-0.0159,4,,16639,97261,release 2.0's netlist and flow at 833.3 ps with the 488 ps macro guard: placed before repair WNS -72.0 ps and TNS -1468 ps at 90 endpoints (engines 70 and Gram 10 and estimator 9 and projection 1) on ripple-carry final adds already in SLVT; after repair +9.0 ps on global routes but 18.3% SLVT and overflow 4; synthesis at 833.3 ps then placed at -16.5 ps with no overflow (16695 um2) and closed
020_fast_signoff,2026-12-22,be44450,sign-off,0.0269,0.000,0.0010,0,0,16599,97118,release 2.1 at 833.3 ps in release 2.0's outline with its LEF byte for byte: whole run with --record SIGNOFF PASS with 29 checks passed; every own check passed after the idle check counted clock toggles at the simulated 834 ps period; 61.70 mW and IR 2.14%; releases 1.0 and 1.1 and 2.0 rebuilt byte for byte with the changed constraints and floorplan script
021_release_2_1,2026-12-22,4e550be,sign-off,0.0269,0.000,0.0010,0,0,16599,97118,release run from a fresh clone and an empty build: one make signoff rebuilt releases 1.0 and 1.1 and 2.0 byte for byte and held the release 2.1 LEF to release 2.0's and printed SIGNOFF PASS for 1.0 (30 passed) and 1.1 (31) and 2.0 (30) and 2.1 (30) with every own check passing on each layout; signoff --release of 2.1 printed SIGNOFF PASS; layout equal to run 020
022_spare_signoff,2026-12-22,5483b77,sign-off,0.0179,0.000,0.0011,2,0,16833,98746,release 2.2 with 62 spare clusters (1984 cells and 223.3 um2) in release 2.0's outline with its LEF byte for byte: first whole run failed hold at FF by 5.7 ps on scan hops out of spare flops whose scan nets the spare hook had kept from repair; with only the tie nets kept the run with --record was SIGNOFF PASS with 29 checks passed and every own check passed; global route overflow 2 cleared by the detailed router; releases 1.0 to 2.1 rebuilt byte for byte
023_release_2_2,2026-12-22,fff7091,sign-off,0.0179,0.000,0.0011,2,0,16833,98746,release run from a fresh clone and an empty build on a new machine: one make signoff rebuilt releases 1.0 and 1.1 and 2.0 and 2.1 byte for byte and held the 2.1 and 2.2 LEF to release 2.0's and printed SIGNOFF PASS for all five releases with every own check passing on each layout; then signoff --release of 2.2 printed SIGNOFF PASS; layout equal to run 022
024_single_layer_signoff,2026-12-22,341df2e,sign-off,0.0179,0.000,0.0011,0,0,16833,98746,release 2.3: CTRL.single_layer as a metal-only change on the release 2.2 layout from 8 spares; only the 22 changed nets routed again with every other net held as a special net (3224 nets changed without that); frozen 0 cells added/removed/resized/moved and 22 nets rerouted; first run failed the 12-run bench limit (15 runs) and the second with --record was SIGNOFF PASS with 30 checks passed and every own check passing incl. supply-wiring comparison and GDS XOR; --release SIGNOFF PASS with 31; figures equal to release 2.2; eqcheck of the changed layout inconclusive
025_status_busy_signoff,2026-12-23,8c399bf,sign-off,0.0179,0.000,0.0011,0,0,16833,98746,release 2.3 with STATUS bit 16 taken from the busy users: the mend added to the metal-only change on release 2.2 as an AND tree of 15 spares of cluster 27 into the status gate; 56 nets routed again with every other net held and no router marker; frozen 0 cells added/removed/resized/moved and 56 nets rerouted; --record SIGNOFF PASS with 30 checks and every own check passing and --release SIGNOFF PASS with 31; new paths +534.3 ps setup SS and +74.6 ps hold FF; bench check of bit 16 fails 4 of 24 polled occasions without the RTL patch; six layouts built two at a time in 16.5 min with releases 1.0 to 2.2 on their recorded hashes
026_signoff_fresh_clone,2026-12-24,b9c1dd1,sign-off,0.0179,0.000,0.0011,0,0,16833,98746,make signoff from a fresh clone and an empty build on a new machine with its layout stage now also synthesizing release 2.3's RTL for that release's size and equivalence and gate-level checks: six layouts and the netlist in about 15 min; releases 1.0 to 2.2 on their recorded hashes and the 2.1 to 2.3 LEF equal to release 2.0's; SIGNOFF PASS for all six releases with every own check passing; exit 0 after 3 h 40 min; release 2.3 record check passed against run 025; no --release run and no 2.3 hash recorded
