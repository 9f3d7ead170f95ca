=====================================================================
Run18r: run18's detailed route again, a hold ECO trial, skew at both
ends of the failing paths, and one full sign-off run
=====================================================================

Slack is at the slow corner with OCV and the specification's uncertainty,
hold at the fast corner, unless a line says otherwise. Run18 and run18q are
described in ``route_run18.rst``; their build folders were still on this
machine at the start of this session, so nothing before the route stage was
built again.

Run18's detailed route, second attempt
======================================

``make route THREADS=14`` from run18's ``5_1_antennas.odb`` (the stage
sources of commit b63acac; ``flow/route.tcl`` is unchanged since), started
at 17:30 UTC with ``DRT_END_ITERATION = 30`` and ``DRT_ANTENNA_ROUNDS = 2``.
From 19:36 UTC a full sign-off run (below) shared the machine with it.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed (min)
     - CPU (h:mm)
   * - pin access
     -
     - 5.4
     - 1:13
   * - 0
     - 72,547
     - 28.3
     - 5:55
   * - 1
     - 40,867
     - 26.3
     - 5:33
   * - 2
     - 37,874
     - 20.8
     - 4:23
   * - 3
     - 3,581
     - 11.1
     - 2:04
   * - 4
     - 970
     - 4.7
     - 0:21
   * - 5
     - 757
     - 5.7
     - 0:11
   * - 6
     - 628
     - 9.8
     - 0:16
   * - 7
     - 514
     - 13.7
     - 0:18
   * - 8
     - 506
     - 7.6
     - 0:17
   * - 9
     - 473
     - 12.8
     - 0:25
   * - 10
     - 222
     - 8.0
     - 0:18
   * - 11
     - 79
     - 7.9
     - 0:12
   * - 12 to 16
     - 73, 71, 66, 59, 58
     - 4.5 to 4.9 each
     - 0:05 to 0:06 each
   * - 17
     - 122
     - 6.2
     - 0:07
   * - 18
     - 9
     - 4.5
     - 0:06
   * - 19 to 26
     - 9, 9, 7, 6, 6, 6, 6, 6
     - 3.9 for pass 21, under 0.4 for the others
     - 0:22 for pass 21
   * - 27
     - 4
     - 1.2
     - 0:08
   * - 28 to 30
     - 3, 3, 3
     - under 0.1
     - 0:00

The first five passes repeat the first attempt's counts exactly. From the
sixth pass (pass 5) on the router works on a few small windows at a time,
so 14 threads kept two cores or fewer busy (CPU over elapsed time 1.9 in
pass 5, 1.1 to 2.3 in passes 6 to 17), and passes 6 to 9 each removed less
than a fifth of what was left; the router's later passes (its guide and
stubborn-tile passes) then took it from 473 to 3. The main passes ended at
20:53 UTC after 203.7 min with 3 violations, the end iteration (30) reached.

Where the violations are, after the sixth pass (the router's report
``5_2_route_drc.rpt-5.rpt``, 757 markers, by 20 um window; bank positions
from the floorplan stage's log):

- 245 between x = 1,000 and 1,100 um and y = 300 to 400 um, and 226 between
  x = 1,200 and 1,300 um at the same height: the east end of DMEM bank 2's
  pin edge (bank 2 spans x = 484 to 1,081 um, its pins face north at
  y = 325 um) and the west end of bank 3's (x = 1,241 to 1,837 um), on both
  sides of the 160 um gap between the two bank columns;
- 94 at x = 1,800 to 1,900 um, y = 300 to 400 um (the east end of bank 3's
  pin edge) and 32 at x = 400 to 500 um (the west end of bank 2's);
- 96 at x = 1,200 to 1,300 um, y = 1,100 to 1,200 um: the west end of IMEM
  bank 3's pin edge (its pins face south at y = 1,129.6 um);
- 43 at x = 1,800 to 1,900 um, y = 900 to 1,000 um; fewer than ten anywhere
  else.

By type: shorts on Metal2 (200), Metal3 (118), Metal4 (95) and Metal5 (142),
the rest Metal2 to Metal5 spacing. 666 of the 757 markers are between two
signal nets, 68 name one signal net alone, 12 a bank's own obstruction and
11 a supply net.
So the route is held up by crowding at the ends of the inner banks' pin
rows, not by the grid. After the eleventh pass (report
``5_2_route_drc.rpt-10.rpt``, 222 markers) the same places held nearly all
of them: 89 at x = 1,040 to 1,100 um, y = 320 to 360 um (DMEM bank 2's east
end), 76 at x = 1,200 to 1,260 um, y = 1,100 to 1,140 um (IMEM bank 3's
west end) and 33 at x = 1,220 to 1,260 um, y = 320 to 360 um (DMEM bank 3's
west end).

After the main passes, ``check_antennas`` found 117 nets and 125 pins over
the ratio on the detailed routes, and the stage's first antenna round began
at 20:54 UTC: ``repair_antennas`` inserted 214 diodes (placing 50 cells
legally itself), ``fence_new_cells`` joined 46 of them to their fences and
pushed 53 cells out, and the stage's own ``detailed_placement`` then
legalized again, which moved routed cells up to 148 um off their wires. The
round's detailed route (7,132, 865 and 587 violations after its first three
passes) stopped at 21:16 UTC in its post-processing with::

   [ERROR DRT-0206] checkConnectivity error.

on ``u_dmem/net23322`` (the output of the hold buffer
``u_dmem/hold23330``), whose wires no longer reached its pins. The stage
writes its database only at its end, so the 3.4 h of main passes were lost
with it, and run18 still has no routed database. No earlier route had reached
an antenna round (``runs/index.rst``), and run18q's route had none.

The stage is mended in commit 152d4be: it writes ``5_2_route_passes.odb``
after the main passes, so that a failed round costs only that round (``make
finish FINISH_FROM=5_2_route_passes`` finishes from it), and a round no
longer legalizes after ``repair_antennas``, whose diode placement stands;
a new cell that overlaps a core's fence whose group it may not join is
dropped instead of moved, and its net keeps its antenna violation. In a dry
run of the mended round on run18q's routed database (4 threads, the round's
detailed route replaced by a stop; ``runs/trial_round_dry.tcl``):
73 nets over the ratio, 126 diodes, 25 joined to their fence, 35 dropped,
``check_placement`` clean, and none of the cells that were there before
moved. The same round was then run with its detailed route (11 threads,
``DRT_END_ITERATION=0``, so one pass, and ``DRT_ANTENNA_ROUNDS=1``; the main
passes skipped; ``runs/trial_round_one.tcl``): the pass took 9.3 min,
left 42,437 violations on run18q's cut route (40,867 before), and passed
the post-processing where run18r's round had stopped; ``check_antennas``
then found 22 nets and 22 pins over the ratio, against 73 and 75 before the
round. The mended round has not run on a clean route.

The hold ECO stage, tried without its detailed route
====================================================

``flow/eco.tcl`` (``make eco``) had never run. To test it before a route
ended, it ran on run18q's routed database (two passes, 40,867 violations)
with ``detailed_route`` replaced by a stop (1 thread, a scratch build
folder, ``runs/trial_eco_dry.tcl``), twice:

- First try (commit 3591a2a's script): extracted before the ECO, hold -0.630
  ns slow and -0.306 ns fast (184 and 236 endpoints), as the finish stage of
  run18q read. ``repair_timing -hold`` inside an incremental global route
  found 383 endpoints and ended at -0.005 ns (RSZ-0064: not all repaired
  within the margin), with 383 new cells. The legalization that followed
  moved 2,123 cells in all, so 4,057 nets would have been routed again.
- Second try (commit fda07e1): every cell that was there before the repair
  and kept its master is locked while the new ones are legalized, and
  unlocked afterwards. The same repair then moved only the 383 new cells
  (largest move 174.9 um, for one cell), leaving 763 nets to route again.

The incremental global route after the repair reported congestion
(GRT-0115) on run18q's database, whose detailed routes are far from clean;
whether it does on a clean route is not known. The stage's detailed route,
its extraction and its timing after the repair have not run. The finish stage
can now start from it (``FINISH_FROM=5_3_eco``); by default it still starts
from the detailed route.

Clock arrivals at both ends of the failing setup paths
======================================================

``make skew-paths TIMING_DB=5_1_grt.odb`` (commit 6df5351) on run18's
global routes: for each failing setup endpoint of ``clk`` at the slow corner
(3,633, as the global route stage reported), the clock arrival at the
launching and at the capturing clock pin.

- On 3,479 of the 3,632 paths with both arrivals, the capturing clock pin is
  reached before the launching one; on average the capture is 0.356 ns
  earlier. The tree stage measured a register skew of 0.664 ns over all
  7,982 clock pins, and the failing paths are those that got the worse end
  of it.
- The worst groups (slack, paths, launch and capture arrival in ns)::

     -2.543  117  3.735  3.607  u_core_b/u_fetch.count_q -> u_core_b/u_fetch.g_entry[*].word_q
     -2.169    1  3.788  3.369  u_east/granted_q -> u_dmem/u_bank1/u_sram/A_MEN
     -2.044  117  3.774  3.488  u_core_c/u_fetch.count_q -> u_core_c/u_fetch.g_entry[*].word_q
     -1.944    4  3.774  2.890  u_core_c/u_fetch.count_q -> u_core_c/u_fetch.g_entry[*].u_gate.u_cell/GATE
     -1.881   32  3.735  3.415  u_core_b/u_fetch.count_q -> u_core_b/ex_op_a_q
     -1.826    1  3.774  2.504  u_core_c/u_fetch.count_q -> u_core_c/u_ex_control_gate.u_cell/GATE

- The fetch count register of each core launches to 117 buffer entries, 64
  operand bits and the clock gates' enables; core b's and core c's are
  worse than core a's (-1.317 ns for the same group).
- The clock gates' enable pins are clocked at 2.5 to 3.1 ns, against 3.6 to
  4.3 ns for the registers, so a path into a gate's enable has about 0.7 to
  1.3 ns less than a path between registers.
- Clock insertion at the slow corner is 3.6 to 4.3 ns for the registers, over
  half the 7.407 ns period; the 5% derates act on all of it that launch and
  capture do not share.

The worst path of that group on run18's tree-stage database
(``4_1_cts.odb``, placement estimates, slow corner, ``report_checks
-format full_clock_expanded``, ``runs/trial_clock_path.tcl``; slack -1.834
ns there) shows where the time goes:

- Launch clock, 4.088 ns: the ``clk`` port drives two loads, the first of
  nine ``delaybuf_*_clk`` buffers that the tree builder put in front of the
  register tree, and ``clkbuf_0_clk``, the root of the tree of the clock
  gates and SRAMs; then the four ``clkbuf_regs_delay`` buffers of the tree
  stage, then the register tree's root and thirteen ``sg13g2_buf_8``, most
  of them in runs of two to four with one load each, and a leaf.
- Capture clock, 3.833 ns: 3.335 ns to the fetch entry's clock gate, 0.191
  ns in the gate and 0.307 ns in its own two-level tree. The capture side leaves
  the port over a wire that reaches ``clkbuf_0_clk`` with 0.934 ns of slew
  (0.521 ns at the port against 0.146 ns on the launch side).
- Clock reconvergence pessimism 0.000 ns: the two trees part at the port, so
  none of the 4 ns is common to launch and capture.
- Data, 8.393 ns from the clock pin: clock-to-output 0.390 ns, then 34
  cells, among them two ``sg13g2_buf_1`` fan-out buffers of eight loads each
  at 0.49 and 0.53 ns with 0.43 and 0.49 ns of slew, and a run of five
  ``xnor2``/``xor2`` cells (1.07 ns).

No change was made from this. It says where closure has to start: a root
buffer at the clock port with the two trees parting after it, fewer delay
buffers in front of the register tree, and the sizing of the fan-out buffers
that the repairs leave at their smallest drive.

The tree stage without the SRAMs on the tree
============================================

A trial of the tree stage (``runs/trial_cts_sram_leaves.tcl``, a copy of
``flow/cts.tcl`` up to the tree report, 10 threads, from run18's
``3_5_detail.odb`` in a scratch build folder): the eight SRAM clock pins are
taken off ``clk`` before ``clock_tree_synthesis``, and afterwards each hangs
on a new ``sg13g2_buf_8``, a sibling of the register leaf buffer nearest its
pin (57 to 250 um away).

.. list-table::
   :header-rows: 1

   * - At the tree report, before repair (slow corner unless noted)
     - run18
     - trial
   * - clk register arrivals, min / mean / max (ns)
     - 3.651 / 3.907 / 4.291
     - 3.506 / 3.748 / 4.073
   * - clk register skew, slow / fast (ns)
     - 0.640 / 0.368
     - 0.568 / 0.368
   * - SRAM clock pins against the register mean (ns)
     - -0.119 to +0.062
     - -0.753 to +0.109
   * - Setup WNS / TNS (ns)
     - -1.562 / -1,165.6
     - -1.394 / -883.9
   * - Hold, slow / fast (ns)
     - -0.643 / -0.425
     - -0.390 / -0.249

The tree builder still made a tree of its own for ``clk``'s 133 clock gates
("Clock net clk for macros has 133 sinks"), so the two trees still part at
the port. The SRAM pins' placement on the tree was crude (bank 0 of each
memory was 0.75 ns early). The trial was not taken into the flow, and no
later stage ran on it.

The tree stage's repair
=======================

The worst path above (``u_core_b/u_fetch.count_q[0]`` to
``u_core_b/u_fetch.g_entry[0].word_q[37]``) was timed on three of run18's
databases (``runs/trial_data_path.tcl``, placement estimates, slow corner;
data path counted from the launching clock pin): after detailed placement
with ideal clocks (``3_5_detail.odb``), 6.53 ns and +0.281 ns of slack;
after the tree (``4_0_tree.odb``), 6.88 ns and -0.305 ns; after the tree
stage's repairs (``4_1_cts.odb``), 8.39 ns and -1.834 ns. The repairs of
the tree stage made this path 1.5 ns longer:
its fan-out from ``rebuffer20930`` now runs through ``fanout16837``
(``sg13g2_buf_2``) and ``fanout16835`` (``sg13g2_buf_1``, eight loads, 0.53
ns).

The stage's own log (run18, ``logs/cts.log``) shows where: its first
``repair_timing -setup`` took WNS from -1.509 to -0.672 ns on estimated
wires (517 buffers inserted, 586 cells sized up), and after the removal of
188 rebuffer cells in chains of four or more, ``repair_design`` and
legalization it read -1.260 ns. A trial of the stage with the chain removal
left out (``runs/trial_cts_keep_rebuffers.tcl``, 12 threads, from run18's
``3_5_detail.odb``; stopped after that report) read -2.449 ns (TNS -1,085.9)
at the same point, so the removal is not what loses the time: the
legalization of the repair's cells is. Closure needs a repair whose gains
survive legalization (repair on legal placements, with timing-driven
legalization or smaller steps), and this is where to measure it.

One full sign-off run on run18q's layout
========================================

``signoff run signoff/kozhikode_dsp.toml -D build=<run18q> -j 12 --record``
(signoff 1.6d), every check in one run, 19:36 to 20:46 UTC, beside run18's
route. The checks without layout read run18's synthesis; the logic checks
read run18q's final netlist, which is run18's antenna-stage netlist with
filler cells (the route stage had no antenna rounds). The verdict::

   SIGNOFF FAIL kozhikode_dsp (not signed off): 22 passed; failed: record;
   open: routing, antenna, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

``record`` failed only because the pending list still held a row for it
(``nothing fails under the pending row kozhikode_dsp:record: remove the
row``): the run wrote ``runs/signoff.csv`` (23 figures), and the row is
gone. Every other failure is on the pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, bench, crossings, equiv,
       coverage, grid, macros, parasitics, corners, gatesim, constrained,
       exceptions, sdc, mutants, power, rtl, ir, goals
     - pass (22); figures as in ``route_run18.rst`` (lines 99.764%, branches
       99.291%, mutants 28 of 30 and 20 of 20, static drop 1.66 mV on VDD
       and 1.62 mV on VSS), and power 51.76 mW
   * - frozen, rebuilt, levels, faults
     - not applicable: nothing frozen, no rebuilt view, no hardened block, no
       project fault listed
   * - antenna
     - open, 0 of 1: 73 nets (worst ``load_ce[1]`` at ``u_host/_3426_/B1``,
       272.79 against 200)
   * - electrical
     - open, 9 of 28: 2,890 slew misses at the slow corner (worst 2.294 ns
       against 0.8 ns), 134 at typical, 22 at fast; 33 capacitance misses at
       the slow corner (``u_dmem/u_bank3/u_sram/A_DOUT[31]``, 135.5 fF
       against 64 fF)
   * - slack
     - open, 40 of 51: setup -3.989 ns in ``func`` and ``capture`` at the
       slow corner (4,287 endpoints, 5,214 ns in all); hold -0.719, -0.428
       and -0.262 ns at the slow, typical and fast corners in all three modes
   * - clocks
     - open, 21 of 24: six ``fab_clk`` pins at 232.91 ps of slew against 150
       ps at the typical corner
   * - routing
     - open, 4 of 16: 13,311 shorts
   * - lvs
     - open, 9 of 10: 3,591 shorts
   * - drc
     - open, 3 of 11, 4,270 s: Metal2 space (M2.b) 8,221, Metal2 width
       (M2.a) 63, Metal3 space (M3.b) 212, Metal4 space (M4.b) 277 and M4.e
       1, Metal5 space (M5.b) 61 and M5.e 16, Metal2 off grid 8; the SRAM is
       a black box; the density rules were not checked (the command's note)
   * - record
     - fail, 0 of 1, as above; ``runs/signoff.csv`` written

The DRC decks: the wells, front-end and back-end tables of the tiled deck
ended in 7, 10 and 11 minutes, the five extra rule decks in 11 to 33
minutes, and the kit's full deck, flat and single-threaded, in 58 minutes
(19:48 to 20:46 UTC).

Not covered
===========

- The sign-off run above judged run18q's cut route: run18's second route
  ended its main passes with 3 violations but was lost in its first antenna
  round, so no finished route exists. The mended antenna round has run one
  router pass on run18q's cut route only.
- The 35 diodes that the mended round dropped in its dry run leave their
  nets over the antenna ratio; where such nets enter a fence, a diode
  outside the fence with a longer wire is not tried.
- The hold ECO stage has not run to its end on any database.
- The clock-tree and fetch-path findings above led to no change yet.
- The density rules of the DRC decks were not checked (the sign-off
  command's note).
