=====================================================
Run24: make signoff with the copy of the fault register
=====================================================

What changed since run23
========================

Run24 is ``make signoff THREADS=14 SIGNOFF_JOBS=10`` from a clone of commit
64d0e0a in a new build folder (``/var/cache/kdsp-run24``), so every stage ran
from the RTL, on a machine with 15 cores. Against run23 (commit a018d9e) it
has:

- the copy of ``fault_q`` (``fault_write_q``) for each core's register-file
  write enable and corrected-load divert (commit 64d0e0a), since run23's worst
  class was ``u_core_b/fault_q`` into the three cores' register files;
- a buffer on ``rst_n`` and ``fab_rst_n`` in the repair stage (``Port rst_n:
  a buffer ahead of 2 loads``, ``Port fab_rst_n: a buffer ahead of 3 loads``),
  beside 97 input and 78 output port buffers;
- at most four SRAM pins on one tie cell (commit fca8eaa): 1,490
  ``sg13g2_tiehi`` after sharing in the placement stage.

Other work ran beside it on the same machine: CI at 4 threads during
synthesis and placement (01:32 to 01:58), the bench, mutants, coverage and
review cases of the next RTL change at 2 to 4 threads, and from 03:38 a
placement trial of that change at 2 threads (below). The stage times below
include that load; the route's main passes took 78.9 min where run23's took
45.8 min alone on the machine.

Stages
======

.. list-table:: Setup at the slow corner, clk, ns (TNS), with sign-off's corner capacitances
   :header-rows: 1

   * - Stage
     - Run23
     - Run24
   * - repair stage, end
     - -1.506 (-2,246)
     - -1.265 (-2,147)
   * - detailed placement: first legalization, after the first round,
       end
     - -0.835 (-564) at the end
     - -1.944 (-2,405), -1.607 (-2,119), -2.136 (-1,146)
   * - tree stage: after the tree, end with hold met
     - -1.893 (-1,315), -1.033 (-1,179)
     - -2.574 (-1,785), -1.394 (-1,658)
   * - global routes
     - -3.056 (-1,825)
     - -2.288 (-2,465)
   * - repair on the global routes: before legalization, end with hold met
     - -0.880 (-1,006), -1.092 (-1,334)
     - -1.268 (-1,941), -1.516 (-2,193), hold -0.052 ns at fast (1
       endpoint)
   * - register skew, slow: end of tree stage, global routes, their repair
     - 0.789, 0.442, 0.433
     - 0.709, 0.593, 0.543

The detailed-placement stage's second repair round reached -0.720 ns, and
its legalization took the stage to -2.136 ns. The worst path then ran from
``u_core_a/load_word_q[20]`` through 45 ``rebuffer`` cells, 43 of them with a single load
(``sg13g2_buf_2``, 0.11 to 0.17 ns each) into ``u_core_a/fix_data_q[2]``: the
stage removes chains of four or more rebuffer cells after its first round
only, so the second round's chains stood on one spot and were spread by the
legalization, as run10's tree stage had shown. The tree stage's first chain
removal, which takes every chain in the design, removed 624 such cells, so
no chain reached the route; the detailed-placement stage's second round
has not been given the removal yet.

The worst class changed. With the copy of ``fault_q``, no path from the
fault register is among the worst. The skew-path report on the database
after the repair on the global routes (``make skew-paths`` on
``5_1_grt_repair.odb``, placement estimates) groups the failing endpoints
as follows:

.. list-table:: Largest setup classes of run24 after the repair on its global routes
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - Worst (ns)
     - Launch, capture clock (ns)
   * - u_core_a/load_word_q -> u_core_a register file
     - 480
     - -1.516
     - 2.078, 2.063
   * - u_core_a/load_word_q -> u_core_c register file
     - 480
     - -1.345
     - 2.078, 2.075
   * - u_core_c/fwd_exmem -> u_core_a MAC lane product
     - 15
     - -1.258
     - 2.166, 2.101
   * - u_resync/u_state/copy_b_q -> u_core_b register file
     - 473
     - -1.227
     - 2.297, 2.070

The first two classes have no skew: the path is logic. ``load_word_q`` feeds
the SEC-DED syndrome's XOR tree (five levels, about 1.2 ns), whose nonzero
flag cancels the raw write and diverts the load, so the syndrome stands ahead
of the write enable of all three register files. The word's own crossing
from the bank into ``load_word_q`` kept 2.1 ns of slack (core a) to 3.3 ns
(core c). Commit 1fe2b1f therefore computes the syndrome beside
``load_word_q`` and registers it with the word, so that WB corrects from the
registered syndrome; it changes no cycle, and it came after run24's start.
The resync class ends in core b's register file through the resync write's
select (36 cells), launched 0.37 ns late from the resync controller's
state copy; the MAC-lane class starts at a voted forward register driving
169 fF across the die.

Route, finish and sign-off
==========================

The detailed route's main passes took 78.9 min at 14 threads (pass 0:
62,272 violations; run23: 58,342 and 45.8 min alone on the machine) and
ended with 0 violations. The first antenna round (133 nets) started at
10,783 violations, spent its 30 iterations in 43.9 min and stopped at 2; the
second (28 nets) took 18.2 min and stopped at 4, so the route stage ended
with four router violations and 22 nets over the antenna ratio. All four
are shorts of ``u_imem/net12818`` against VSS on Metal4 at x = 1296 to
1298 um, y = 1129.6 to 1135.4 um, at the lower edge of IMEM bank 3 (x =
1240.8 to 1837.3 um, y = 1129.6 to 1248.4 um): the net runs from
``u_imem/wire12827`` and ``u_imem/load_slew12826`` below the bank (y =
1107.5 and 1115.1 um) to ``u_imem/u_bank1/wire12825`` in the channel west of
it (x = 1228.3, y = 1228.5 um), and its Metal4 wire enters the bank's edge
over the bank's Metal4 supply pin.

.. list-table:: Stage run times of run24 (make signoff, 14 threads, other work beside it)
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 1.6
   * - floorplan, scan, grid
     - 0.1
   * - placement, spares, stitching (CI beside it)
     - 14.3
   * - repair
     - 17.4
   * - detailed placement
     - 16.7
   * - tree
     - 7.3
   * - global route, its repair, antennas
     - 2.7, 5.7, 6.0
   * - detailed route: main passes, two antenna rounds
     - 78.9, 43.9, 18.2 (143.6 in all)
   * - finish (database, extraction, GDS)
     - 2.2
   * - views
     - 3.0
   * - sign-off run, 10 checks at a time (DRC 2,735 s)
     - 45.6
   * - own checks (reset simulation, reset paths, scan shift, placed design,
       clock report, views check)
     - 6

The flow took 3 h 38 min to ``final.gds``; the base's part of
``make signoff`` ended after 4 h 32 min.

Sign-off (``--record``, runs/signoff.csv): **SIGNOFF FAIL**, 23 checks
passed; failed routing and lvs, open antenna, slack and electrical.

- Routing: 2 router violations in sign-off's count (``rules/Short/Metal4``)
  and one short, VSS to ``u_imem/net12818``. LVS: the same short; every
  other LVS item passes.
- Setup, func and capture: -1.690 ns slow (2,838 of 16,877 endpoints, TNS
  -2,195 ns), +1.322 ns typical, +2.226 ns fast; shift: +4.092, +5.421,
  +6.174 ns. The worst path runs from ``u_dmem/u_scrub.req_index[8]`` to
  ``u_east/granted_q``. The flow's extraction in the finish stage read the
  same -1.690 ns and 2,838 endpoints.
- Hold, func and capture: -0.038 ns slow and -0.015 ns typical (one
  endpoint, ``u_imem/clear_index_q[7]`` into IMEM bank 0's ``A_ADDR[7]``),
  -0.0003 ns fast (``u_resync/u_state/copy_a_q[5]`` into the scan input of
  ``u_resync/state_wdata_b[59]``); shift: +0.183, +0.072, -0.0003 ns.
- Electrical: slew 564 pins at the slow corner, 50 at typical and 62 at
  fast, worst DMEM bank 3's tied ``A_BIST_DIN[9]`` and ``A_BIST_MEN`` (1.096
  ns at the slow corner against 0.595 ns); fan-out 9 against 8 at
  ``u_core_b/_31454_/X``; capacitance within limits (worst 14.2 fF at an
  ``A_DOUT`` pin); ``port_buffers`` passes: the two reset buffers closed the
  last two ports.
- Antenna: 22 nets, worst ratio 350.7 at ``u_dmem/net19079`` on Metal4.
- Passing: DRC (0 markers, 2,735 s, density not checked), placement,
  macros, grid, clocks, ir (1.383 mV, 0.115%), power (37.94 mW), gatesim 24
  of 24, equiv, rtl, bench 16 of 16, mutants, coverage (99.77% lines,
  99.31% branches), crossings, corners, parasitics, sdc, constrained,
  exceptions, structure, size.
- Size: die 3,370,778 um2, cell area 1,395,147 um2 (61.1% of the core),
  90,113 placed cells, 73,286 synthesized cells (66,279 logic cells, 8,156
  registers).
- Clock: mean register insertion 2.266 ns slow; ``make clock-report`` on the
  extracted layout: register skew 0.652 ns slow and 0.399 ns fast (FAIL
  against 0.30 ns), gates 0.546 ns, SRAMs 0.410 ns, and 20% of the register
  insertion shared up to ``clock_tree_clk_8_1448``.
- Own checks: reset four-state simulation, reset paths, scan shift (eight
  chains), placed design (76 of 76; spares 2.16%, farthest register 59.8 um
  from a spare gate) and the views check pass; the clock report fails.

Run24 is worse than run23 on setup (-1.690 against -1.269 ns), on hold (one
endpoint) and on the route (one shorted net), and better on the ports. The
fault register's class is gone; the RTL change that followed it (below)
removes the next class, the load word's syndrome.

The route's last violations
===========================

Three trial runs of two scripts on run24's ``5_2_route.odb``, each at 4
threads beside the sign-off run:

- ``runs/trial_route_again.tcl``, the detailed router run once more on the
  whole database: 18.0 min, 2 violations left (the same short).
- ``runs/trial_reroute_shorts.tcl``, the shorted net's wires taken off, its
  pins disconnected and connected again so that the incremental global
  route takes it up, then globally and detailed routed: 0 violations after
  15.1 min, antenna nets unchanged at 22. That first try left the global
  router's layer range in place for the detailed router, and the net's new
  route used TopMetal1 (5 of its 142 wire segments), which the specification
  does not allow for signals. The second try sets the signal layers back
  to Metal2 to Metal5 before the detailed route: 20.9 min, and 3 shorts of
  the same net against VSS on Metal4 at x = 1296 um, y = 1131.8 to
  1135.4 um (17 after pass 0, 3 from pass 4 to the last).

So the short is not a matter of the router's iterations. With Metal5 as the
top signal layer, the net's route from below IMEM bank 3 to the channel
west of it goes up on Metal4 into the bank's lower edge, onto the bank's
Metal4 supply pin, and no route that the router finds avoids it. Neither
trial goes into the flow. The candidates are at the net's topology (its
repair buffers stand below the bank and in the channel beside it, so the
global route takes the bank) or a Metal4 blockage over the banks' edge
supply pins; neither has been tried.


The respin in run24's make signoff
==================================

``make signoff`` went on to the respin on run24's finished layout (build
``/var/cache/kdsp-run24/respin``): respin synthesis pass; the east change's
script derived 12 targets in ``u_dmem/`` (11 observation points left to the
flag change, as designed), the flag's 4 targets with 0 points left; each
script found all 211,326 cells with their masters and places unchanged. The
east change's route took 11.7 min and the flag's 10.9 min (14 threads,
beside the trials), and each ended with 5 violations: the base's short of
``u_imem/net12818`` (2 in the router's count) and 3 new shorts of the
patched net ``u_dmem/held_write`` against VSS, then VDD. The respin scripts
do not route the nets of violations again. The respin's finish stage read
-3.641 ns of setup at the slow corner (TNS -2,461 ns, 2,873 endpoints) on
its extraction, against the base's -1.690 ns, and the base's hold misses
(-0.038 ns slow, -0.0003 ns fast). The change costs 1.95 ns here (0.71 ns
on run22's layout). The respin's sign-off run gives the same -3.641 ns
(2,873 of 16,879 endpoints), worst from ``u_core_a/dreq_valid`` to
``u_east/granted_q``: the east stream's grant now waits on the cores' bank
requests, which cross the die; the base's worst path ends at the same
register, from the scrubber's request index. The respin's sign-off verdict is
SIGNOFF FAIL, 24 checks passed (DRC among them, 0 markers, 2,594 s):
routing and LVS fail on the shorts, antenna, slack and electrical are
open, and ``record`` errors because ``make signoff`` runs the respin's
sign-off without ``--record`` and runs/signoff.csv has no respin row. The
respin's own checks after its sign-off (layer comparison among them) had
not finished when this record was written.

Trial of the registered syndrome (run25p)
==========================================

Commit 1fe2b1f (the registered syndrome) and commit 6a9dd97's change to the
detailed-placement stage (the second round's chains removed as well) were
built from a clone in ``/var/cache/kdsp-run25p`` at 2 threads, from
synthesis to the repair on the global routes, beside run24's route and
sign-off. Its synthesis has 65,953 cells, buffers and ties aside (run24:
66,279). The same stage figures, with sign-off's corner capacitances:

.. list-table:: Setup at the slow corner, clk, ns (TNS)
   :header-rows: 1

   * - Stage
     - Run24 (64d0e0a)
     - Run25p (1fe2b1f and the stage change)
   * - repair stage, end
     - -1.265 (-2,147)
     - -0.934 (-1,359)
   * - detailed placement: first legalization, after the first round,
       end
     - -1.944 (-2,405), -1.607 (-2,119), -2.136 (-1,146)
     - -1.310 (-1,544), -1.153 (-1,225), -0.441 (-273)
   * - tree stage: after the tree, end with hold met
     - -2.574 (-1,785), -1.394 (-1,658)
     - -1.670 (-1,534), -0.729 (-395)
   * - global routes
     - -2.288 (-2,465)
     - -1.799 (-1,117)
   * - repair on the global routes: after the setup repair, end with hold
       met
     - -1.268 (-1,941), -1.516 (-2,193)
     - -0.681 (-774), -1.051 (-1,073)
   * - register skew, slow: end of tree stage, global routes, their repair
     - 0.709, 0.593, 0.543
     - 0.410, 0.419, 0.373

The second round of the detailed-placement stage removed 405 chain cells.
No class of the load word is left among the worst: the skew-path report on
run25p's ``5_1_grt_repair.odb`` (placement estimates) starts at
``u_core_b/ex_select_b_q`` into ``redirect_target_q`` (7 endpoints,
-1.051 ns); the largest classes are ``u_core_a/wb_funct3_q`` into core b's
register file (379 endpoints, -0.886 ns, the load's byte select), the
resync state copies into the register files (300 to 480 endpoints each,
-0.79 ns) and ``u_core_b/load_syndrome_q`` into core a's register file (180
endpoints, -0.788 ns). The legalization inside the repair on the global
routes still costs 0.37 ns (-0.681 to -1.051 ns). Run25p was not routed, so
these figures are estimates on global routes and placement; a full run of
commit 1fe2b1f or later is the next step.
