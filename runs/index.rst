========
Run log
========

One row a run that reached a stage worth recording. Slack is at the slow
corner with estimated wires, 5% derates and the specification's uncertainty,
unless the row says global routes or extraction; hold is at the fast
corner. The DRC column gives the router's violations unless it names the
kit's decks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ns)
     - TNS clk (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - d3b0364
     - synthesis
     -
     -
     -
     -
     -
     - 69,933 cells (two lanes), 62,811 (one lane)
     - synthesis.rst
   * - first placement, two lanes
     - d3b0364
     - detailed placement
     - -10.872
     - -37,355
     - -0.019
     -
     -
     - core 2,247 x 1,387 um
     - placement_lanes2.rst
   * - trial placement, one lane (build/trial)
     - 471fdf6 with the stream changes of acca120
     - timing repair
     - -5.070
     - -14,579
     -
     -
     -
     - core 2,226 x 1,372 um, 52.9%
     - placement_lanes1.rst
   * - synthesis count (build/rec, build/rec2)
     - b460e25
     - synthesis
     -
     -
     -
     -
     -
     - 64,019 cells (one lane), 71,769 (two lanes)
     - synthesis.rst
   * - placement (build/rec)
     - b460e25
     - timing repair (detailed placement failed, DPL-0036)
     - -5.787
     - -16,169
     - 0.007
     -
     -
     - core 2,226 x 1,372 um, 52%, spares 2.75%
     - placement_record.rst
   * - placement, 10 um strips (s10)
     - af39c97
     - timing repair (detailed placement failed, DPL-0036 on 169 cells)
     - -4.387
     - -11,573
     - 0.091
     -
     -
     - core 2,226 x 1,372 um
     - placement_fences.rst
   * - placement, 50 um strips (s50)
     - af39c97
     - detailed placement, legal
     - -6.751
     - -13,239
     - -0.056
     - not read (global route stopped)
     -
     - core 2,226 x 1,372 um, 57.2%
     - placement_fences.rst
   * - run1, memory side and fetch receive
     - a1181ec
     - timing repair, before legalization
     - -2.456
     - -6,409
     - -0.115
     -
     -
     - core 2,244 x 1,383 um
     - timing_pipeline.rst
   * - run2, all memory-boundary registers
     - af02f23
     - timing repair, before legalization
     - -1.459
     - -2,588
     - -0.126
     -
     -
     - core 2,270 x 1,402 um
     - timing_pipeline.rst
   * - run2, all memory-boundary registers
     - af02f23
     - detailed placement, legal
     - -4.992
     - -3,576
     - -0.130
     -
     -
     - core 2,270 x 1,402 um
     - timing_pipeline.rst
   * - run6, halt and voter flags registered
     - a00573d
     - timing repair, before legalization
     - -0.622
     - -225
     - -0.133
     -
     -
     - core 2,275 x 1,402 um, spares 2.44%
     - timing_pipeline.rst
   * - run6, halt and voter flags registered
     - a00573d
     - detailed placement, legal
     - -3.439
     - -820
     - -0.134
     -
     -
     - core 2,275 x 1,402 um
     - timing_pipeline.rst, placement_run6.png
   * - run7b, strips and legal repair, three carry-save rows
     - d80c8f2 with the flow of 086fab1
     - detailed placement, legal
     - -0.780
     - -405
     - -0.128
     -
     -
     - core 2,281 x 1,406 um
     - placement_run7.rst
   * - run7c, with the cross-die path changes
     - b5f5401 with the flow of 086fab1
     - detailed placement, legal
     - -0.265
     - -193
     - -0.103
     -
     -
     - core 2,281 x 1,406 um
     - placement_run7.rst
   * - run7d, second legal repair round, reset pins held in test
     - 9d05c82
     - detailed placement, legal
     - -0.009
     - -0.009
     - -0.103
     - 2,223 (1,708 over the SRAM pin rows)
     -
     - core 2,281 x 1,406 um, 57.7%, fences about 61%
     - placement_run7.rst, placement_run7d.png
   * - run7e, load flags in W1 (not taken)
     - 829ce68, run-time merge of 9d05c82 and 3355fc6
     - detailed placement, legal
     - -0.562
     - -414
     - -0.109
     -
     -
     - core 2,281 x 1,406 um
     - placement_run7.rst
   * - run6, clock tree
     - a00573d, stages of 397fee5
     - clock tree and repair (last legalization failed, DPL-0036 on 106 cells)
     - -3.591 before legalization
     -
     - 0.029
     -
     -
     -
     - clock_tree.rst
   * - run7c, clock tree
     - cb4dbb7, stages of b06eb1d
     - clock tree, repair, legal
     - -1.509
     - -486
     - 0.003
     -
     -
     - core as run7c, 60 hold buffers
     - clock_tree.rst
   * - run7c, global route
     - cb4dbb7, stages of b06eb1d
     - global route stopped by hand, overflow not cleared after 4 rounds of 10 extra iterations
     -
     -
     -
     - yes, not measured
     -
     - 2,056 antenna cells
     - clock_tree.rst
   * - run8, clock tree on run7d
     - 9d05c82 placement, stages of ff580b4
     - clock tree, repair, legal
     - -1.305
     - -771
     - 0.002
     -
     -
     - clk register skew 0.70 ns, 54 hold buffers
     - clock_tree_run8.rst
   * - run8, global route
     - 9d05c82 placement, stages of ff580b4
     - global route stopped by hand in its second round of extra iterations
     -
     -
     -
     - yes, not measured
     -
     - 2,056 antenna cells
     - clock_tree_run8.rst
   * - run9, placement
     - RTL b5f5401, stages of 13c2e1f
     - detailed placement, legal
     - -0.020
     - -0.028
     - -0.131 (ideal clocks)
     - none on 3_1_place; 1,560 on 3_5_detail with 0.5 / 0.4 / 0.1
     -
     - 57.7%, fences 741.60 x 638.82 um, 160 um bank gap
     - route_run9.rst
   * - run9, clock tree
     - RTL b5f5401, stages of 51ac697
     - clock tree, two setup rounds, hold, legal
     - -2.082
     - -993
     - 0.004
     - 17,010 after 4 extra iterations (trial on a copy)
     -
     - 61.97%, clk register skew 0.959 ns
     - route_run9.rst
   * - run10, clock tree
     - RTL b5f5401, stages of 2d4d254
     - clock tree, two setup rounds, hold, legal
     - -1.562
     - -346
     - 0.025
     - 1,141 after 4 extra iterations (trial on a copy), -2.240 ns
     -
     - north strip 100 um, fences 741.60 x 612.36 um, clk register skew 0.737 ns
     - route_run9.rst
   * - run11, clock tree
     - placement of run10, tree stage of b4438c9
     - clock tree, two setup rounds with chain removal, hold, legal
     - -0.846
     - -344
     - 0.025
     - 313 after 60 extra iterations (trial); 529 to 1,725 with channel
       region adjustments (8f0d795)
     -
     - clk register skew 0.737 ns
     - route_run11.rst
   * - run12, clock tree and global route
     - RTL b5f5401, stages of fa458f6 (shared tie cells), global route of
       9f205b5
     - global route with overflow
     - -0.755 after the tree; -6.085 on the global routes
     - -397 after the tree
     - 0.041
     - 258 after 86 extra iterations
     -
     - 1,629 tie cells for 8,146, clk register skew 0.731 ns
     - route_run11.rst
   * - run13, clock tree
     - RTL b5f5401, stages of 31d8cfe (channel regions, shared tie cells)
     - clock tree, two setup rounds, hold, legal; global route running
     - -2.617
     - -885
     - 0.037
     - none on 3_4_repair after 23 extra iterations (trial)
     -
     - 56.29% after detailed placement, clk register skew 0.558 ns
     - route_run11.rst
   * - run14, global route and antennas
     - RTL b5f5401, stages of 1ae0c0a (flops and ties in the channel
       regions), global-route adjustments of 20c55c4, route stages of e1e3685
     - global route, antenna repair; detailed route not ended (142,573
       violations after the first pass, 122,683 at 90% of the second)
     - -1.472 after the tree; -2.296 on the global routes
     - -988 after the tree; -2,678 on the global routes
     - 0.024 after the tree; -0.156 on the global routes
     - none after 17 extra iterations; none after the antenna repair
     -
     - clk register skew 0.500 ns after the tree
     - route_run14.rst
   * - run15, global route
     - RTL b5f5401, stages of d5f0a0e (strip reserve, density 0.65)
     - global route
     - -1.193 after the tree; -1.806 on the global routes
     - -1,451 after the tree; -3,038 on the global routes
     - 0.031 after the tree; -0.143 on the global routes
     - none after 9 extra iterations
     -
     - clk register skew 1.013 ns after the tree
     - route_run14.rst
   * - run16, synthesis
     - RTL b5f5401, synthesis of 2350c60 (no FSM recoding)
     - synthesis
     -
     -
     -
     -
     -
     - 67,082 cells; sign-off rtl 6 of 6
     - route_run14.rst
   * - run17, global route and antennas
     - run16's synthesis, stages of 2350c60, route stages of 7443e99
       (adjustments 0.5, 0.4 and 0.1)
     - global route, antenna repair; detailed route not ended (27,879
       violations at 60% of the first pass)
     - -1.834 after the tree; -2.523 on the global routes
     - -1,132 after the tree; -2,781 on the global routes
     - 0.038 after the tree; -0.159 on the global routes with 0.4, 0.25
       and 0.0
     - none (0.4, 0.25 and 0.0 after 9 extra iterations; 0.5, 0.4 and 0.1
       in 5.6 min); none after the antenna repair
     -
     - 60.43% after the tree, clk register skew 0.664 ns, make check 75 of 75
     - route_run14.rst
   * - run18, rebuild and detailed route
     - b63acac (RTL b5f5401, synthesis of 2350c60, route stages of
       7443e99), 12 threads, route at 14
     - antenna repair; detailed route stopped at 90% of its sixth pass
     - -1.834 after the tree; -2.543 on the global routes
     - -1,132 after the tree; -2,941 on the global routes
     - 0.038 after the tree; -0.199 on the global routes
     - none; none after the antenna repair
     - 772 at 90% of the sixth pass (3,581 after the fourth, 970 after the
       fifth)
     - 60.43% after the tree, clk register skew 0.664 ns
     - route_run18.rst
   * - run18q, first routed pass
     - run18's antenna-stage database, route cut after two passes
     - detailed route (two passes), filler cells, GDS, views, sign-off
     - -3.989 extracted (sign-off), -3.292 in the finish stage's report
     - -5,214 extracted (sign-off)
     - -0.262 extracted (-0.719 at the slow corner)
     - none at the global route
     - 40,867 (20,007 markers in the router's report)
     - 60.53% at the end, clk register skew 1.185 ns extracted, make check 75
       of 75
     - route_run18.rst
   * - run18q, full sign-off run
     - run18q's layout, signoff 1.6d with ``--record``
     - every check in one run: SIGNOFF FAIL (22 pass, record failed on a
       stale pending row, seven open)
     - -3.989 extracted
     - -5,214 extracted
     - -0.262 extracted (-0.719 at the slow corner)
     -
     - kit decks: 8 of 11 items fail (Metal2 space 8,221)
     - power 51.76 mW; ``runs/signoff.csv`` written
     - route_run18r.rst
   * - run18r, run18's second detailed route
     - run18's antenna-stage database, 14 threads, commit b63acac's route
       stage
     - detailed route, 31 passes in 203.7 min; lost in the first antenna
       round (DRT-0206), nothing written
     -
     -
     -
     -
     - 3 after the main passes; 117 antenna nets before the antenna rounds
     -
     - route_run18r.rst
   * - respin1, respin patches (build folder kdsp-respin)
     - 5c0a3ad and 767d21f
     - patched RTL synthesized; testbench, mutants and layer comparison, no
       layout
     -
     -
     -
     -
     -
     - 73,856 cells as synthesized (74,225 for the base of the same commit)
     - respin_patches.rst
   * - review cases, probe and bench
     - RTL of b5f5401; timing facts of run18q's sign-off run
     - RTL simulation: DR-19 to DR-21 and INJECT-IDLE pass and fail with
       their fix undone; DR-18's case cannot be built; bench 16 of 16
     - (run18q's figures per review row)
     -
     -
     -
     -
     -
     - review_cases.rst
   * - rtlfix, RTL fan-out and cross-unit changes
     - 2c71400
     - synthesis (``make synth cells``), bench and mutants
     -
     -
     -
     -
     -
     - 66,572 cells, 8,156 flops (run18: 67,082 and 8,062)
     - rtl_fanout.rst
   * - grtrep, repair on the global routes
     - run18's global-route database, repair stage of 61836bc, 4 threads
     - antenna repair after the repair on the global routes (547 diodes);
       SRAM output buffers on run18's placement (A_DOUT loads
       6.8 fF at most, 147.3 before)
     - -2.457 on the global routes (-1.349 before legalization; -2.543
       before the stage)
     - -2,948 on the global routes
     - -0.152 on the global routes (-0.239 at the slow corner)
     - none
     -
     - 21 slew violations on the global routes (428 before)
     - route_grt_repair.rst
   * - run19d, the clock tree from the floorplan (``/var/cache/kdsp-clock``;
       runs 19 to 19c in the same record)
     - 5f542cb on run18's placement
     - global route
     - -0.408 after the tree stage, -1.903 on global routes
     - -164 after the tree stage, -899 on global routes
     - +0.033 after the tree stage, +0.043 on global routes
     - none
     -
     - 1,434 clock buffers on ``clk``; register skew 0.314 ns and mean
       insertion 1.899 ns on global routes
     - clock_tree_run19.rst
   * - run20, first closure run: RTL fan-out changes, fixed outline, tree
       from the floorplan, repair on the global routes
     - 22d3879 to the detail stage, 1a46ddb for the tree, 84be722 for the
       repair on the global routes
     - detailed route, stopped after its third pass
     - -1.388 after the tree stage, -2.567 on the global routes, -1.557
       after their repair
     - -1,734; -2,685; -1,967
     - 0.048 after the tree stage; -0.103 after the repair on the global
       routes
     - none
     - 86,119 after the first pass, 47,000 after the third
     - 66,355 cells; start 51.90%; spares 2.76%
     - closure_run20.rst, closure_run20_layout.png,
       closure_run20_congestion.png
   * - run21b, blockages held by reserve cells, no ``sg13g2_buf_1`` in the
       repairs
     - 44ab2ef (branch commit 8ae4c5c), from run20's synthesis
     - repair on the global routes
     - -0.227 at detailed placement, -0.454 after the tree stage, -1.456 on
       the global routes, -0.715 after their repair
     - -13.5; -289; -861; -773
     - 0.036 after the tree stage; -0.013 on the global routes, 0.039
       after their repair
     - none
     -
     - fences at 0.66 and 0.67 target density (0.76 and 0.77 in run20)
     - closure_run20.rst
   * - run21b-g1, from run21b's placement: a copy of each clock gate for
       every leaf cluster, driving its registers
     - 7e07906
     - repair on the global routes
     - -0.486 after the tree stage, -2.414 on the global routes, -0.618
       after their repair
     - -439; -1,646; -697
     - 0.034 after the tree stage; -0.191 on the global routes, -0.101
       after their repair
     - none
     -
     - 1,853 clock gates and copies; fences 0.700 to 0.708
     - clock_gate_leaves.rst
   * - run21b-g2, from run21b's placement: a copy of each clock gate for
       every leaf cluster, driving its leaf buffer
     - 6a8ef8c
     - repair on the global routes
     - -0.303 after the tree stage, -2.704 on the global routes, -0.658
       after their repair
     - -232; -784; -677
     - 0.041 after the tree stage; -0.182 on the global routes, -0.138
       after their repair
     - none
     -
     - 781 clock gates and copies; fences 0.686 to 0.697
     - clock_gate_leaves.rst
   * - respin dry run: both ECO scripts on run21b's antenna stage
     - 7469439 on run21b (44ab2ef)
     - respin database on global routes; equivalence, frozen and bench
       passed
     - -2.372 on the global routes (-0.742 for run21b's database)
     - -1,009 (-715)
     - -0.087
     - none
     -
     - no cell added or moved; 63 spare gates (10 of them old drivers) and
       2 spare flops reconnected
     - respin_eco.rst
   * - bench power-up, east sink on the synthesized netlist
     - 6bd9b1e, netlist of df76f60
     - synthesis; gate-level bench from random starts 1 to 40, RTL bench and
       mutants
     -
     -
     -
     -
     -
     - 9 failing starts in each of five tests before, none after
     - bench_power_up.rst
   * - run22: full rebuild, Metal2 at 0.65 at global route
     - 92aa828 (spares 8a3655b)
     - detailed route, finish, full sign-off (SIGNOFF OPEN: antenna, slack,
       electrical)
     - -1.441 on the global routes, -0.588 after their repair, -1.172 on
       the flow's extraction, -1.621 at sign-off
     - -1,591; -631; -801; -1,540
     - +0.003 at sign-off, every mode and corner
     - none
     - 0 router violations, main passes 55.4 min, route stage 86 min at 14
       threads; the kit's decks clean
     - 73,373 cells synthesized; cell area 1,366,390 um2; 14 antenna nets
     - route_run22.rst
   * - run22 ECO: port buffers, drive, setup by sizing, hold, on the
       routed database
     - working tree after 5b339c6
     - ECO routed again (9.9 min, 0 violations), finish, sign-off without
       drc, bench, mutants and coverage
     - -0.588 estimated, -1.511 on the flow's extraction, -2.117 at
       sign-off
     - -249; -491; -1,074
     - +0.030 at sign-off
     - none
     - 0 router violations; 68 antenna nets
     - 603 new cells
     - route_run22.rst
   * - respin dry run on run22's antenna stage
     - 5b339c6 on run22
     - respin database on global routes
     - -1.780 on the global routes (-0.894 for run22's database)
     - -993 (-905)
     - -0.021
     - none
     -
     - 40 and 18 spare gates and 2 spare flops, farthest 74.4 and 106.7 um
     - respin_eco.rst
   * - run23: make signoff, corner capacitances in the flow
     - a018d9e
     - every stage, views, full sign-off (--record), own checks
     - -1.506 repair; -0.835 detail; -1.033 tree; -3.056 global routes;
       -1.092 their repair; -1.269 extracted and at sign-off
     - -2,246; -564; -1,179; -1,825; -1,334; -1,474
     - +0.014 at sign-off, every mode and corner
     - none
     - 0 router violations, main passes 45.8 min, route stage 83 min at 14
       threads; the kit's decks clean
     - cell area 1,395,257 um2; 14 antenna nets; slew 552 slow
     - closure_run23.rst
   * - ECO attempts 2 to 4 on run22's route, attempt 5 on run23's
     - working tree after a018d9e
     - ECO routed again (25.5, 45.5, 34.4 and 28.1 min, 0 violations)
     - -2.312, -9.280, -1.646 on run22 (-1.621 before); -1.297 on run23
       (-1.269 before), extracted with the corner factors
     - -1,059, -1,816, -895; -1,380
     - +0.005 to +0.050
     - none
     - 0 router violations; attempt 5: 25 antenna nets
     - 875 new cells on run22; 252 on run23
     - closure_run23.rst
   * - respin on run22's finished layout
     - working tree after a018d9e
     - respin database routed, extracted
     - -2.331 (-1.621 for the base)
     - -1,645
     - -0.003 in the flow's two-corner session
     - none
     - 0 router violations for both changes (18.9 and 14.9 min)
     - every cell unchanged
     - closure_run23.rst
   * - run24: make signoff with the copy of the fault register
     - 64d0e0a
     - every stage, views, full sign-off (--record), own checks, respin
     - -1.265 repair; -2.136 detail; -1.394 tree; -2.288 global routes;
       -1.516 their repair; -1.690 extracted and at sign-off
     - -2,147; -1,146; -1,658; -2,465; -2,193; -2,195
     - -0.038 slow, -0.0003 fast at sign-off (one endpoint each)
     - none
     - 4 router violations (one net shorted to VSS), main passes 78.9 min,
       antenna rounds 43.9 and 18.2 min at 14 threads; the kit's decks clean
     - cell area 1,395,147 um2; 22 antenna nets; slew 564 slow
     - closure_run24.rst
   * - run25p: trial of the registered syndrome and the detail stage's chain
       removal
     - 1fe2b1f with 6a9dd97's stage change
     - repair on the global routes (2 threads)
     - -0.934 repair; -0.441 detail; -0.729 tree; -1.799 global routes;
       -1.051 their repair
     - -1,359; -273; -395; -1,117; -1,073
     - +0.022 fast in the flow
     - none
     - not routed
     - 65,953 synthesized logic cells
     - closure_run24.rst
   * - route trials on run24's route
     - working tree after 6a9dd97
     - detailed route again; the shorted net routed again
     - not timed
     -
     -
     - none
     - 2 violations left after 18.0 min; 0 after 15.1 min with TopMetal1
       used, 3 after 20.9 min on Metal2 to Metal5
     - 22 antenna nets
     - closure_run24.rst
   * - route trial on run24's route, Metal4 blocked over the banks
     - working tree after e019fe9 (runs/trial_reroute_blocked.tcl)
     - the shorted net routed again with Metal4 blocked over all banks
     - not timed
     -
     -
     - none
     - 24 violations after pass 0, 18 from then on (worse than the 4 before)
     - not taken into the flow
     - closure_run25.rst
   * - sizing trial on run25p's repaired global routes
     - working tree after e019fe9 (runs/trial_grt_sizing.tcl)
     - sizing and pin swaps, hold, legalization (1 thread, 3.4 min)
     - -0.762 (-1.051 before)
     - -741 (-1,072 before)
     - +0.031 fast in the flow
     - none
     - not routed
     - into the flow at 8c43452
     - closure_run25.rst
   * - run25: make signoff with the registered syndrome and the sizing round
     - e019fe9 to the global route, 8c43452 from its repair on
     - every stage, views, full sign-off (--record), own checks, respin
     - -0.934 repair; -0.441 detail; -0.729 tree; -1.799 global routes;
       -0.779 their repair; -1.271 extracted and at sign-off
     - -1,359; -273; -395; -1,111; -725; -745
     - -0.078 slow (5), -0.098 fast (16) at sign-off
     - none
     - 5 router violations after the main passes (71.1 min), 6 after the
       antenna rounds (24.6 and 16.3 min), one net at IMEM bank 3's pin
       edge; sign-off's routing, DRC and LVS items all pass
     - cell area 1,401,443 um2; 22 antenna nets; slew 530 slow; skew 0.919
     - closure_run25.rst
   * - run26: make signoff with the minstret mend and scan_en timed in shift mode
     - 4724efe to the detailed placement, c225a70 tree and global route,
       8c0afae from their repair on
     - repair on the global routes; detailed route stopped at iteration 12
       (108 min); short route of 5 iterations, finish, sign-off's timing
       and electrical checks
     - -1.705 repair; -0.895 detail; -1.258 tree; -3.114 global routes;
       -1.092 their repair; -1.392 short route extracted and at sign-off
     - -2,339; -1,347; -2,600; -3,304; -1,194; -1,449
     - met at sign-off (+0.027 fast)
     - none
     - 112 router violations at iteration 12 of the full route, at the banks'
       pin edges; 635 after the short route
     - slew 536 slow; skew 0.530; antenna, DRC, LVS not run
     - closure_run26.rst
   * - run27: make signoff of both revisions at the head, route bounded to
       8 iterations
     - a22ed78 to the repair stage, 193b780 detailed placement and tree,
       0f3e15f from the global route on
     - every stage, views, full sign-off (--record), own checks, respin
     - -1.705 repair; -0.895 detail; -0.817 tree; -3.211 global routes;
       -1.144 their repair; -1.593 extracted and at sign-off
     - -2,339; -1,347; -1,100; -1,614; -1,038; -1,344
     - -0.009 fast at sign-off (3 endpoints)
     - none
     - 1,365 router violations after 8 iterations (96.9 min at 12
       threads), no antenna round; 571 shorts, 66 in LVS, 189 DRC markers
     - slew 504 slow; skew 0.712; 108 antenna nets
     - closure_run27.rst
   * - run28: capture bands of four rows at every bank
     - 781c30d
     - tree stage; global route stopped in its extra iterations
     - -1.515 repair; -1.700 detail; -2.516 tree
     - -1,779; -2,006; -3,451
     - met after the tree stage
     - stopped after over 28 extra iterations
     -
     -
     - closure_run30.rst
   * - run29: capture bands of two rows at every bank
     - ef778a9
     - detailed placement, stopped
     - -2.205 repair; -1.730 detail
     - -4,095; -3,742
     -
     -
     -
     -
     - closure_run30.rst
   * - run30: capture bands of two rows at the DMEM banks
     - ddf4ba0
     - detailed route, stopped after iteration 7
     - -1.037 repair; -0.696 detail; -0.864 tree; -1.736 global routes;
       -1.209 their repair
     - -2,585; -593; -874; -1,490; -928
     - met after the repair on the global routes (+0.050 fast)
     - none
     - 3,164 router violations after iteration 7 (run27 1,617)
     - skew 0.911 after the repair on the global routes
     - closure_run30.rst
   * - run31: make signoff of both revisions, reserve share along the
       inner banks' whole pin edges, main passes of 30 iterations, reroute,
       no antenna round
     - 5d8548c to the detailed route, ed143af reroute, finish, sign-off and
       respin (pending rows of 39b9a84)
     - every stage, views, full sign-off (--record), own checks, respin;
       the route's first antenna round stopped unfinished
     - -2.052 repair; -1.118 detail; -1.256 tree; -3.451 global routes;
       -1.514 their repair; -1.657 extracted and at sign-off
     - -3,901; -1,901; -3,026; -3,191; -1,667; -1,605
     - -0.088 fast (7 endpoints), -0.039 typical (2) at sign-off
     - none
     - main passes 2 violations after 30 iterations (73.5 min at 14
       threads), 0 after the reroute; routing, LVS and DRC pass
     - slew 570 slow; skew 0.771; 98 antenna nets
     - closure_run31.rst
