===============================================================
Run27: make signoff of both revisions on the sources at the head
===============================================================

What changed since run26
========================

Run27 is ``make signoff THREADS=12 SIGNOFF_JOBS=10`` from a clone in a new
build folder (``/var/cache/kdsp-run27``) on the 15-core machine of run26.
Its sources carry everything of run26 (the ``minstret`` mend, scan_en timed
in shift mode, the crossing bounds from each clock's registers, the narrowed
pending rows) and two flow changes made during the run:

- 193b780: rebuffer chains are removed by the resizer again. Run26's
  removal in the database (c225a70) destroyed the cells behind the
  resizer's back; in run27's detailed-placement stage, after the stage's
  own repair had made 113 chain cells, ``repair_design`` then stopped on a
  pin that no longer existed (ORD-2018). ``remove_buffers`` now gets the
  timer's own instance objects, each found by its exact name, only for a
  whole chain, and the stage stops if the number of cells taken out differs
  from the chains' cells.
- 0f3e15f: the global route blocks Metal5 over each bank's pin band,
  between its pin edge and its nearest Metal5 strap (below).

The run was started once and restarted three times from a later stage, with the
stage databases before the restart kept (their dates set after the changed
sources, so that make did not rebuild them). Every stage's script is the
same at 0f3e15f as at the commit it ran from, so 0f3e15f rebuilds each
result.

.. list-table:: Stages of run27 and their sources
   :header-rows: 1

   * - Stages
     - Commit
     - Start
   * - synthesis to the repair stage
     - a22ed78
     - 04:07
   * - detailed placement, tree, (global route, stopped)
     - 193b780
     - 05:02
   * - global route, its repair, the antenna stage
     - 0f3e15f
     - 05:34
   * - detailed route and every later stage, sign-off of both revisions,
       with ``DRT_END_ITERATION=8 DRT_ANTENNA_ROUNDS=0`` on the command line
     - 0f3e15f
     - 06:08

The first start stopped in the detailed-placement stage on ORD-2018
(above); the stages before it do not call the chain removal. The second
start's global route (05:33, without the pin-band obstruction) was
superseded one minute into the repair on the global routes, when the trial
route below had shown the obstruction's effect.

The pin bands
=============

Each bank's signal pins lie on Metal2 along one long edge (the bottom edge
in orientation R0, the top edge in MX), and the bank blocks Metal2 to Metal4
over its whole area. The bank grid's Metal5 straps start 3.0 um (IMEM) and
3.8 um (DMEM) inside the pin edge. Between the edge and that strap lies a
band of Metal5 that no via can leave, since Metal4 below it is the bank's.
Run26's global routes ran nets along the edge in that band, and its
detailed route jogged them down across the edge among the pins' access
vias: its last 112 violations (iteration 12) were Metal4 and Metal5 shorts
in and at the bands of IMEM bank 3 and DMEM bank 3, and the router spent
over 20 minutes an iteration on them on one thread.

``block_pin_bands`` in ``flow/grt.tcl`` finds each bank's nearest strap and
puts a Metal5 obstruction over the band, for both routers. A trial on
run26's tree database (side build, 8 threads, no repair on the global
routes, another run beside it):

.. list-table:: Trial route with the pin bands blocked, against run26
   :header-rows: 1

   * - Iteration
     - Run26 (12 threads)
     - Trial (8 threads)
   * - global route
     - no overflow, -3.114 ns
     - no overflow, -3.139 ns
   * - 0, 1, 2
     - 63,695, 32,473, 29,789
     - 50,468, 23,912, 22,256
   * - 5, 6
     - 635, 543
     - 498, 446
   * - 8, 9, 10
     - 325, 305, 164
     - 350, 340, 316

No violation of the trial lies in a band. After its 5th iteration 327 of
its 498 violations lay below IMEM bank 3's lower-left corner (x = 1,220 to
1,250 um, y = 1,100 to 1,130 um), where the gap's traffic to the outer banks
meets the read-data capture registers of IMEM banks 0 to 2 and the bank's
pin edge (135 nets have guides through a 10 x 7 um box there), 52 east of
the bank's lower-right end (x = 1,920 to 1,950 um) and 38 above DMEM bank
3's upper-right end. From its 9th iteration on the trial converged more slowly than
run26 (350, 340 and 316 violations after iterations 8, 9 and 10), and its
9th and 10th iterations took 14.0 and 13.3 minutes, with one thread busy
for nearly all of each. The trial was stopped when run27's route began.

A global route that also took 30% of the capacity of Metal2 to Metal5 from
boxes around those three corners (set_global_routing_region_adjustment, on
run26's tree database) still overflowed after 36 extra iterations and was
stopped; the change was not kept.

The bounded route
=================

The trial showed that past its 8th iteration the detailed route gains about
10 to 25 violations an iteration at 13 to 14 minutes each, on one thread, at
the crowded corners. Run27's route at the flow's 30 iterations and two
antenna rounds would not have ended within the session, so the route was
restarted two minutes after it began with ``DRT_END_ITERATION=8
DRT_ANTENNA_ROUNDS=0`` on make's command line: the main passes end after
the 8th iteration, with the violations that remain, and no antenna round
runs. The respin's routes take the same bound. The flow's own settings
stay at 30 iterations and two antenna rounds. Run27 is therefore no
candidate for a hand-off: it gives a full sign-off of both revisions on the
sources at the head, with the route's violations, its shorts and its
antenna nets counted where sign-off finds them.

Stages
======

.. list-table:: Setup at the slow corner, clk, ns (TNS), with sign-off's corner capacitances
   :header-rows: 1

   * - Stage
     - Run26
     - Run27
   * - repair stage, end
     - -1.705 (-2,339)
     - -1.705 (-2,339)
   * - detailed placement, end
     - -0.895 (-1,347)
     - -0.895 (-1,347)
   * - tree stage: after the tree, after its first repair, end with hold met
     - -1.642 (-2,770), -, -1.258 (-2,600)
     - -1.642 (-2,770), -0.842 (-1,166), -0.817 (-1,100)
   * - global routes
     - -3.114 (-3,304)
     - -3.211 (-1,614)
   * - repair on the global routes: after the setup repair, after its
       legalization, after the sizing round, end with hold met
     - -0.885, -1.330, -0.986, -1.092 (-1,194)
     - -0.879, -1.580, -1.158, -1.144 (-1,038)
   * - finish stage, on the flow's extraction
     - -1.392 (short route, 5 iterations)
     - -1.593 (-1,361), 8 iterations
   * - register skew, slow: end of tree stage, global routes, their
       repair, extraction
     - 0.393, -, 0.581, 0.530
     - 0.393, 0.840, 0.399, 0.712

The repair and detailed-placement stages are the same computation as in
run26 (their scripts did not change), and so are their figures. The tree
stage's chain removal now works: it took out 192 cells of 15 chains after
the first repair and 17 of 2 at the end, where run26's had matched none,
and the stage ended 0.44 ns better. The finish stage read hold +0.068 ns
slow and -0.009 ns fast (3 endpoints), fab_clk +7.083 ns setup.

Detailed route
==============

The main passes (12 threads, from 06:08 to 07:45) took 96.9 minutes for 9
iterations and ended with 1,365 violations:

.. list-table:: Run27's detailed route, main passes at 12 threads
   :header-rows: 1

   * - Iterations
     - Minutes each
     - Violations after them
   * - 0, 1, 2
     - 13.1, 12.8, 12.5
     - 57,857, 30,615, 27,332
   * - 3, 4, 5, 6
     - 8.4, 6.8, 6.9, 7.3
     - 3,799, 2,292, 2,015, 1,715
   * - 7, 8
     - 9.1, 16.6
     - 1,617, 1,365

Against run26's route from its repaired global routes (635 after iteration
5) and the trial from run26's unrepaired ones (498), run27's route crowds
more. The report after iteration 5 (2,015 violations: 1,515 shorts, 498
spacing, 2 cut shorts) puts them at four corners, each where banks' read
data meets its capture registers:

- above DMEM bank 3's upper-right end (x = 1,800 to 1,900 um, y = 300 to
  400 um), about 760;
- east of IMEM bank 3's lower-right end (x = 1,850 to 2,050 um, y = 1,050
  to 1,150 um), about 600;
- below IMEM bank 3's lower-left corner (x = 1,200 to 1,250 um, y = 1,100
  to 1,150 um), about 260;
- at the DMEM gap's upper-right corner (x = 1,200 to 1,300 um, y = 300 um),
  about 150.

The capture registers of the banks sit far from some banks' pins, pulled
towards their loads (run27's antenna-stage database, mean register place
against the middle of the bank's pin edge): DMEM bank 0's at (1,581,
203) um, 0.8 mm east of its pins; DMEM bank 2's at (1,912, 298) um, 1.1 mm
east; DMEM bank 3's at (1,921, 303) um, 0.38 mm east of the middle of its
edge; IMEM bank 0's at (1,270, 1,254) um, 0.49 mm east. Each carries 39 read-data
bits (a 32-bit word and its 7 check bits) from the bank's pins to those corners.
This was found by reading the database; no run has yet kept the capture
registers at their banks.

Sign-off of the base
====================

``signoff run signoff/kozhikode_dsp.toml -D build=/var/cache/kdsp-run27 -j
10 --record`` (in make signoff, 07:52 to 08:27 on the finished layout):
**SIGNOFF FAIL**. 21 checks pass: design, size, structure, placement,
bench (16 of 16), equiv, crossings, grid, coverage (99.77% lines, 99.31%
branches), macros, corners, constrained, clocks (port skew 0.486 ns, clock
slew 79 ps), exceptions, sdc, gatesim (24 of 24), power (38.27 mW), ir
(0.965 mV, 0.080%), mutants (93.3% and 100%), rtl, goals. Antenna and
electrical are open on their pending rows. Five checks fail:

- slack (46 of 51 items): setup -1.593 ns at the slow corner in func and
  capture (2,083 of 16,895 endpoints, 1,344 ns in all; pending), worst from
  ``u_imem/u_scrub.req_wdata[17]`` to ``u_imem/u_scrub.req_wdata[33]``;
  +1.548 ns typical, +2.369 ns fast; shift +4.351 / +5.551 / +6.239 ns.
  Hold misses at the fast corner in every mode by 0.009 ns (3 endpoints,
  worst ``u_core_b/u_csr.minstret_q[28]`` into the scan input of
  ``u_resync/state_wdata_b[60]``); +0.069 ns slow, +0.027 ns typical. These
  three hold items had no pending row.
- routing (4 of 13): 571 shorts and the rule items on Metal2 to Metal5
  (176, 32, 49 and 15 spacing, 367, 300, 238 and 123 short markers), at
  the crowded corners above; the router's own count is 1,300 in sign-off's
  reading.
- lvs (9 of 10): 66 shorts, from the route's shorts.
- drc (3 of 9): 189 markers of M2.a (2), M2.b (109), M3.b (28), M4.b (35),
  M5.b (10) and M5.e (5), at the same corners; the decks took 2,200 s.
- parasitics (0 of 3): one net, the tie output ``spare_1387_sg13g2_tielo_L_LO``,
  has partial parasitics at every corner (a route open among the
  violations).

The own checks in the same make signoff: reset four-state simulation,
SRAM reset paths, scan shift (eight chains), the placed-design check (76
of 76 on ``final.odb``) and the views check pass; the clock report fails
on register skew (0.712 ns slow and 0.414 ns fast, against 0.30 ns; 21% of
the mean insertion is shared, up to ``clock_tree_clk_8_1448``).

Electrical: slew 504 pins at the slow corner, 73 typical, 80 fast, worst
DMEM bank 3's tied ``A_BIST_DIN[4]`` (1.488 ns against 0.595 ns);
capacitance and fan-out pass. Antenna: 108 nets, since the run had no
antenna round. Size: 89,565 placed cells, cell area 1,400,176 um2 (61.3%
of the core), 73,392 synthesized cells (66,275 logic cells, 8,165
registers), wire 7,073,919 um. Register skew 0.712 ns, mean insertion 2.168
ns slow. The record item wrote 23 figures to runs/signoff.csv.

.. list-table:: Stage times of run27 (12 threads)
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis to the repair stage and the failed detailed-placement stage
       (first start, 04:07 to 05:00)
     - 53
   * - detailed placement, tree (05:03 to 05:28)
     - 25
   * - global route, its repair, antennas (05:34 to 06:07)
     - 33
   * - detailed route, main passes (9 iterations)
     - 96.9
   * - finish, views (to 07:52)
     - 7
   * - sign-off run, 10 checks at a time
     - 35
   * - own checks (reset simulation, reset paths, scan shift, placed
       design, clock report, views check)
     - 4

The respin in run27's make signoff
==================================

``make signoff`` went on to the respin on run27's finished layout (build
``/var/cache/kdsp-run27/respin``, 08:31 to 10:33 for synthesis and layout):
respin synthesis pass; the east change's script patched 12 targets in
``u_dmem/`` (128 pins connected, 88 nets touched, 11 observation points left
to the flag change, as designed), the flag's 4 targets (68 pins, 54 nets,
0 points left); each found all 210,354 cells with their masters and places
unchanged. The ECO routes take the same 8-iteration bound and, working on
the base's violations as well, took 60.3 and 57.8 minutes at 12 threads
and ended with 1,223 and 1,118 violations. The respin's finish stage read
-1.976 ns of setup at the slow corner (TNS -1,475 ns, 2,413 endpoints),
hold +0.072 ns slow and -0.009 ns fast (2 endpoints), register skew 0.713
ns. The change costs 0.38 ns here (0.98 ns on run25's layout).

Respin sign-off (``--record``, 10:38 to 11:16): **SIGNOFF FAIL**, 22 checks
passed (frozen among them: every cell of the base kept); antenna is open
(110 nets); slack, routing (460 shorts), lvs (50 shorts), drc (141
markers), parasitics (the base's tie net) and electrical fail. Setup
-1.976 ns at the slow corner in func and capture (2,212 endpoints), worst
from ``u_host/u_regs/access_addr_q[7]`` to ``u_east/granted_q``; hold
-0.009 ns fast (2 endpoints), as the base. Electrical: slew 514 / 73 / 80
pins, and two pins over the fan-out limit (10 loads against 8,
``u_dmem/u_request.held_write`` and ``u_host/u_regs/fanout13161``), which
the base does not have; which patch gave them their loads has not been
traced. The respin's own checks: views check, reset simulation, scan shift
and the layer comparison pass; the clock report fails as the base's (0.713
ns). The record item wrote both revisions' figures to runs/signoff.csv.
