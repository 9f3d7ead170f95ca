=====================================
Clock tree and global route, run7c
=====================================

The clock tree stage (``flow/cts.tcl``) builds the trees of ``clk`` and
``fab_clk`` with leaf clusters of at most 8 and 100 um between buffers, delays
the register tree to the gated branches, propagates the clocks, reads the
constraints again so that the port budgets count from the tree, repairs setup
and then hold at both corners with a 0.03 ns hold margin, and legalizes with
the core fences cleared. The decisive run started from the legal placement of
commit cb4dbb7 (run7c, worst setup slack -0.265 ns with ideal clocks) and
used the stage scripts of commit b06eb1d with ``flow/common.tcl`` of
cb4dbb7, with 4 threads (``make cts grt THREADS=4``). Figures come from
``report_clock_arrivals`` and ``report_clock_slack`` in
``flow/route_common.tcl``, with wires estimated from placement.

SRAMs on the macro tree
=======================

The tree builder puts the eight SRAM clock pins on a tree of their own, and
the 133 clock gates of ``clk`` with them::

  [INFO CTS-0011]  Clock net "clk" for macros has 141 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1913 sinks.

It then balances the two trees with delay buffers at the root, but counts a
clock gate as a sink, without the gate's own delay and its subtree. The 1,913
ungated registers therefore arrived 0.34 ns (run6) to 0.50 ns (run7c) before
the gated ones. ``-balance_levels`` and ``-delay_buffer_derate`` of 1.3 and
1.6 left every arrival as it was, and ``-no_insertion_delay`` doubled the
spread. The stage now puts ``sg13g2_buf_16`` cells in front of the register
tree's root until the two means meet, which took four buffers::

  Gated registers against ungated ones: +0.496 ns
  Gated registers against ungated ones: +0.404 ns
  Gated registers against ungated ones: +0.028 ns

The macro tree's own clustering mattered too. By default it joined clock
gates up to 1.2 mm apart in groups of four. Trials on the run6 placement,
with the tree unlegalized, gave these register arrivals at the slow corner:

.. list-table::
   :header-rows: 1

   * - Macro tree clusters
     - Ungated registers (ns)
     - Gated registers (ns)
     - SRAMs (ns)
   * - default (4, up to 1,193 um)
     - 2.99 to 3.31
     - 3.22 to 3.79
     - 3.56 to 3.70
   * - 4, at most 100 um
     - 2.82 to 3.14
     - 3.16 to 3.54
     - 3.31 to 3.54
   * - 8, at most 250 um
     - 2.90 to 3.22
     - 3.18 to 3.57
     - 3.32 to 3.50

Clusters of 4 within 100 um are kept. The SRAMs stay on the macro tree and
arrive close to the registers' mean, within the range of the registers.

Reset budgets after the tree
============================

The first run on run7c stopped in setup repair at -4.1 ns on recovery
endpoints of the core-domain reset::

  Startpoint: rst_n (input port clocked by clk)
  Path Group: path delay
     3.700    6.246 ^ input external delay
             9.438   data arrival time
     7.407    7.407   max_delay
            -2.408   slack (VIOLATED)

The reset ports had their input delay from the tree's mean arrival (a
reference pin at 2.5 ns in that trial), and their bound of one core period
uses ``-ignore_clock_latency``, so the tree's latency was added at the launch
and nowhere else. With ``scan_mode`` free in the flow, ``rst_n`` reaches every
register's ``RESET_B`` through the synchronizer bypass. The SDC now gives
``rst_n`` and ``fab_rst_n`` their 3.7 ns from the clock edge at the pin, which
is what a latency-free bound needs. The scan, interrupt and stream ports keep
the mean arrival. On the same trial database the path-delay group went from
-2.408 to +0.015 ns. The sign-off port checks were not run on the changed SDC.

Clock tree of run7c
===================

The stage's own figures come from the session that built the tree. A fresh
load of ``4_1_cts.odb`` (``make clock-report``) reads lower latencies for the
same tree, for example a ``fab_clk`` mean of 0.86 ns against 1.38 ns in the
stage, and an unlegalized trial tree gave the fresh figures too. The cause was
not found. The estimate that the tree builder leaves for the clock nets may
outlive the legalization in the same session. The table gives both.

.. list-table:: Clock arrivals of run7c, registers and SRAM clock pins apart (ns)
   :header-rows: 1

   * - Clock, sinks
     - Corner
     - Stage session: mean, skew
     - Fresh load: min, mean, max
     - Fresh load: skew
   * - ``clk``, 8,018 registers
     - slow
     - 3.764, 0.703
     - 2.150, 2.530, 2.839
     - 0.689
   * - ``clk``, 8,018 registers
     - fast
     - 1.949, 0.687
     - 0.935, 1.105, 1.243
     - 0.309
   * - ``clk``, 8 SRAMs
     - slow
     - 3.830, 0.220
     - 2.462, 2.541, 2.616
     - 0.154
   * - ``clk``, 8 SRAMs
     - fast
     - 2.016, 0.133
     - 1.079, 1.115, 1.148
     - 0.069
   * - ``fab_clk``, 100 registers
     - slow
     - 1.381, 0.325
     - 0.781, 0.858, 0.892
     - 0.111
   * - ``fab_clk``, 100 registers
     - fast
     - 0.753, 0.236
     - 0.343, 0.375, 0.388
     - 0.046

In the fresh load the SRAMs arrive between 0.068 ns before and 0.086 ns after
the registers' mean at the slow corner. The register skew of ``clk`` is 0.69
ns, over the report's limit of 0.30 ns, so ``make clock-report`` fails on this
database. The earliest register is in ``u_resync`` and the latest in
``u_dmem``. Legalization moves the tree's upper buffers out of the core
fences, since they carry more than one core's clock, and that stretches
branches. This spread is not yet addressed.

.. list-table:: Slack of run7c through the clock tree stage (ns, slow setup, hold at both corners)
   :header-rows: 1

   * - Step
     - ``clk`` setup WNS
     - ``clk`` setup TNS
     - ``clk`` hold slow / fast
     - Path-delay group setup
   * - Legal placement, ideal clocks (``detail.log``)
     - -0.265
     - -193
     - -0.242 (any corner)
     -
   * - Tree built and legalized, clocks propagated
     - -2.481
     - -1,526
     - -0.714 / -0.548
     - -0.215
   * - After setup and hold repair, before legalization
     - -0.179
     -
     - +0.015 with the 0.03 margin
     -
   * - After legalization (``4_1_cts.odb``)
     - -1.509
     - -486
     - +0.021 / +0.003
     - -0.360

``fab_clk`` meets setup by 7.3 ns and hold by 0.063 ns at the fast corner. The
recovery and removal checks meet by 2.26 and 0.36 ns. Setup repair inserted
954 buffers and resized 1,077 cells, and the rebuffer-chain removal then took
out 506 buffers. Hold repair inserted 60 buffers. Legalization after repair
cost 1.3 ns, as it did after placement, because the repair buffers are placed
on occupied sites and the legalizer moves them far.

Run6 attempt
============

The stage was first run on the legal placement of run6 (commit a00573d), with
the register-tree delay placed before legalization. After the tree the register
skew was 0.69 ns at the slow corner, and setup on ``clk`` read -6.05 ns
(including the reset bound above). Repair reached -3.59 ns and hold +0.029 ns,
but the last legalization failed::

  [INFO DPL-0034] Detailed placement failed on the following 106 instances:
  [ERROR DPL-0036] Detailed placement failed.

Of the 106 cells, 65 belong to ``u_dmem`` and 15 to ``u_imem``, and most of
the rest are spare cells, in the strips between the core fences and the banks.
The run7c floorplan widened those strips, and its legalization passed.

Global route of run7c
=====================

The global route stage (``flow/grt.tcl``) puts an ``sg13g2_antennanp`` beside
every SRAM input and every gate that an SRAM drives, legalizes them, and
routes Metal2 to Metal5 with adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above. It places 2,056 antenna cells, none of them in a core fence, and
their legalization moved the cells near the banks' pin edges by up to 324 um
(HPWL +5%)::

  Antenna cells at the SRAMs: 2056
  New cells: 2056, joined to the fence they sit in: 0
  max displacement          323.9 u
  delta HPWL                    5 %

With those adjustments the router keeps a third of Metal2 and half of Metal3::

  Layer     Direction    Original      Derated      Resource
  Metal2     Vertical       760820        249545          67.20%
  Metal3     Horizontal     907353        433895          52.18%
  Metal4     Vertical       768358        616476          19.77%
  Metal5     Horizontal     897270        736843          17.88%

The initial routing overflowed, and the router started its extra iterations
to remove overflow. With 100 allowed, the run was stopped by hand at the 13th,
after about 15 minutes, at up to a minute an iteration. A second run with 10
allowed (``GRT_CONGESTION_ITERATIONS=10``, build folder ``run7c-it10``) still
overflowed after them. The router then took the non-default rules off clock
nets and began another round of 10, four rounds in all, with 13 clock nets
stripped (gated branches of ``u_imem``, ``u_dmem`` and ``u_core_b``)::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core_b\/mem_clk

It was stopped by hand after 29 minutes of routing, in the fourth round. So
neither run reached the overflow table, the timing on the global routes or
the congestion picture, and no ``5_1_grt.odb`` was written. The global route of
this placement does not converge with these adjustments, and detailed routing
was not started. The next steps are to judge the overflow with a few
iterations and ``-allow_congestion`` only, to find the congested gcells from
the report, and to try the soft blockages at the channel mouths and lower
adjustments, judged at global route.

Not run or not checked
======================

- Detailed routing (``flow/route.tcl``), the finish stage (``flow/finish.tcl``)
  and the GDS stream (``make finish``) were written but not run, because the
  global route overflows and setup misses by 1.5 ns after the tree. Their
  antenna rounds, fill and stream are therefore unchecked. ``route.tcl``
  refuses to start on a congestion report that is not empty or on a worst
  setup slack below ``ROUTE_START_SLACK`` (-0.1 ns).
- The strict antenna deck and ``check_antennas`` were not run.
- No sign-off check was run on the changed SDC or on any of these databases.
- The in-session clock figures of the tree stage disagree with a fresh load,
  and the cause is open.
- The register skew of ``clk`` (0.69 ns) fails the clock report's 0.30 ns
  limit, and the legalization after repair costs 1.3 ns of setup.

``make clock-report-bad`` runs the clock report with a limit of 1 ps and
passes only if the report fails::

  CLOCK REPORT FAIL: register skew 0.451 ns is over the limit of 0.001 ns

That was shown on the unlegalized trial tree of run7c. A limit that is not a
positive number stops the report before the database is read
(``make clock-report CLOCK_SKEW_LIMIT=abc``)::

  CLOCK REPORT FAIL: CLOCK_SKEW_LIMIT must be a positive number of ns, not 'abc'
