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
layer across a bank. The flow took 0.4, 0.25 and 0.0 (commit 20c55c4), and
run14 routed globally with them. Its detailed route then took 84 min for the
first pass and ended it with 142,573 violations (below). With the strips
reserved during placement (run17), a trial global route of the tree database
with 0.5, 0.4 and 0.1 (2 threads) ended without overflow after 16 extra
iterations, so the flow went back to those values, which leave the detailed
router more of Metal2 and Metal3 (commit c1c0d46).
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

Run14's antenna repair and detailed route
=========================================

The route stage had not run on this design before, and its first three
tries on run14's global routes (8 threads) each stopped:

.. list-table::
   :header-rows: 1

   * - Try
     - What stopped it
     - Change
   * - 1 (route stage of 8208b15)
     - ``repair_antennas`` found 268 violations on the global routes and
       fixed them with 242 diodes and 233 jumpers (route segments moved to a
       higher layer) in five rounds, 16 min; the incremental global route
       after the diodes' legalization then stopped with ``GRT-0116``
       (overflow)
     - diodes alone (``-diode_only``), and an overflow report after the
       incremental route that stops the stage (commit a967fd5)
   * - 2 (a967fd5)
     - five rounds of diodes (472, 176, 91, 63 and 60; 41 violations left
       on the global routes), 862 new cells, legalization moved one by
       205 um, the incremental global route ended without overflow; then
       ``detailed_route`` stopped on ``DRT-0509``: its layer options are
       deprecated
     - the antenna repair is a stage of its own (``flow/antennas.tcl``,
       ``5_1_antennas.odb``), and the detailed router takes its layers from
       ``set_routing_layers`` (commit e1e3685)
   * - 3 (e1e3685)
     - the antenna stage again (the same 862 diodes, 15 min), then the
       detailed route
     -

The third try's detailed route (90,044 components, 86,887 nets, 788,906
route guides, 8 threads) spent 7 min on pin access. Its first pass took 84
min and ended with 142,573 violations. The second pass was at 90% after 89
min with 122,683 violations when this record was written (11:22 UTC), and
the route had not ended; at that pace it would not have ended within the
hour. Run14 therefore has no routed database.

Run17's route
=============

Run17's stages after the tree ran from commit 7443e99's flow files with the
adjustments 0.5, 0.4 and 0.1 and the route bound of -3.0 ns (6 threads,
``make route`` with the tree database held by ``-o``):

.. list-table::
   :header-rows: 1

   * - Item
     - run14
     - run17
   * - Global route stage
     - 0.4 / 0.25 / 0.0: no overflow after 17 extra iterations, 5 min
     - 0.5 / 0.4 / 0.1: no overflow, 5.6 min
   * - Setup on the global routes (ns)
     - -2.296 (TNS -2,678)
     - -2.523 (TNS -2,781)
   * - Antenna stage
     - 268 violations, 862 diodes in five rounds, 41 left on the global
       routes
     - 219 violations, 551 diodes in five rounds, 18 left on the global
       routes
   * - Detailed route, first pass at 60%
     - 64,141 violations after 45 min (8 threads)
     - 27,879 violations after 39 min (6 threads)

Run17's first pass was at 60% when this record was written, and its route
had not ended either. The strips' reserve and the larger adjustments gave
the detailed router less than half the violations at the same point of its
first pass, at fewer threads.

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

Run15: strips reserved
======================

Run15 took the stages of commit d5f0a0e (the strip reserve, target density
0.65, the new adjustments, and a leaf buffer of its own for each spare flop
that the tree builder leaves on a branch) from the floorplan, 4 threads, on
run14's synthesis. Global placement held 2,662 reserve cells
(``sg13g2_inv_16``, one every 23.04 um in every strip row). After it, the
strips' middle held 20 to 55% of its area (x = 900 to 1,700 um), and the
displaced logic sat in the strips' ends, the north-west corner (60 to 76%
west of the IMEM block) and the gap.

.. list-table::
   :header-rows: 1

   * - Item
     - run14
     - run15
   * - Setup after the repair stage (ns)
     - -1.141 (TNS -746)
     - -0.540 (TNS -387)
   * - Setup after detailed placement, ideal clocks (ns)
     - -0.259 (TNS -6.2)
     - TNS -47.5, hold -0.253
   * - Setup after the tree stage (ns)
     - -1.472 (TNS -988)
     - -1.193 (TNS -1,451, 2,988 endpoints)
   * - Hold after the tree stage, slow / fast (ns)
     - +0.038 / +0.024
     - +0.068 / +0.031
   * - clk register skew after the tree stage, slow / fast (ns)
     - 0.500 / 0.355
     - 1.013 / 0.700
   * - Spare flops off the leaves after the tree
     - not counted
     - 8 given a leaf buffer each
   * - Global route stage
     - no overflow after 17 extra iterations, 5 min
     - no overflow after 9 extra iterations, 2.6 min
   * - Setup / hold on the global routes (ns)
     - -2.296 (TNS -2,678) / -0.156
     - -1.806 (TNS -3,038) / -0.143
   * - clk register skew on the global routes, slow (ns)
     - 0.923
     - 1.285

In run15 the tree builder clocked some registers of core C (latest
``u_core_c/minority_write_q[2]``) about 0.7 ns after the mean already before
the repairs, which accounts for the higher skew and part of the larger TNS.
Its cause was not looked into. Run15 was not routed in detail: run14's route
held the cores at the time, and run17 carries the synthesis fix below.

Sign-off's logic checks ahead of the route
==========================================

``signoff run --only logic`` on run13's tree database (``4_1_cts.odb`` linked
as the final database in a scratch build folder, 4 threads) was the first run
of these checks on a placed netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run13's tree
     - Cause and change
   * - size
     - pass, 2 of 2
     -
   * - equiv
     - pass, 6 of 6, 108 s
     -
   * - structure
     - fail, 5 of 6: ``ahb_htrans[0]`` unread
     - HTRANS[0] tells SEQ from NONSEQ, and the slave takes both alike; listed
       under ``[[allow]]`` with that reason (commit 2350c60)
   * - crossings
     - fail, 2 of 4: 250 crossings in ``func`` and 245 in ``capture`` with no
       ``[[crossing]]`` entry
     - the configuration listed none; seven entries now give the host port's
       handshake (two reset pins, three synchronizer groups, two groups of
       held data as ``qualified``), and the check passed 11 of 11 on the same
       database (commit 2350c60)
   * - rtl
     - fail, 5 of 6, 760 s: 966 of 8,115 registers' next states differ from
       the RTL
     - Yosys's FSM pass had recoded each core's 4-bit ``ex_csr_index_q`` as
       13 one-hot flops (``ex_csr_index_q[1]`` to ``[13]`` in the netlist),
       which have no partner in the RTL. ``flow/synth_keep.tcl`` now sets
       ``fsm_encoding`` to ``none`` on every wire (commit 2350c60)

Run16 is that synthesis (commit 2350c60, 2 threads, 12 min): 67,082 cells
without buffers and ties (66,633 before), 8,062 flops, and
``ex_csr_index_q[0]`` to ``[3]`` in every core. ``signoff run --only
rtl,size`` with its netlist as the final one passed rtl 6 of 6 in 128 s.
Runs 14 and 15 carry the old synthesis, so the rtl check fails on them.

Run17 takes run16's synthesis through the stages of commit 2350c60 (the
strip reserve, the new adjustments, the spare flops' leaves), 4 threads.

.. image:: route_run14_antennas.png

Run14 after the antenna repair on its global routes (``make image`` on
``5_1_antennas.odb``): the cores in their fences, the host port north-east,
the stream engines in the southern corners, IMEM and DMEM logic in the
strips, the gaps and the channels between the rows of banks.

.. image:: route_run14_congestion.png

The router's congestion map of run14's global routes (``5_1_grt_congestion.png``,
scaled down).

Other checks run on these databases
===================================

- ``make scan-sim`` on run14's tree database (``SCAN_DB`` set to
  ``4_1_cts.odb``): SCAN SHIFT PASS, all eight chains.
- ``make check`` on run17's tree database: 75 of 75, utilization 51.99% at
  the floorplan and 60.43% after the tree, all 20 spare flops on tree leaves.
- ``make clock-report`` on run17's tree database: FAIL, register skew 0.664
  ns slow and 0.368 ns fast against 0.30 ns.
- ``signoff run --only gatesim`` with run13's tree netlist as the final one:
  24 of 24 in 278 s.
- To learn the deck checks' run time, ``signoff run --only drc,lvs`` ran on a
  GDS streamed from run14's global-route database with filler cells, without
  detailed routes (4 jobs): lvs ended in 1,528 s and failed on the 86,806
  unrouted nets, as it must there; two of the DRC's rule decks ended in 844 s
  and 1,650 s, and the run was stopped after 40 min to free the cores for
  run17's route. Neither result judges the design.

Not covered
===========

- No detailed route ended, so runs 14 to 17 have no routed database, GDS,
  DRC, LVS, antenna check on detailed routes, drop analysis, hand-off views
  or full sign-off run in any mode or corner.
- No ECO stage for hold or setup on a routed database exists yet.
- The cause of run15's late core-C registers after the tree, and of the
  higher register skew on global routes (0.9 to 1.3 ns against 0.5 to 1.0 ns
  on placement estimates), was not looked into.
- The scan shift simulation was not run on runs 15 and 17.
