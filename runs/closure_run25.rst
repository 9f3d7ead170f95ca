==============================================================
Run25: make signoff with the registered syndrome and the sizing round
==============================================================

What changed since run24
========================

Run25 is ``make signoff THREADS=14 SIGNOFF_JOBS=10`` from a clone of commit
e019fe9 in a new build folder (``/var/cache/kdsp-run25``), on a machine with
15 cores. Against run24 (commit 64d0e0a) its sources carry:

- the load word's SEC-DED syndrome registered beside ``load_word_q``
  (commit 1fe2b1f, ``load_syndrome_q``);
- the detailed-placement stage's removal of the rebuffer chains of its
  second repair round (commit 6a9dd97);
- the respin's sign-off with ``--record`` in ``make signoff`` (commit
  e019fe9).

The run was stopped once. While it built the tree stage, a trial on run25p's
repaired global routes (``runs/trial_grt_sizing.tcl``, 1 thread, below)
showed that a setup round by sizing and pin swaps alone after the stage's
last legalization gains 0.29 ns. The run was stopped three minutes into its
repair on the global routes (09:00), that round went into
``flow/grt_repair.tcl`` (commit 8c43452, with ``SIGNOFF_KEEP_FLOW``), the
clone was brought to that commit, and ``make signoff THREADS=14
SIGNOFF_JOBS=10 SIGNOFF_KEEP_FLOW=1`` went on from the stage that changed:
synthesis to the global route are commit e019fe9's (their scripts are the
same at 8c43452), the repair on the global routes and every stage after it
are commit 8c43452's. The first start's sign-off steps that ran on the
missing database (a few seconds) were stopped and their folder deleted.

Run25's stages to the detailed placement gave the same figures as run25p,
which built them at 2 threads (the repair stage -0.934 ns, TNS -1,359 ns,
in both). The global route at 14 threads read -1.799 ns as run25p did, with
TNS -1,111 ns against -1,117 ns.

Other work on the machine: CI at 4 threads during placement (07:38 to 08:00)
and again during the repair on the global routes (09:01 to 09:18), the
route trial below at 4 threads (07:41 to 08:20), the sizing trial at 1
thread (08:52 to 08:57) and the skew-path report at 1 thread (09:19 to
09:26). The route ran alone.

Stages
======

.. list-table:: Setup at the slow corner, clk, ns (TNS), with sign-off's corner capacitances
   :header-rows: 1

   * - Stage
     - Run24
     - Run25
   * - repair stage, end
     - -1.265 (-2,147)
     - -0.934 (-1,359)
   * - detailed placement: first legalization, after the first round, end
     - -1.944 (-2,405), -1.607 (-2,119), -2.136 (-1,146)
     - -1.310 (-1,544), -1.153 (-1,225), -0.441 (-273)
   * - tree stage: after the tree, end with hold met
     - -2.574 (-1,785), -1.394 (-1,658)
     - -0.768 (-573) with hold -0.105 ns fast, -0.729 (-395)
   * - global routes
     - -2.288 (-2,465)
     - -1.799 (-1,111)
   * - repair on the global routes: after the buffered setup repair, after
       its legalization, after the drive repair
     - -1.268 (-1,941), -1.516 (-2,193) at the end
     - -0.666 (-786), -1.081 (-1,084), -1.081 (-1,063)
   * - the new round: after sizing and swaps, after hold and legalization
       (end of stage, hold met: +0.167 slow, +0.026 fast)
     - not in run24
     - -0.762 (-673), -0.779 (-725)
   * - flow's extraction of the detailed route (finish stage)
     - -1.690 (2,838 endpoints)
     - -1.271 (-745, 2,088 endpoints), hold -0.078 slow, -0.098 fast
   * - register skew, slow: end of tree stage, global routes, their repair,
       extraction
     - 0.709, 0.593, 0.543, 0.652
     - 0.410, 0.419, 0.384, 0.919

The detailed-placement stage removed 426 chain cells after its first round
and 405 after its second; the tree stage removed 325 and 182.

The new round's legalization moved 7 new cells (44.1 um on average; one
hold delay cell, ``u_imem/hold26780``, 247.2 um off IMEM bank 0) and 1,679
old cells (4.0 um on average), against 412 new cells at 15.0 um in the
buffered round's legalization.

The skew-path report on run25's ``5_1_grt_repair.odb`` (``make skew-paths``,
placement estimates, 2,006 failing endpoints) gives as its largest classes:

.. list-table:: Largest setup classes of run25 after the repair on its global routes
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - Worst (ns)
     - Launch, capture clock (ns)
   * - u_resync/u_state/copy_a_q -> u_core_c register file
     - 480
     - -0.779
     - 2.074, 2.146
   * - u_resync/u_state/copy_a_q -> u_core_b register file
     - 465
     - -0.773
     - 2.075, 2.124
   * - u_core_b/wb_load_q -> u_core_a register file
     - 300
     - -0.646
     - 2.223, 2.085
   * - u_core_a/u_fetch.head_select_middle_q -> core a's EX operand gate
       and operand registers
     - 64
     - -0.600
     - 2.072, 1.338 (gate) and 2.072 to 2.103

The resync class is logic, with the capture clock later than the launch.
The clock-gate enables (EX operand and control gates, CSR gates, fetch entry
gates) are captured 0.54 to 0.76 ns before the registers' launch, since a
gate sits above the leaves that it drives. The load-word class of run24 is
gone; ``load_syndrome_q`` ends at -0.56 ns on 15 endpoints.

Route, finish and sign-off
==========================

The detailed route's main passes took 71.1 min at 14 threads alone on the
machine (pass 0: 63,568 violations) and stopped at their 30 iterations with
5 violations. The first antenna round (128 nets) took 24.6 min, the second
(33 nets) 16.3 min, and the stage ended with 6 violations in the router's
report and 22 nets over the antenna ratio. The router's violations are
shorts and Metal5 spacing of ``u_host/u_regs/net26343`` against VSS on
Metal4 at x = 1330.5 um, y = 1131.8 to 1135.0 um, and one short of it with
``u_imem/bank_rdata[128]`` on Metal5 at y = 1130.5 um: again at the lower,
pin edge of IMEM bank 3 (y = 1129.6 um), over the bank's VSS! pin at 88.56
to 91.37 um from its west edge, and under the lowest Metal5 strap of the
bank's grid (y = 1132.6 to 1134.6 um).

Sign-off's own routing check does not find them: its routing check reports
0 violations and 0 shorts, LVS compares 210,208 instances and 89,217 nets
with 0 shorts and 0 opens, and the kit's DRC decks give 0 markers. Both
pending rows for routing and LVS therefore fail as rows with nothing under
them, and are removed after this run.

.. list-table:: Stage run times of run25 (14 threads)
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, floorplan, scan, grid
     - 1.9
   * - placement, spares, stitching (CI and the route trial beside them)
     - 25.3
   * - repair
     - 22.2
   * - detailed placement
     - 19.0
   * - tree
     - 9.2
   * - global route
     - 3.7
   * - repair on the global routes, with the new round (CI beside it)
     - 10.6
   * - antennas
     - 5.7
   * - detailed route: main passes, two antenna rounds
     - 71.1, 24.6, 16.3 (113.5 in all)
   * - finish (database, extraction, GDS)
     - 2
   * - views
     - 3
   * - sign-off run, 10 checks at a time
     - 35
   * - own checks (reset simulation, reset paths, scan shift, placed design,
       clock report, views check)
     - 3.5

The flow took 3 h 35 min to ``final.gds`` (07:37 to 09:00, then 09:01 to
11:13), the views, sign-off and own checks ended at 11:54.

Sign-off (``--record``, runs/signoff.csv): **SIGNOFF FAIL**, 23 checks
passed; failed routing and lvs only for their pending rows, with nothing
failing under them; open antenna, slack and electrical.

- Setup, func and capture: -1.271 ns slow (2,088 of 16,877 endpoints, TNS
  -744.9 ns), +1.622 ns typical, +2.424 ns fast; shift: +4.270, +5.518,
  +6.233 ns. The worst path runs from ``u_dmem/u_scrub.req_index[8]``
  through the scrubber's compare, bank 1's arbiter (a ``nand4_1`` of
  0.95 ns among them) and six wire buffers into DMEM bank 1's
  ``A_ADDR[4]``.
- Hold, func and capture: -0.078 ns slow (5 endpoints, worst
  ``u_host/u_regs/host_wdata[31]`` into IMEM bank 3's ``A_DIN[31]``),
  -0.089 ns typical (10) and -0.098 ns fast (16, worst
  ``u_host/u_regs/cross_rdata[4]`` into the scan input of
  ``u_resync/u_window/copy_c_q[2]``); shift: -0.061, -0.089, -0.098 ns.
  The repair on the global routes had met hold at both corners (+0.167,
  +0.026 ns).
- Electrical: slew 530 pins at the slow corner, 44 at typical and 50 at
  fast, worst ``u_resync/_0550_/B`` (1.218 ns against 0.8 ns) at the slow
  corner and IMEM bank 3's tied ``A_BIST_ADDR[6]`` at the others; fan-out
  and capacitance within limits (at most 8 loads; worst 15 fF at an
  ``A_DOUT`` pin); every port buffered.
- Antenna: 22 nets, worst ratio 316.9 at ``u_imem/u_bank0/net9741``
  (Metal3, IMEM bank 0's ``A_WEN``).
- Passing: DRC (0 markers, 2,054 s), routing's and LVS's items, placement, macros,
  grid, clocks (port skew 0.257 ns, clock slew 77 ps), ir (1.227 mV,
  0.102% on VSS; 1.17 mV on VDD), power (38.63 mW), gatesim 24 of 24,
  equiv, rtl, bench 16 of 16, mutants, coverage (99.77% lines, 99.31%
  branches), crossings, corners, parasitics, sdc, constrained, exceptions,
  structure, size, goals.
- Size: die 3,370,778 um2, cell area 1,401,443 um2 (61.3% of the core),
  89,466 placed cells, 72,920 synthesized cells (65,953 logic cells, 8,156
  registers), wire 7,016,339 um.
- Clock: ``make clock-report`` on the extracted layout: register skew 0.919
  ns slow and 0.479 ns fast (FAIL against 0.30 ns), earliest
  ``u_west/entry_word[1][32]`` at 1.796 ns, latest
  ``u_imem/u_scrub.state_q[0]`` at 2.715 ns; gates 0.466 ns, SRAMs 0.348
  ns; mean register insertion 2.113 ns slow and 0.908 ns fast, 23% of it
  shared up to ``clock_tree_clk_8_1447``. The repair on the global routes
  had read 0.384 ns, so the detailed route's clock wires added the spread.
- Own checks: reset four-state simulation, reset paths, scan shift (eight
  chains), placed design and the views check pass; the clock report fails.

Against run24, run25 gains 0.42 ns of worst setup (-1.271 against -1.690
ns) and 1,450 ns of TNS, passes every routing and LVS item, and brings
fan-out within its limit; hold is worse (-0.098 ns at 16 endpoints against
-0.038 ns at one), and so is the register skew of the extraction (0.919
against 0.652 ns).

The respin in run25's make signoff
==================================

``make signoff`` went on to the respin on run25's finished layout (build
``/var/cache/kdsp-run25/respin``, 11:54 to 12:46): respin synthesis pass; the
east change's script patched 12 targets in ``u_dmem/`` (120 pins connected,
87 nets touched, 11 observation points left to the flag change, as designed),
the flag's 4 targets (68 pins, 55 nets, 0 points left); each found all
210,208 cells with their masters and places unchanged, and each route took
4.5 min at 14 threads and ended with 0 violations. The respin's finish stage
read -2.251 ns of setup at the slow corner (TNS -852.6 ns, 2,164 endpoints)
and the base's hold misses. The change costs 0.98 ns here (1.95 ns on
run24's layout, 0.71 ns on run22's).

Respin sign-off (``--record``, commit e019fe9's Makefile change):
**SIGNOFF FAIL**, 24 checks passed, DRC among them (0 markers, 2,109 s);
routing and lvs fail only on their pending rows from run24, with every item
under them passing, and the rows are removed; antenna (22 nets), slack and
electrical (slew 535 / 44 / 50 pins) are open. Setup -2.251 ns, worst from
``u_host/u_regs/access_addr_q[5]`` into DMEM bank 1's ``A_ADDR[4]``; hold
-0.078 ns slow, -0.089 ns typical, -0.098 ns fast, as the base. The record
item wrote the respin's 23 figures to runs/signoff.csv.

The respin's own checks: views check, reset simulation and layer comparison
(10 layers below Metal1, LAYER COMPARE PASS) pass; the clock report fails
as the base's (0.919 ns); the scan shift simulation failed before it ran,
since ``final.odb`` holds one ``sg13g2_sdfrbp_2`` (a spare flop sized up by
the repair) and ``tb/cells`` had no delayed model for that type. With the
model added (``tb/cells/sg13g2_sdfrbp_2_delayed.sv``), ``make scan-sim`` on
the respin's ``final.odb`` passes, eight chains back in order (1.3 min).

The route's last violations
===========================

Run24's short and run25's router violations stand at the same place: IMEM
bank 3's pin edge, over a VSS! pin of the bank, in the band between the
edge and the lowest Metal5 strap of its grid. A net that crosses the bank on
Metal5 there and must come down to the channel below finds only Metal4 in
the gaps of the bank's obstruction, where the supply pins stand.

One more trial on run24's ``5_2_route.odb``, ``runs/trial_reroute_blocked.tcl``
(4 threads), took the shorted net's wires off and routed it again with
Metal4 blocked over all eight banks. It ended worse: 24 violations after the
first pass and 18 from then on, all of them the net against its neighbours
(tie nets and read-data nets) at the bank's lower-left corner. It does not
go into the flow. A scan of run24's final DEF found no other net on Metal4
over a bank, but 2 to 14 nets per bank on Metal5 within 6 um of its pin
edge, so a blockage of that band would move routes that are clean today.
The fix that follows from both runs is in the grid or the global route:
keep signal guides off the band between a bank's pin edge and its lowest
strap. It has not been tried.

The sizing round (trial on run25p)
==================================

``runs/trial_grt_sizing.tcl`` read run25p's ``5_1_grt_repair.odb`` (-1.051
ns, TNS -1,072 ns) at 1 thread, ran ``repair_timing -setup -sequence
"sizeup,swap"`` on the global routes (-0.739 ns, TNS -664 ns), then the hold
repair and the stage's legalization: -0.762 ns, TNS -741 ns, hold +0.171 ns
slow and +0.031 ns fast, 57 slew violations against 55. It took 3.4 min.
In run25 the same round gave -0.762 and -0.779 ns.
