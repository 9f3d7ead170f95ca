=============================================================
Runs 9 and 10: aligned banks, wider gap, clock tree and routes
=============================================================

Run9 took the RTL of commit b5f5401 from synthesis (the netlist of run7d,
same sources) through a new floorplan, placement, the clock tree and global
route. The floorplan to detailed placement stages are those of commit
13c2e1f, the clock tree and global route stages those of commit 51ac697.
Every stage ran with 8 threads (``make detail``, then ``make grt``, with
``BUILD`` set to the run's folder). Slack is at the slow corner with OCV and
the specification's uncertainty, hold at the fast corner.

Floorplan
=========

run7d's trial global route had left 2,223 overflows, 1,708 of them in grid
cells over the banks. Nets of the outer banks crossed the inner banks
north-south, about 30 a grid column, and the pins of every bank sat in grid
cells that the bank covers in part, which the router takes as blocked. Run9
changed three things:

- Each bank's pin edge lies 0.8 um inside a 7.2 um grid cell of the router,
  so that the cell that holds the pins is mostly outside the bank (DMEM rows
  at y = 26.02 and 206.02 um, IMEM rows at 1,129.60 and 1,309.60 um).
- The gap between the inner banks, which drains the outer banks, is 160 um
  instead of 80 um.
- The strips between the memory blocks and the core fences are 88 um (south)
  and 72 um (north) instead of 80 and 60 um, since run8's legalization after
  the tree had moved strip cells up to 270 um along full strips.

The global placer subtracts the blocked part of every placement blockage
from each region's area, 59,464 um2 with the wider gap, and the first try
stopped at the west region with ``GPL-0301`` (130%). The stream regions are
now sized to their cells at 60% plus that area.

.. list-table::
   :header-rows: 1

   * - Item
     - run7d
     - run9
   * - Core fences
     - 741.60 x 661.50 um
     - 741.60 x 638.82 um
   * - Utilization after detailed placement
     - 57.7%
     - 57.7%
   * - Global route of the global placement (3_1_place)
     - not run
     - no overflow, 5.7 min at 4 threads
   * - clk setup after detailed placement, ideal clocks
     - -0.009 ns (TNS -0.009 ns)
     - -0.020 ns (TNS -0.028 ns)
   * - clk hold after detailed placement, ideal clocks
     - -0.103 ns
     - -0.131 ns

The placed-design check (``make check``) passed 70 of 70 on the stitched and
on the detailed-placement databases.

The check of commit a4d3dfc was used for both.

Clock tree
==========

The tree stage builds the trees, saves them as ``4_0_tree.odb``, repairs
setup, legalizes, repairs setup once more on the legal positions, repairs
hold at both corners with a 0.05 ns margin and legalizes again. A first try
with buffer removal allowed removed and inserted the same buffers on
``u_dmem/u_request.dmem_wait_a`` for over 3,000 iterations at -1.376 ns and
was stopped; the stage now repairs with ``-skip_buffer_removal``.

.. list-table::
   :header-rows: 1

   * - Step
     - clk setup WNS / TNS (ns)
     - clk hold slow / fast (ns)
   * - Tree built, delay buffers, legalized
     - -1.625 / -1,362
     - -0.673 / -0.544
   * - First repair and legalization
     - -0.940 / -511
     - -0.666 / -0.540
   * - Second setup repair, before legalization
     - -0.349 / -351 (endpoints)
     -
   * - Hold repair and legalization
     - -2.082 / -993 (2,546 endpoints)
     - +0.008 / +0.004

``fab_clk`` meets setup by 7.50 ns and hold by 0.048 ns at the fast corner.
The last legalization moved cells 238,755 um in all and up to 324 um. The
cells that moved furthest are the tie cells of IMEM bank 3's test and mask
pins and resync cells in the north strip under that bank, which the
legalizer pushed about 230 um east or up into the channel between the IMEM
rows. Each tied SRAM pin has a tie cell of its own in the pin row, and the
hold buffers on the banks' data inputs compete for the same rows.

Clock arrivals after repair, from ``report_clock_arrivals``::

  clock    sinks     corner  count   min_ns  mean_ns   max_ns  skew_ns
  clk      registers slow    8018    3.484    3.743    4.443    0.959
  clk      registers fast    8018    1.651    1.949    2.300    0.649
  clk      srams     slow       8    3.658    3.775    3.905    0.247
  clk      srams     fast       8    1.933    2.006    2.086    0.153
  fab_clk  registers slow     100    1.126    1.275    1.412    0.286
  fab_clk  registers fast     100    0.604    0.707    0.811    0.207

The worst paths after the tree end on the clock gates' enables. The tree
builder puts the 133 gates with the SRAMs on a tree of its own and then
delays the register tree (172 delay buffers, of which eight ``sg13g2_buf_16``
in front of the register tree, and six more that the stage adds), so a gate's
clock pin sees the edge about 1.4 ns before the registers that launch its
enable. The path to ``u_dmem/u_request.dmem_wait_a`` in ``4_0_tree.odb``
starts at ``u_core_c/dreq_valid`` in the east core and ends at the wait flag
of core A in the west, 7.18 ns from the clock pin of the launching flop
including 1.4 ns of buffered wire, with the capture clock 0.25 ns earlier
than the launch (one leaf buffer less and the derate on the branches below
``clkbuf_0_clk_regs``).

The clock report (``make clock-report`` on a copy of ``4_1_cts.odb``) first
read the registers of ``clk`` 1.25 ns earlier than the stage did (mean 2.492
ns, skew 0.653 ns at the slow corner), and so did a timing script built the
same way: hold -0.349 ns slow and -0.205 ns fast, setup -1.993 ns. Both
estimated the wires before propagating the clocks, and the estimate gives
the nets of an ideal clock no wires (``report_net`` on a leaf net read a wire
capacitance of 0.00 pF there and 0.02 pF in the stage). With the clocks
propagated first, as the stage does and the report now does (commit
7afebad), a fresh session on the saved database reads the stage's figures
exactly: setup -2.082 ns, hold +0.008 ns slow and +0.004 ns fast, register
skew 0.959 ns slow and 0.649 ns fast. The route stage's slack gate had the same
order and was corrected with it.

The clock report fails its 0.30 ns limit at both corners. The placed-design
check on the same database passed 72 of 73 items; ``spares/leaves`` failed
with 8 of the 16 spare flops of ``clk`` on nets of level 6 rather than on
leaves. Utilization was 51.97% at the floorplan and 61.97% after the tree.

Global route
============

The global router (FastRoute in OpenROAD 26Q2) blocks every one of its layers
over a macro, its top layer too. With Metal5 as its top layer, Metal5's
resources were 896,718 in run9's placement; without any supply wire they were
still 915,218, and with ``TopMetal1`` above Metal5 they were 1,043,787 (the
SRAM's LEF has no Metal5 shape). No route could therefore cross a bank
east-west, although the detailed router can use Metal5 there between the
supply straps, and the host port's nets to IMEM's logic overflowed around the
east banks. The global route stage now gives the router ``TopMetal1`` too,
with an adjustment of 1.0 (no capacity), which raised Metal5's resources to
983,979; the detailed router keeps to Metal2 to Metal5 by its own arguments.

Trial routes (``scripts/congestion.tcl`` and variants, 3 or 4 threads, on
copies of run9's databases):

.. list-table::
   :header-rows: 1

   * - Database, settings
     - Result
   * - ``3_1_place``, 0.65 / 0.5 / 0.15
     - no overflow, 5.7 min, -108.5 ns (no repair yet)
   * - ``3_5_detail``, 0.65 / 0.5 / 0.15
     - stopped at extra iteration 3 with ``GRT-0229`` (vertical edge usage
       65535 at grid cell 108, 156, beside IMEM bank 2's clock and enable
       pins)
   * - ``3_5_detail``, the same, 2 extra iterations
     - 7,314 overflows, -0.670 ns
   * - ``3_5_detail``, 0.5 / 0.4 / 0.1, 50 extra iterations
     - 1,560 overflows in IMEM's east column and the host's corner, 28 min,
       -4.779 ns
   * - ``3_5_detail``, 0.65 / 0.5 / 0.15 with ``TopMetal1``
     - stopped at extra iteration 2 with ``GRT-0229`` (grid cell 108, 174)
   * - ``3_5_detail``, CUGR (``-use_cugr``)
     - 12,168 wire overflows, 27 s
   * - ``4_1_cts``, 0.65 / 0.5 / 0.15 with ``TopMetal1``
     - 20,975 overflows after 2 extra iterations, 17,010 after 4

On the tree's database, 6,288 of the 17,010 overflows lie in the north strip
and the top rows of the fences (y = 990 to 1,130 um), on nets of the resync
controller (17,221 mentions in the report), IMEM, DMEM, the cores and the
repair buffers, and 6,940 are vertical crossings of banks. The tree, the
1,660 repair and hold cells and the last legalization's moves tripled the
overflow against the placement's.

.. image:: route_run9_cts.png

The picture of ``4_1_cts.odb`` (``make image``) shows the cause. The shared
units are packed into the strips beside the fences and into the channel
between the IMEM rows, while the corners west of both memory blocks stay
empty. The global placer pulls each unit towards the cores and fills the strip
up to its density target of 0.70, and the tree's buffers and the repair cells
then have no room there.

Run10: a wider north strip
==========================

Run10 repeated run9 from the floorplan with the stages of commit 2d4d254, 8
threads: a north strip of 100 um (the fences 612.36 um high), and global-route
adjustments of 0.5 on Metal2, 0.4 on Metal3 and 0.1 above. The same commit
also asked ``repair_tie_fanout`` for at most 16 loads a tie cell, which
inserted the same 1,041 ``sg13g2_tielo`` and 7,105 ``sg13g2_tiehi`` cells as
before, so the option was taken out again (commit 514a5f2).

.. list-table::
   :header-rows: 1

   * - Step
     - run9
     - run10
   * - clk setup after detailed placement, ideal clocks (ns)
     - -0.020 / -0.028
     - -0.026 / -1.049
   * - Gated against ungated registers before the stage's delay buffers (ns)
     - +0.556
     - +0.311
   * - clk setup after the tree (ns)
     - -1.625 / -1,362
     - -1.391 / -1,364
   * - clk setup after the tree stage (ns)
     - -2.082 / -993
     - -1.562 / -346 (1,950 endpoints)
   * - clk hold after the tree stage, slow / fast (ns)
     - +0.008 / +0.004
     - +0.050 / +0.025
   * - clk register skew, slow / fast (ns)
     - 0.959 / 0.649
     - 0.737 / 0.475
   * - Last legalization, total / largest move (um)
     - 238,755 / 324
     - 127,921 / 321
   * - Trial global route of the tree's database, after 2 extra iterations
     - 20,975 overflows
     - 7,556 overflows, 5,100 of them in one grid column over DMEM bank 3
       (x = 1,648.8 um), on two nets
   * - The same after 4 extra iterations
     - 17,010 overflows
     - 1,141 overflows (Metal2 36, Metal3 73, Metal4 809, Metal5 223), 837 of
       them vertical crossings of banks, most in IMEM's east column and its
       gap; -2.240 ns (TNS -396 ns) on the global routes

The north strip no longer overflows in run10's trial. The one column over
DMEM bank 3 read about 300 overflows an edge for two nets after two
iterations and 6 after four, which no real demand explains; it looks like the
state that ``GRT-0229`` stops on. A trial
route of run10's detailed placement with the stage's settings stopped with
``GRT-0229`` at its sixth extra iteration (grid cell 176, 158, inside IMEM
bank 3 above its pin row).

.. image:: route_run10_cts.png

With the wider north strip the shared units spread into a taller band under
the IMEM block, and the corners west of the memory blocks are still empty.
The placed-design check on run10's ``4_1_cts.odb`` (commit 757c48f) passed 72
of 73 items; ``spares/leaves`` failed with 9 spare flops of ``clk`` off the
leaves. Utilization was 61.80% after the tree. The clock report read
registers of ``clk`` at 3.356 to 4.093 ns at the slow corner (skew 0.737 ns)
and failed its limit.

Not covered
===========

- The stages' own global routes (100 extra iterations a round) did not finish.
  Run10's ended its first round with overflow after about an hour at 8
  threads, took the non-default rule off one clock net and began a second
  round; run9's was at its 62nd iteration of the first round after more than
  three hours. Neither wrote ``5_1_grt.odb``, and the overflow figures above
  come from the trials on copies of the tree databases.
- No detailed route, GDS, DRC, LVS, antenna check, drop analysis or full
  sign-off run exists, and the hand-off views and ``make signoff`` have not
  run on a routed design.
- The cause of ``GRT-0229`` inside FastRoute was not found; it appeared on
  the detailed-placement databases of both runs with the stage's settings
  and not on the tree databases so far.
- The scan shift simulation was not run on run9's or run10's stitched
  databases.
