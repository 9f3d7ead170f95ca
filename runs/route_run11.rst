==========================================================
Run11: rebuffer chains, clock nets without rules, channels
==========================================================

Run11 took run10's detailed placement (RTL b5f5401, placement stages of
commit 2d4d254, which differ from later commits only by a tie-cell option
that changed nothing) through the clock tree stage of commit b4438c9 and the
global route stage of commit 8f0d795, 8 threads for the tree and 4 for the
route. Slack is at the slow corner with OCV and the specification's
uncertainty, hold at the fast corner.

Rebuffer chains after the tree
==============================

The worst path of run10's tree database started at
``u_core_b/u_fetch.count_q[1]`` and ended at a fetch-buffer word of the same
core, 8.0 ns of data path, 3.3 ns of it in a string of 24 single-load
``sg13g2_buf_1`` rebuffer cells that the second setup round had left::

     1    0.171    8.525 ^ u_core_b/rebuffer22603/X (sg13g2_buf_1)
     1    0.189    8.714 ^ u_core_b/rebuffer22602/X (sg13g2_buf_1)
   ...
     1    0.153   11.569 ^ u_core_b/rebuffer22189/X (sg13g2_buf_1)
                 -1.562   slack (VIOLATED)

The stage removed such chains only after its first round. On a copy of
run10's ``4_1_cts.odb``, removing the 92 chained cells took setup from -1.562
to -0.846 ns, and one more repair round with chain removal reached -0.470 ns
(-0.671 ns after legalization and hold repair). The tree stage now removes
the chains after both rounds (commit b4438c9). The same commit also reads the
clocks before estimating wires, as the clock report already did (commit
7afebad), so run11's repair worked on the arrivals that the stage reports.

.. list-table::
   :header-rows: 1

   * - Step
     - run10
     - run11
   * - clk setup after the tree (ns)
     - -1.391 / -1,364
     - -1.391 / -1,364
   * - After the first round and legalization (ns)
     - not recorded
     - -0.942 / -702
   * - After the tree stage (ns)
     - -1.562 / -346 (1,950 endpoints)
     - -0.846 / -344 (2,026 endpoints)
   * - clk hold after the stage, slow / fast (ns)
     - +0.050 / +0.025
     - +0.050 / +0.025
   * - Chained rebuffer cells removed, first / second round
     - 92 / none
     - 494 / 92
   * - Hold buffers
     - not recorded
     - 480
   * - Last legalization, total / largest move (um)
     - 127,921 / 321
     - 124,633 / 321
   * - clk register skew, slow / fast (ns)
     - 0.737 / 0.475
     - 0.737 / 0.475

The tree itself is the same as run10's. The worst path after the stage runs
from ``u_core_c/redirect_target_q[11]`` in the east core to
``u_imem/fetch_block``, the voted fetch address into instruction memory, and
the clock takes 0.84 ns of the path's -0.846 ns: the launching register sees
the edge at 4.249 ns, the capturing one at 3.406 ns.

Global route
============

With its clock nets under non-default rules, the global router dropped the
rule on a congested clock net and then began its extra iterations again. On
run10's tree database it did so 15 times in 20 minutes without ending. With
the rules cleared, 4 extra iterations took 75 s and left 1,317 overflows, 623
of them in grid cells over banks. The tree is now built without
non-default rules (``-apply_ndr none``, commit b4438c9).

A trial of 60 extra iterations on run10's database with the rules cleared
left 313 overflows (Metal3 21, Metal4 215, Metal5 77): 223 in gcells over
banks, on 78 nets, and 90 in IMEM's channel between its rows and at the
channel's east end beside the host port's corner. The nets that cross a bank
are the host port's write data and read data to instruction memory, clock
branches to the capture registers in the channel, and nets from the east
core up into the channel. In run11's tree database the channel between the
IMEM rows held 953 cells of the host port, 1,034 of IMEM, 719 of DMEM and 419
tie cells, 38% of its area.

Three runs of the global route stage on run11's tree database tried to give
the router more of the channels' tracks with
``set_global_routing_region_adjustment`` over each channel between the rows
of banks (commit 8f0d795, 4 threads each):

.. list-table::
   :header-rows: 1

   * - Layer adjustments, channel adjustments (Metal2 and Metal3 / Metal4 and
       Metal5)
     - Result after the stage's extra iterations
   * - 0.5 / 0.4 / 0.1, channel 0.3 / 0.0
     - 1,725 overflows, 91 iterations, 110 min
   * - 0.5 / 0.4 / 0.1, channel 0.1 / 0.0
     - 1,378 overflows, 91 iterations, 110 min
   * - 0.4 / 0.3 / 0.05, channel 0.0 / 0.0
     - 529 overflows, 100 iterations, 68 min (407 of them over banks, on
       125 nets)

The region adjustments did not do what their name says. The router's
resource table read 31.8 million derated resources on Metal2 and 22.1
million on Metal4, against 0.36 and 0.66 million without them, and fewer on
Metal3 and Metal5 than the layer adjustments alone give::

  Layer     Direction    Resources     Resources    Reduction (%)
  Metal2     Vertical       754354      31794528          -4114.80%
  Metal3     Horizontal     909213        501748          44.82%
  Metal4     Vertical       762136      22143090          -2805.40%
  Metal5     Horizontal     983979        850148          13.60%

The region adjustments were taken out again (commit 5a83aff). No global route
of run11 without overflow exists, so run11 was not routed in detail.

Run12: shared tie cells
=======================

Synthesis leaves a tie cell on every tied pin: 7,105 ``sg13g2_tiehi``, most
of them on the reset pins of flops that have no reset, and 1,041
``sg13g2_tielo``, many on the banks' test and mask pins, 419 of them in the
channel between the IMEM rows. The global placement stage now lets the loads
of one group within a 40 um square share one tie cell at their centre, up to
the fanout limit of 8 (commit fa458f6). Run12 took the whole flow from the
floorplan with that change (4 threads, tree stage of commit b4438c9):

.. list-table::
   :header-rows: 1

   * - Item
     - run10
     - run12
   * - Tie cells after placement
     - 8,146
     - 1,629 (1,476 high, 153 low)
   * - clk setup after the placement stages (ns)
     - -0.026 / -1.049
     - -0.052 / -0.964
   * - clk setup after the tree stage (ns)
     - -1.562 / -346
     - -0.755 / -397 (2,129 endpoints)
   * - clk hold after the tree stage, slow / fast (ns)
     - +0.050 / +0.025
     - +0.014 / +0.041
   * - clk register skew after the tree stage, slow (ns)
     - 0.737
     - 0.731
   * - Global route stage (100 extra iterations at most)
     - not finished
     - 258 overflows after 86 iterations, 48 min, 225 of them over the
       IMEM banks' east column on 73 nets; -6.085 ns on the global routes

The worst path on run12's global routes ends at a data input of DMEM bank
3, where one gate drives 0.90 pF of global route (2.59 ns, and 4.40 ns in
the buffer after it), a detour around the congested channel. Shared tie
cells alone did not clear the channel.

Run13: a region for each channel
================================

Run13 (commit 31d8cfe, 8 threads, from the floorplan) keeps the channel
between each memory's rows for the cells on nets of one outer bank alone,
by an exclusive region over the channel: 436 cells for IMEM and 514 for DMEM
at the floorplan, tie cells included. The host port, DMEM and the rest of
IMEM must then place their cells in the strips, the gap and the host's
corner.

A trial global route of run13's ``3_4_repair.odb`` (2 threads on a copy, the
stage's adjustments) had no overflow after 23 extra iterations, in about 8 min. On
run13's detailed placement, setup was -0.313 ns (TNS -101 ns) with ideal
clocks, hold -0.105 ns, and the placed-design check passed 74 of 74 items
(utilization 51.97% at the floorplan, 56.29% after detailed placement).

Run13's tree stage (commit b4438c9's tree stage, 8 threads) ended at -2.617
ns (TNS -885 ns, 2,476 endpoints), hold +0.032 ns slow and +0.037 ns fast,
with 921 hold buffers, a register skew of 0.558 ns slow and 0.364 ns fast,
and the SRAMs' clock pins within -0.202 to +0.107 ns of the registers' mean.
The second setup round had reached -0.537 ns before the hold buffers and the
last legalization. The worst path runs through the IMEM scrubber's check-bit
logic, from ``u_imem/u_scrub.req_wdata[8]`` to ``req_wdata[34]``: 20
``sg13g2_nand2_1`` and similar gates at about 0.4 ns each, each driving 0.02
to 0.05 pF of wire. The drivers of the outer banks' inputs sit in the
channel's region, while the logic in front of them may not enter it and
spreads along the channel's mouths. Of the 161 endpoints below -0.6 ns, 114
are inside core A and 23 inside IMEM.

A further setup round after the hold repair, with chain removal, hold repair
and legalization, was tried on a copy of the stage's database (8 threads,
6 min): it reached -0.489 ns before legalization and -2.000 ns (TNS -782 ns)
after it, with hold +0.049 ns fast. It is not part of the flow, and run13 was
routed from the stage's own database.

.. image:: placement_run13.png

The picture of run13's detailed placement (``make image``) shows both
channels between the rows of banks sparsely used, most of their cells near
the gap, and the host port, DMEM and IMEM logic in the strips, the gap and
the host's corner.

Run13's global route after the tree
====================================

A trial of 12 extra iterations on a copy of run13's tree database (2
threads) left 888 overflows (Metal3 114, Metal4 417, Metal5 332). They moved
from the IMEM channel to the gap between the inner IMEM banks and the north
strip below it (x = 1,000 to 1,600 um, y = 1,000 to 1,200 um): 414 of them in
gcells over the inner banks beside the gap, on 117 nets of IMEM's capture
flops, read data and address and the host port's write data, and about 290
horizontal overflows in the strip. The logic that had filled the channel now
sits in the strip and the gap, and the outer banks' nets and the clock
branches to the capture flops pass the same 160 um gap. The stage's own
global route of run13 (4 threads, 100 extra iterations at most) and one of
the further repaired copy described above had not ended when this record was
written.

Run14 (commit 1ae0c0a) started again from the floorplan with only the flops
and tie cells of those nets in the channel regions (412 cells in each), so
that the gates in front of the banks' inputs can sit with the logic ahead of
them. It had not reached the clock tree when this record was written.

Not covered
===========

- No global route after the clock tree ended without overflow, so run11 to
  run13 have no detailed route, GDS, DRC, LVS, antenna check, drop analysis
  or full sign-off run, and the hand-off views and ``make signoff`` have not
  run on a routed design.
- The scan shift simulation was not run on the stitched databases of run11
  to run13. Run11 reused run10's stitched database.
- The global router prints no overflow between its extra iterations, so the
  trials above give the state only at their ends.
