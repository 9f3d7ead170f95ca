==============================================
Run19: the clock tree built from the floorplan
==============================================

Slack is at the slow corner with OCV and the specification's uncertainty, hold
at both corners, on placement estimates unless a line says global routes.
Clock arrivals are the late arrival at the slow corner unless a line says
fast.

Runs 19 to 19d started from run18's legal placement (``3_5_detail.odb``
of commit b63acac, linked read-only into the build folder
``/var/cache/kdsp-clock``) and ran the tree stage and the global route stage
of this branch with 4 threads::

  make cts BUILD=/var/cache/kdsp-clock THREADS=4 -o /var/cache/kdsp-clock/flow/3_5_detail.odb
  make grt BUILD=/var/cache/kdsp-clock THREADS=4 -o /var/cache/kdsp-clock/flow/4_1_cts.odb

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the tree stage
     - Change
   * - run19
     - c9a9ac6
     - first build of the tree by ``flow/clock_tree.tcl``
   * - run19b
     - c9ea823
     - channel gates kept beside their buffers, balancing on Metal4 wire
       values, ``sg13g2_buf_1`` allowed
   * - run19c
     - e895a26
     - the memory channels as regions of their own
   * - run19d
     - 5f542cb
     - SRAM clock pins counted in the balancing

Cause in run18
==============

``clock_tree_synthesis`` split ``clk`` at the port into a macro tree (the 8
SRAM clock pins and the 133 clock gates) and a register tree (1,904 ungated
registers)::

  [INFO CTS-0011]  Clock net "clk" for macros has 141 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1904 sinks.

The two trees shared no cell, so no part of the 3.6 to 4.3 ns of insertion
was common to a launch and a capture (the clock report printed ``clk
registers share no tree cell``). The builder balanced each clock gate as a
sink without its own delay and its subtree, and the stage then put four
``clkbuf_regs_delay`` buffers and nine ``delaybuf`` cells in front of the
register tree to meet the gated branches. The gates themselves drove 30 to 384
registers each through the builder's sub-trees, and the clock gates were
clocked 0.64 ns before the register mean. The port drove the long wire to
``clkbuf_0_clk`` with the SDC's ``sg13g2_buf_8``.

How the tree is built
=====================

``flow/clock_tree.tcl`` plans the tree as data and then makes its cells and
nets with odb. The sinks are found by query from the net of the clock port.
Each sink is assigned to a region of the floorplan: the core fences
``core_a``, ``core_b`` and ``core_c``, the stream engines' corners ``west``
and ``east``, the host corner ``host``, the memory channels ``imem_channel``
and ``dmem_channel`` (run19c), and north or south of the cores' band for the
rest (IMEM's and DMEM's logic, the resync controller). An SRAM clock pin
that faces a channel joins the channel.

The tree is built bottom-up. Registers and SRAM pins are split into leaf
clusters of at most 8 by cutting the longer side of their bounding box, and
a leaf cluster never holds cells of two fences. A clock gate gets its own
leaf buffers and full clusters up to one buffer, which the gate drives alone
from beside it, and the gate then joins the level that its subtree gives it.
A gate of 9 to 64 registers therefore stands at level 3 and the buffers above
the ungated leaves stand at level 2 and 3, so every register sees the same
number of stages. The nodes of each level are clustered into buffers of the
next. Every region is planned to the same depth, and its upper clusters are
made just large enough to end there. Each buffer is sized to its estimated
load (pins and wire) at about 12 fF per unit of drive, which gives a stage
about the delay of a clock gate that drives one buffer.

Above the regions, ``clk`` has a fixed trunk with three branches:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Placed at
   * - root
     - one ``sg13g2_buf_16``
     - the ``clk`` pin on the south edge
   * - centre
     - one ``sg13g2_buf_16``
     - the centroid of the branches (legalized to the south edge of
       ``core_b``'s fence)
   * - branches
     - west (``core_a``, ``west``), centre (``core_b``, north, south and the
       channels), east (``core_c``, ``east``, ``host``)
     - the centroid of their regions, outside the fences
   * - region roots
     - one buffer for each region
     - the centroid of the region's sinks
   * - region levels
     - 5 more levels down to the leaves, clock gates among them
     - the centroid of each cluster

``clk`` has 9 stages from the port to every register, and ``fab_clk`` has 7.
After legalization the stage balances the subtrees from the region roots down
to level 2: a subtree whose registers arrive early on average gets the next
smaller buffer, a late one the next larger, in 2 or 3 rounds a level. From
run19b the balancing estimates clock wires with Metal4's values, since the
platform's clock wire estimate is about four times as resistive as Metal4 and
Metal5, where the global router takes the long branches.

New buffers join a core's fence group only where they carry that core's
clock alone (``fence_new_cells``). From run19c the tree's cells in a memory
channel join the channel's group.

Results
=======

.. list-table:: ``clk`` registers, slow corner (ns)
   :header-rows: 1

   * - Item
     - run18
     - run19
     - run19b
     - run19c
     - run19d
   * - After the tree: min, mean, max
     - 3.651, 3.907, 4.291
     - 2.025, 2.240, 2.456
     - 2.114, 2.341, 2.632
     - 2.069, 2.279, 2.562
     - 2.069, 2.274, 2.568
   * - After the tree: register skew (fast)
     - 0.640 (0.368)
     - 0.432 (0.317)
     - 0.517 (0.449)
     - 0.493 (0.464)
     - 0.498 (0.466)
   * - After the tree: clock gates, mean
     - 3.257 (``4_1_cts``)
     - not reported
     - 1.745
     - 1.701
     - 1.698
   * - After the tree: SRAM pins against the register mean
     - -0.119 to +0.065
     - -0.021 to +0.064
     - +0.033 to +0.125
     - -0.291 to +0.197
     - -0.239 to +0.202
   * - Part of the insertion that every register shares
     - none
     - not reported
     - 0.627 of 2.341 (27%)
     - 0.647 of 2.279 (28%)
     - 0.647 of 2.274 (28%)
   * - Setup after the tree (TNS)
     - -1.562 (-1,166)
     - -1.217 (-298)
     - -1.241 (-429)
     - -1.185 (-369)
     - -1.250 (-341)
   * - Setup at the end of the stage (TNS)
     - -1.834 (-1,132)
     - -0.462 (-136)
     - -0.609 (-402)
     - -0.483 (-282)
     - -0.408 (-164)
   * - Hold at the end of the stage, slow / fast
     - +0.021 / +0.038
     - +0.060 / +0.035
     - +0.045 / +0.045
     - +0.063 / +0.035
     - +0.065 / +0.033
   * - Global routes: min, mean, max
     - 3.251, 3.549, 4.287
     - 1.621, 1.878, 3.146
     - 1.909, 2.107, 2.351
     - 1.687, 1.869, 2.054
     - 1.743, 1.899, 2.057
   * - Global routes: register skew (fast)
     - 1.036 (0.436)
     - 1.525 (0.675)
     - 0.442 (0.372)
     - 0.367 (0.294)
     - 0.314 (0.248)
   * - Global routes: setup (TNS)
     - -2.543 (-2,941)
     - -1.704 (-1,034)
     - -1.902 (-1,054)
     - -1.727 (-1,026)
     - -1.903 (-899)
   * - Global routes: hold, slow / fast
     - -0.303 / -0.199
     - -0.284 / -0.191
     - -0.293 / -0.231
     - -0.056 / +0.002
     - +0.001 / +0.043
   * - Global route overflow
     - none
     - none
     - none
     - none
     - none

Run18's column is its ``4_0_tree`` and ``4_1_cts`` figures from its stage log,
and ``make clock-report`` on its ``4_1_cts.odb`` for the gates. The tree
stages of run19c and run19d made 1,434 clock buffers for ``clk`` and 27 for
``fab_clk``, against run18's tree with 4 delay buffers at the root and 9
delay cells.

Run19's tree met its targets on placement estimates except the skew, but on
the global routes the registers of three DMEM capture gates arrived 1.4 ns
late::

  u_dmem/g_capture\[1\].u_capture_gate.u_cell   sg13g2_slgcp_1 at 1491 336 in 1.278 out 2.334
  clock_tree_clk_2_914                          sg13g2_buf_16  at 1496 177 in 2.598 out 3.061

The gate had been moved beside its buffer in the DMEM channel and then pushed
out of that exclusive region, back across bank 3, so the gate drove its buffer
through the gap between the banks. Run19b kept such gates in place, and
run19c gave the channels regions of their own whose clock cells join the
channel.

On run19c's global routes ``make skew-paths`` (run through ``make
run-script`` with ``SKEW_DB``) found 2,741 failing setup paths. Of the 2,717
that start at a register or an SRAM, the capture clock comes first on 1,642
(0.080 ns earlier on average) and later on 1,075 (0.042 ns), where run18 had
3,479 of 3,632 with the capture first (0.36 ns on average). Run19b's global
routes gave 1,418 and 1,416. The worst paths are data paths across units,
which this branch does not change::

  worst_ns  paths launch_ns capture_ns  skew_ns  group
    -1.727      1     1.851      1.749   -0.103  u_resync/u_run/copy_c_q -> u_imem/u_bank0/u_sram/A_REN
    -1.330      2     1.907      1.617   -0.290  u_west/granted_q -> u_dmem/u_bank1/u_sram/A_ADDR[*]
    -1.128     27     1.923      1.618   -0.305  u_east/granted_q -> u_dmem/u_bank0/u_sram/A_DIN[*]
    -0.863    480     1.883      1.850   -0.034  u_core_c/load_word_q[*] -> u_core_b/u_regfile.g_row[*].value_q[*]
    -0.756      4     1.856      1.289   -0.566  u_core_c/u_fetch.count_q[*] -> u_core_c/u_fetch.g_entry[*].u_gate.u_cell/GATE

In run19c the two DMEM banks whose clock pins face the channel are clocked
0.25 ns before the register mean on the global routes (-0.252 to +0.105 ns
for the eight banks), which costs their input paths 0.3 ns. The balancing
counted registers only, and the channel's SRAM branch is short. Run19d counts
the SRAM pins too, and on its global routes the banks arrive -0.169 to +0.040
ns from the register mean and every register within 0.314 ns. Its setup WNS
on the global routes (-1.903 ns) is the resync copy into IMEM's ``A_REN``
again, with launch and capture 0.042 ns apart. Of run19d's 2,855 failing
paths, 2,836 start at a register or an SRAM, and the capture clock comes first
on 1,465 (0.065 ns earlier on average) and later on 1,371. Clock gate
enables are clocked about 0.5 to 0.6 ns before their registers (the gate, its
buffer and the leaf), where run18 had 0.7 to 1.3 ns.

On run19c's global routes the registers of each region spread as follows (ns,
slow)::

  core_a gated        1717 min 1.829 mean 1.939 max 2.084
  core_b gated        1717 min 1.837 mean 1.946 max 2.052
  north free           365 min 1.771 mean 1.903 max 2.003
  north gated          462 min 1.773 mean 1.988 max 2.090
  south gated           78 min 2.070 mean 2.103 max 2.156

7,246 of the 7,982 registers lie between 1.85 and 2.05 ns. The region roots
are within 0.09 ns of each other, and the spread of the arrivals at each level
grows from there to 0.22 ns one level down and 0.42 ns at the leaf buffers'
inputs.

The fabric clock
================

The six ``fab_clk`` pins over the slew limit in run18 were the two flops of
``u_fab_reset`` and four flops on the host's long leaves. At the slow corner
on placement estimates they read 0.431 ns (``u_fab_reset``) and 0.226 ns in
run18, and the worst ``fab_clk`` pin reads 0.099 ns on run19's tree, since
every leaf now drives a compact cluster.

The skew of ``fab_clk`` is a placement matter. ``u_fab_reset/stage1_q`` and
``u_fab_reset/stage2_q`` are placed at (1854, 37) and (1867, 45) um beside the
``fab_rst_n`` pin, 1,300 um from the other 98 ``fab_clk`` registers in the host
corner. Their branch of the tree is a run of single-load buffers and arrives
0.45 ns before the host's registers (``fab_clk`` skew 0.505 ns after the tree
and 0.355 ns on the global routes in run19c). They should be placed in the
host region (1847.52 to 2302.08 by 1129.6 to 1428.84 um), beside the host's
synchronizers near (2040, 1390) um. A trial that moved the two flops there
and built the ``fab_clk`` tree alone on run18's placement gave::

  fab_clk  registers slow     100    1.410    1.491    1.527    0.117
  fab_clk  registers fast     100    0.780    0.815    0.829    0.049

The floorplan is not changed on this branch.

Checks
======

``make check`` on the ``4_1_cts.odb`` of run19b, run19c and run19d (run
through ``make run-script`` with ``CHECK_DB``): 75 checks, 0 failed, among
them::

  PASS regions/core_a/members: only its own group inside
  PASS regions/imem_channel/members: only its own group inside
  PASS regions/dmem_channel/members: only its own group inside
  PASS spares/leaves: all 20 spare flops on clock tree leaves

The clock report (``scripts/clock_report.tcl``, run through ``make
run-script`` with ``CLOCK_DB``) fails on run18's ``4_1_cts.odb`` (0.664 ns)
and on run19c's ``5_1_grt.odb``::

  Parasitics from the global routes
  CLOCK REPORT FAIL: register skew 0.367 ns is over the limit of 0.300 ns

With ``CLOCK_SKEW_LIMIT=0.001`` on make's command line it fails on run19c's
``4_1_cts.odb`` with ``register skew 0.508 ns is over the limit of 0.001 ns``.
The limit must be given on make's command line: from the environment,
``flow/config.mk`` overrides it.

What failed or was not checked
==============================

- The register skew misses the clock report's 0.30 ns in every run, on
  placement estimates (0.498 ns after run19d's tree) and on the global routes
  (0.314 ns in run19d). The spread is now inside the regions, and the
  balancing by sizing does not settle at level 2 (75 and 70 of 257 subtrees
  were resized in run19d's two rounds).
- The part of the insertion that every register shares is 21 to 28%, since
  registers in different regions share only the root and the centre.
  Registers in one region share the path to their region root, about half of
  the insertion.
- Nothing was extracted or routed in detail, so the targets at the slow
  corner on extracted wires were not measured, and no sign-off check was
  run. Typical-corner clock slew was not read, since the flow loads the slow
  and fast corners only.
- ``fab_clk`` keeps its skew until ``u_fab_reset`` is placed in the host
  region.
- The clock gates' enable paths still fail by up to 0.76 ns on run19c's
  global routes (``u_fetch.count_q`` into the fetch buffer gates).
- The clock report script itself was not run on run19d's databases. Its
  figures for run19d come from the same procedures in the stage logs
  (``logs/cts.log`` and ``logs/grt.log``).
