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
