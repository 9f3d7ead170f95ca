=====================================================
Run20: the first closure run, and run21b's placement
=====================================================

Slack is at the slow corner with OCV and the specification's uncertainty,
hold at the fast corner unless a line says slow, on placement estimates
unless a line says global routes. Run20 rebuilt every stage from the
sources, in one build folder, at these commits:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Threads
   * - synthesis to detailed placement
     - 22d3879
     - 6
   * - clock tree and global route
     - 1a46ddb
     - 8
   * - repair on the global routes and antenna repair
     - 84be722
     - 6
   * - detailed route
     - e8a33d2
     - 10

What changed since run18
========================

- RTL: the fetch buffer's fill count as a thermometer code, kept copies of
  high fan-out registers, the stream engines' grant paths registered a cycle
  ahead, one-hot bank selects (runs/rtl_fanout.rst). With the DMEM bank
  arbiters and the host's register block kept as modules for the respin,
  ``make cells`` counts 66,355 cells, buffers and ties aside (67,082 in
  run18), and 8,156 flops; CI's synthesis of commit 44ab2ef gave the same
  netlist.
- The outline is fixed at 2,322.24 x 1,451.52 um. The starting utilization
  of this netlist is 51.90%.
- Every used SRAM output drives one buffer in front of its pin
  (``flow/sram_outputs.tcl``, runs/route_grt_repair.rst).
- The mouths of the two bank gaps, 120 um to each side of the gap and 36 um
  in front of the inner banks' pins, are held at 60% by reserve cells during
  global placement, against 40% for the rest of the strips. A partial
  placement blockage was tried first and stopped the placer, which counted
  its blocked area against the IMEM channel region too (GPL-0301, 187%).
- Spare flops beside the host's register block and a NOR-rich spare cluster
  beside each DMEM bank's enable driver, for the respin
  (runs/respin_patches.rst); spare area 2.76% of the cells.
- The clock tree of ``flow/clock_tree.tcl`` at commit e895a26
  (runs/clock_tree_run19.rst), in place of the tree builder.
- The repair stage on the global routes (``flow/grt_repair.tcl``).
- Antenna diodes beside a core's input may join that core's fence.

Results by stage
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Run18
     - Run20
   * - repair stage, before legalization
     - -0.517
     - -0.817
   * - detailed placement, first legalization
     - -1.709
     - -2.618
   * - detailed placement, end
     - -0.200
     - -1.039
   * - after the tree
     - -1.562
     - -1.345
   * - end of the tree stage
     - -1.834 (hold -0.199 slow)
     - -1.388 (hold +0.048)
   * - global routes
     - -2.543
     - -2.567
   * - repair on the global routes, before its legalization
     - not run
     - -1.089
   * - repair on the global routes, end
     - not run
     - -1.557 (TNS -1,967 ns, hold -0.103 ns)

The tree took the end of the tree stage from -1.834 to -1.388 ns with hold
met, but the placement came out 0.84 ns worse than run18's, and on the global
routes run20 stood where run18 did. The new stage on the global routes took
it to -1.557 ns, and its one legalization cost 0.47 ns of that.

The layout after the antenna stage is in ``closure_run20_layout.png`` and
the global router's congestion map in ``closure_run20_congestion.png``
(written by the global route stage, scaled to 800 pixels). The congestion
still centres on ``u_core_b``'s fence, which the buses between the memories
and all three cores cross, and on the strips in front of the inner banks.

Clock
=====

.. list-table:: Clock arrivals at the slow corner (ns)
   :header-rows: 1

   * - Sinks
     - End of the tree stage, mean and skew
     - Global routes, mean and skew
   * - ``clk`` registers (8,080)
     - 2.248, 0.617
     - 2.138, 0.714
   * - ``clk`` clock gates (133)
     - 1.675, 0.411
     - 1.524, 0.502
   * - ``clk`` SRAM pins (8)
     - 2.180, 0.278
     - 2.128, 0.410
   * - ``fab_clk`` registers (100)
     - 1.400, 0.488
     - 1.325

The insertion is about 2.1 ns against run18's 3.6 to 4.3 ns, and 0.569 ns of
it (27%) is common to all registers. Register skew misses the clock report's
0.30 ns: the latest registers are DMEM's capture registers behind the bank 2
gate, and the earliest ``u_imem/host_ack``. This run used the tree script
before its SRAM pins were counted in the balancing (commit 5f542cb), which
brought run19d's skew on the global routes to 0.314 ns on run18's placement.
The ``fab_clk`` skew comes from the fabric reset synchronizer, whose two flops
sat beside their pin 1,300 um from the host port; commit f211dff puts them in
the host region for the next run.

Legalization
============

Each legalization after a repair gives back much of what the repair gained:
-0.817 to -2.618 ns in the detail stage, -1.089 to -1.557 ns on the global
routes, and in run18's tree stage -0.769 to -1.260 ns
(``runs/trial_cts_legalize.tcl`` on run18's ``4_0_tree.odb``: 376 new cells,
2,109 old cells moved, 8 um on average and up to 168 um). Two causes were
found.

Cells pushed out of the fences pile up on their edges.
``runs/trial_bin_density.tcl`` counted the cell area in 20 um bins of run20's
``3_4_repair.odb``, where the repair stage has pushed 1,876 new cells that
serve more than one core out of the fences and has not yet legalized: 118
bins are over 100%, the worst at 332% on the south edge of ``u_core_b``'s
fence in front of the DMEM gap, and the legalizer then moved 112 cells more
than 30 um in that 100 um tile alone.

The fences are packed tighter than the target density. The global placer
counts the blocked area of every soft and partial placement blockage against
each region, wherever the blockage lies. With the two gaps and the two
channels between the fences it took 59,166 um2 off each core fence, and it
raised the fences' target density from 0.65 to 0.76 and 0.77::

  [INFO GPL-0017] Fixed instances area:        59165.770 um^2
  [INFO GPL-0019] Utilization:                    75.491 %
  [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
  Automatically adjusting to uniform density 0.7600.

Run21b holds these blockages by reserve cells during global placement
instead, which count against no region (fences at 65.7 to 66.2%, target
density 0.66 and 0.67), keeps ``sg13g2_buf_1`` out of every repair, and uses
the final tree script (commit 8ae4c5c of its branch, merged as 44ab2ef). It
started from run20's synthesis, with 4 threads. Its placer first stopped on
divergence in the nearly empty memory channel regions (GPL-0307, also with
``-disable_revert_if_diverge``), and placed with a step bound
(``-max_phi_coef``) of 1.0.

.. list-table:: Run21b against run20 (slow corner, ns)
   :header-rows: 1

   * - Stage
     - Run20
     - Run21b
   * - repair stage, before legalization
     - -0.817 (TNS -827)
     - -0.228 (TNS -178)
   * - detailed placement, first legalization
     - -2.618
     - -0.613
   * - detailed placement, end
     - -1.039 (TNS -822)
     - -0.227 (TNS -13.5)
   * - after the tree
     - -1.345
     - -1.066
   * - end of the tree stage
     - -1.388 (TNS -1,734)
     - -0.454 (TNS -289), hold met
   * - global routes
     - -2.567 (TNS -2,685)
     - -1.456 (TNS -861), hold -0.013
   * - repair on the global routes, before its legalization
     - -1.089
     - -0.421 (TNS -346)
   * - repair on the global routes, end
     - -1.557 (TNS -1,967), hold -0.103
     - -0.715 (TNS -773), hold +0.039, 8 slew violations (165 before)
   * - register skew, end of the tree stage and global routes
     - 0.617, 0.714
     - 0.409, 0.371
   * - register insertion, mean on global routes
     - 2.138
     - 2.018

The first legalization of the detail stage now costs 0.39 ns instead of
1.80 ns, and the stage ends 0.81 ns better than run20. The repair stage still
pushed 1,858 new cells out of the fences. The gap between the end of the tree
stage and the global routes is still 1.0 ns. The repair on the global routes
reached -0.421 ns, and its one legalization (236 new cells moved 8.0 um on
average, 1,096 old cells 4.0 um) took it to -0.715 ns. Its worst path then
runs from ``u_core_c/load_word_q[25]`` to ``u_core_a``'s register file row 3,
the vote of the loaded word between the two outer cores, whose fences are
798.7 um apart (9.473 ns of arrival). Run21b's antenna stage then put 529
diodes in five rounds on its global routes (200 violations in the first
round, 26 after the fifth), and wrote ``5_1_antennas.odb``; its detailed
route has not run.

``make skew-paths`` on run21b's repaired global routes groups the failing
paths by their registers::

  worst_ns  paths launch_ns capture_ns  skew_ns  group
    -0.715    480     2.079      2.024   -0.055  u_core_c/load_word_q[*] -> u_core_a/u_regfile.g_row[*].value_q[*]
    -0.702      1     2.201      1.472   -0.729  u_core_c/ex_select_b_q[*] -> u_core_c/u_csr.u_mepc_gate.u_cell/GATE
    -0.657     19     2.201      2.052   -0.148  u_core_c/ex_select_b_q[*] -> u_core_c/u_lane0.product_sum_q[*]
    -0.640     15     2.079      1.449   -0.630  u_core_c/load_word_q[*] -> u_core_a/u_regfile.g_row[*].u_gate.u_cell/GATE
    -0.599    480     2.079      2.057   -0.022  u_core_c/load_word_q[*] -> u_core_b/u_regfile.g_row[*].value_q[*]
    -0.553    480     2.038      2.087   +0.049  u_core_a/load_word_q[*] -> u_core_c/u_regfile.g_row[*].value_q[*]

The clock no longer decides these paths: launch and capture arrive within
0.06 ns of each other, except at clock gates, which are clocked 0.55 to 0.75
ns before their registers. The largest class is the vote of the loaded word
from the other two cores into each core's register file, which crosses up to
800 um between the outer cores in one cycle; the next is the EX operand
select into the MAC lane, the CSR gates and the branch target inside a core.

Run20's detailed route
======================

Run20's detailed route started at 02:24 from its antenna-stage database with
10 threads. Pin access took about 10 minutes, the first pass 52 minutes
(86,119 violations), the second and third about 30 minutes each (51,013 and
47,000 violations); run18r left 72,547, 40,867 and 37,874 after the same
passes at 14 threads. The mouths of the bank gaps held at 60% therefore did
not make the route shorter or cleaner in its first passes. The route was
stopped with the session, before its later passes, so it gives no figure for
the end of the route, the antenna rounds or the sign-off checks.

An entry buffer in each fence for the nets that enter two or more core
fences (444 nets, 1,022 buffers) was tried on run20's ``3_3_stitch.odb`` ahead
of the repair stage's drive repair (``runs/trial_fence_entries.tcl``). It did
not help: clear_fences still pushed 1,860 new cells out of the fences, against
1,876 in run20, and 132 bins stood over 100% (worst 357%). The cells pushed
out are therefore mostly not the buffers of nets shared by the cores.
``runs/trial_fence_strays.tcl`` sorted the 895 new cells that run21b's repair
stage left outside every group within 4 um of a core fence by cell and by the
owners of what they drive and what drives them. Most are repeaters on long
wires that cross another fence: 303 ``sg13g2_buf_8`` and ``sg13g2_buf_16``
between shared logic on both ends (north strip to south strip across a core),
81 ``sg13g2_buf_8`` from shared logic to ``u_core_a`` placed over another
fence, and 43 ``sg13g2_buf_16`` from ``u_core_c`` to the other two cores. Such
a repeater belongs where its wire crosses the fence, and the triple
redundancy forbids it there, so the repairs need room for repeaters along the
channels and strips, or buffering that keeps out of foreign fences.

``make check`` on run21b's ``4_1_cts.odb`` passed 76 of 76 checks, among
them the fence members, the cores' separation (28.3 um), the spares' area
(2.15% of the other cells after the repairs), reach (58.3 um at most) and
all 24 spare flops in the chains and on tree leaves.

Not checked
===========

The pile of cells on the fence edges is not treated yet. The register skew
misses 0.30 ns. Setup is not met at any stage, and the detailed route starts
from -1.557 ns on the global routes.
