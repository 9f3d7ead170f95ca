===========================================================
Run14 to run17: the first clean global route after the tree
===========================================================

Slack is at the slow corner with OCV and the specification's uncertainty, hold
at the fast corner, on estimated wires unless a line says global routes or
extraction. Runs 14 to 16 use the RTL of commit b5f5401.

Run14: flops and tie cells in the channel regions
=================================================

Run14 took the stages of commit 1ae0c0a from the floorplan (8 threads up to
the placement, 4 from the repair stage on): only the flops and tie cells on
the outer banks' nets join the channel regions between each memory's rows, so
that the gates in front of the banks' inputs sit with the logic ahead of them.

.. list-table::
   :header-rows: 1

   * - Item
     - run13 (31d8cfe)
     - run14 (1ae0c0a)
   * - Setup after the repair stage (ns)
     - not recorded
     - -1.141 (TNS -746)
   * - Setup after detailed placement, ideal clocks (ns)
     - -0.313 (TNS -101)
     - -0.259 (TNS -6.2)
   * - Setup after the tree stage (ns)
     - -2.617 (TNS -885)
     - -1.472 (TNS -988, 2,774 endpoints)
   * - Hold after the tree stage, slow / fast (ns)
     - +0.032 / +0.037
     - +0.038 / +0.024
   * - clk register skew after the tree stage, slow / fast (ns)
     - 0.558 / 0.364
     - 0.500 / 0.355
   * - Largest move in the tree stage's last legalization
     - 320.5 um
     - 324.3 um

Global-route adjustments
========================

Three trial global routes of run13's tree database (``4_1_cts_stage.odb``, 2
threads each, 12 extra iterations) compared the layer adjustments, Metal2 /
Metal3 / Metal4 and Metal5:

.. list-table::
   :header-rows: 1

   * - Adjustments
     - Overflow after 12 extra iterations
   * - 0.5 / 0.4 / 0.1 (the stage's until commit 20c55c4)
     - 888 (Metal3 114, Metal4 417, Metal5 332)
   * - 0.5 / 0.3 / 0.05
     - 221
   * - 0.4 / 0.25 / 0.0
     - 23

Metal4 and Metal5 need no reserve for pin access, and Metal5 is the only
layer across a bank. The flow takes 0.4, 0.25 and 0.0 (commit 20c55c4).
The first two trials of this series were run with the adjustments set in the
environment, which ``flow/config.mk`` overrides, and gave the old figure; they
were run again with the values on make's command line.

Run14's global route
====================

Run14's global route stage (stages of 1ae0c0a, the adjustments above on
make's command line, 8 threads) ended without overflow after 17 extra
iterations in 5 min, the first global route after a tree without overflow on
this design::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          449020        221322           49.29%             0 /  0 /  0
  Metal3          649340        338354           52.11%             0 /  0 /  0
  Metal4          762136        164771           21.62%             0 /  0 /  0
  Metal5          983979        238891           24.28%             0 /  0 /  0
  Total          2844475        963338           33.87%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 8788428 um

On the global routes, clk setup was -2.296 ns (TNS -2,678 ns, 3,616
endpoints), hold -0.241 ns slow and -0.156 ns fast (238 endpoints), and the
clk register skew 0.923 ns slow and 0.413 ns fast. The failing paths by
structure (``scripts/report_timing.tcl`` with global-route parasitics and
propagated clocks, worst of each group):

.. list-table::
   :header-rows: 1

   * - Worst (ns)
     - Endpoints
     - Start and end
   * - -2.296
     - 1
     - ``u_host/u_regs.host_addr`` to IMEM bank 1 ``A_REN``
   * - -2.288
     - 36
     - ``u_dmem/u_rmw.writeback`` to DMEM bank 0 ``A_DIN``
   * - -1.870
     - 96
     - ``u_fetch.count_q`` to ``ex_op_b_q`` in each core
   * - -1.861
     - 351
     - ``u_fetch.count_q`` to the fetch buffer's words in each core
   * - -1.543
     - 1
     - ``u_resync/u_run/copy_b_q`` to IMEM bank 2 ``A_WEN``
   * - -1.501
     - 58
     - ``mem_valid_q`` to the multiplier's partial products in each core
   * - -1.237
     - 480
     - ``u_resync/u_state/copy_a_q`` to the cores' register files

The congestion map of the global routes (``5_1_grt_congestion.png`` of the
stage) is highest over core B and the strips at the middle of the die.

The strips beside the memory blocks
===================================

Run13's worst path after the tree ran through the IMEM scrubber's check-bit
gates, which alternated between two clusters about 220 um apart in the north
strip (x = 1,200 to 1,270 um and 1,410 to 1,470 um), with hops of 150 to 260
um between successive gates. The cell area in 40 x 25 um bins (a probe on
run13's databases) shows why:

.. list-table::
   :header-rows: 1

   * - Stage of run13
     - North strip, x = 900 to 1,700 um
     - South strip, same x
   * - Global placement (``3_1_place``)
     - 40 to 95%, most bins 50 to 70%
     - 20 to 90%, most bins 50 to 70%
   * - Detailed placement after repair (``3_5_detail``)
     - 85 to 111% in the middle rows
     - not measured
   * - After the tree (``4_1_cts``)
     - not measured
     - 77 to 112% in the middle rows

Timing repair buffers the buses between the memories and the cores along the
strips, so the strips' middle filled up, and the legalizer spread the later
cells to both sides. The west end of the north strip and the north-west
corner (x = 20 to 480 um) held no cell at all. The fenced cores filled 57% of
their regions after global placement and 71% after the tree, with bins of up
to 126%.

The placement stage now reserves 40% of each strip between the ends of its
memory block with unconnected fixed cells during global placement, and the
placer's target density is 0.65 (commit 20c55c4). A placement blockage would
not serve: the global placer subtracts the blocked area of every blockage
from each fence's area as well (see ``route_run9.rst``).
