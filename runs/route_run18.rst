==========================================================
Run18: a rebuild from the sources and the first routed pass
==========================================================

Slack is at the slow corner with OCV and the specification's uncertainty, hold
at the fast corner, on estimated wires unless a line says global routes or
extraction.

Run18: the stages of commit b63acac from the sources
=====================================================

The build folders of runs 14 to 17 were gone, so run18 rebuilt everything
from the checkout of commit b63acac (RTL b5f5401 with the synthesis of commit
2350c60, route stages of commit 7443e99), 12 threads from synthesis to the
antenna stage (``make antennas THREADS=12``), 11:42 to 13:24 UTC.

.. list-table::
   :header-rows: 1

   * - Item
     - run17 (6 threads from the repair stage)
     - run18 (12 threads)
   * - Setup after the repair stage (ns)
     - not recorded
     - -0.517 (TNS -603)
   * - Setup after detailed placement, ideal clocks (ns)
     - -0.200 (TNS -2.8)
     - -0.200 (TNS -2.805)
   * - Setup after the tree stage (ns)
     - -1.834 (TNS -1,132)
     - -1.834 (TNS -1,132, 2,737 of 16,524 endpoints)
   * - Hold after the tree stage, slow / fast (ns)
     - +0.021 / +0.038
     - +0.021 / +0.038
   * - clk register skew after the tree stage, slow / fast (ns)
     - 0.664 / 0.368
     - 0.664 / 0.368
   * - Setup on the global routes (ns)
     - -2.523 (TNS -2,781)
     - -2.543 (TNS -2,941, 3,633 endpoints)
   * - Hold on the global routes, slow / fast (ns)
     - not recorded
     - -0.303 / -0.199 (205 and 297 endpoints)
   * - fab_clk setup on the global routes (ns)
     - not recorded
     - +7.165
   * - Global route overflow
     - none
     - none
   * - Antenna stage: violations found, diodes in five rounds
     - 219, 551
     - 253, 589 (the fifth round still found 21)

Up to the tree stage run18 repeats run17's figures to the picosecond at
another thread count; the global route and the antenna repair differ
slightly.

The detailed route of run18 (14 threads)
========================================

``make route THREADS=14`` from run18's ``5_1_antennas.odb``, started at
13:29 UTC. Pin access took 1.3 min (7 min in run14 at 8 threads).

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 72,547 (Metal2 shorts 26,644, Metal2 spacing 11,709)
     - 32.8
   * - 1
     - 40,867
     - 28.4
   * - 2
     - 37,874
     - 26.6
   * - 3
     - 3,581
     - 17.5 (at nice 19 from 15:05, beside run18q)
   * - 4
     - 970
     - 8.4 (at nice 19)
   * - 5
     - 772 at 90% of the pass
     - stopped at 15:32

The route was stopped at 15:32 UTC, at 90% of its sixth pass with 772
violations, to give the cores to run18q. Its log was not read before the
stop: the third and fourth passes had taken it from 37,874 to 970
violations, and it would most likely have ended well before the session's
end. That stop was a mistake, and it left run18 without a routed database.

Run18q: the route cut short
===========================

At 15:03 UTC, with 37,874 violations after three passes, run18's route did
not look likely to end in time for a full sign-off run, so a second build
folder (run18q) linked run18's stage databases and ran the route stage with
``DRT_END_ITERATION=1 DRT_ANTENNA_ROUNDS=0``. The router counts its end
iteration inclusively, so run18q made two passes, not one.

Run18q's route stage (14 threads, 15:05 to 16:15 UTC, 70.5 min, part of it
beside run18's reniced route and a sign-off run) repeated run18's first two
passes to the violation: 72,547 after the first and 40,867 after the second
(Metal2 shorts 23,047 and spacing 10,999, Metal3 shorts 4,052, Metal5 shorts
1,440). The router's report holds 20,007 markers. ``check_antennas`` on the
detailed routes found 73 nets and 75 pins over the ratio.

The finish stage (14 threads) placed 117,227 filler cells (no decap cells),
wrote ``final.odb``, ``final.def`` and ``final.spef``, and the GDS was
streamed with the kit's layer map and the cells' and the SRAM's GDS merged
(16:19 UTC, 126 MB). Its own report on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Corner
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - clk
     - setup
     - slow
     - -3.292
     - -3,646.1
     - 3,990 of 16,524
   * - clk
     - hold
     - slow
     - -0.630
     - -23.8
     - 184
   * - clk
     - hold
     - fast
     - -0.306
     - -14.0
     - 236
   * - fab_clk
     - setup / hold slow / hold fast
     - 
     - +7.121 / +0.263 / +0.090
     - 0
     - 0
   * - asynchronous
     - setup / hold slow / hold fast
     - 
     - +0.984 / +1.364 / +0.461
     - 0
     - 0

Clock arrivals on the extracted wires (the finish stage's report, and
``make clock-report CLOCK_DB=final.odb``, which reads ``final.spef``):
``clk`` registers 3.317 to 4.502 ns at the slow corner, skew 1.185 ns
(0.503 ns fast), latest ``u_imem/g_capture[1].word_q[34]``; the eight SRAM
clock pins -0.170 to +0.030 ns from the register mean; ``fab_clk`` skew 0.212
ns. The clock report fails against its 0.30 ns. After the tree stage the
same tree read 0.664 ns on estimated wires, so more than half of the skew
comes with the routes, and a route with 40,867 violations is no fair
measure of it.

Own checks on run18q's final layout:

- ``make check CHECK_DB=final.odb``: 75 of 75 after the layer check was
  mended (commit 2dcf90d); the filler cells are taken out of the check's
  copy. Utilization 51.99% at the floorplan and 60.53% at the end, die
  2,322.24 x 1,451.52 um, spares 2.09% with the farthest register 58.4 um
  from a spare gate, all 20 spare flops on tree leaves and in the chains,
  signals on Metal2 to Metal5 (87,900 nets decoded). With
  ``MAX_ROUTING_LAYER=Metal4`` the same check failed on the nets that use
  Metal5, as it must.
- ``make scan-sim SCAN_DB=final.odb``: SCAN SHIFT PASS, all eight chains.
- ``make clock-report CLOCK_DB=final.odb``: FAIL, 1.185 ns.
- ``make views`` and ``make views-check``: the GDS, abstract, netlists,
  SPEF, SDC and one Liberty view a corner, each corner in a session of its
  own; VIEWS CHECK PASS.

.. image:: route_run18q_final.png

Run18q's final layout (``make image`` on ``final.odb``): the three cores in
their fences, IMEM's banks north and DMEM's south with their logic in the
strips and channels, the host port north-east and the stream engines in the
southern corners; the filler cells fill the rest.

Sign-off checks without layout, on run18's synthesis
====================================================

``signoff run --only lock,design,bench,coverage,mutants,size`` with run18's
build folder (1 job, nice, 15:00 to 15:32 UTC):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - pass, 2 of 2
   * - design
     - pass, 14 of 14
   * - size
     - pass, 2 of 2: 67,082 cells with buffers and ties aside (74,225 with
       them), 8,062 registers
   * - bench
     - pass, 16 of 16 (``mac_per_cycle`` 0.9961, resync 33 cycles, west 3 and
       east 5 cycles)
   * - coverage
     - pass, 3 of 3: lines 99.764% (1,689 of 1,693), branches 99.291% (700 of
       705)
   * - mutants
     - pass, 2 of 2: 28 of 30 (93.3%) and 20 of 20 in control logic;
       survivors 19 and 23 as in runs/mutants.rst

Logic checks on run18's antenna-stage netlist
=============================================

The route stage with no antenna rounds and the finish stage add wires and
filler cells only, so ``signoff run --only
gatesim,equiv,rtl,structure,crossings,frozen`` ran with run18's
``5_1_antennas.odb`` linked as the final database in a scratch build folder
(2 jobs, nice, 15:53 to 16:10 UTC), beside run18q's route:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - pass, 7 of 7, 155 s
   * - equiv
     - pass, 6 of 6, 355 s (scan_en = 0; the eight scan outputs not compared)
   * - crossings
     - pass, 11 of 11, 396 s (shift mode not searched)
   * - rtl
     - pass, 6 of 6, 843 s (scan_en = 0)
   * - gatesim
     - pass, 24 of 24, 970 s
   * - frozen
     - not applicable: the configuration freezes nothing

Sign-off checks on run18q's final layout
========================================

``signoff run --only
placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record``
with run18q's build folder (13 jobs, from 16:20 UTC). With the two runs
above, every check of the sign-off command ran once on this pass, but in
three runs, not in one, so there is no single verdict; the checks without
layout ran on run18's synthesis, and the logic checks on the antenna-stage
netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement
     - pass, 3 of 3
   * - grid
     - pass, 7 of 7
   * - macros
     - pass, 7 of 7
   * - parasitics
     - pass, 3 of 3
   * - corners
     - pass, 15 of 15 (the kit's extraction rules are nominal only: maximum
       and minimum RC are its capacitance times 1.12 and 0.88)
   * - power
     - pass, 4 of 4 (activity from a run without cell delays, so glitch
       power is left out)
   * - ir
     - pass, 2 of 2: worst static drop 1.66 mV on VDD and 1.62 mV on VSS
       (0.14% each), fed at the 570 and 540 points of ``power.sources``
   * - sdc, constrained, exceptions
     - pass, 33 of 33, 26 of 26, 3 of 3
   * - rebuilt
     - not applicable: no view is listed
   * - antenna
     - fail, 0 of 1: 73 nets over the ratio on the detailed routes, worst
       ``u_host/_3426_/B1`` at 272.79 against 200; no antenna round ran
   * - electrical
     - fail, 9 of 28: 2,890 pins over their slew limit at the slow corner in
       ``func`` and ``capture`` (worst ``u_resync/_0767_/B``, 2.294 ns
       against 0.8 ns), 134 at typical and 22 at fast; 33 pins over their
       capacitance limit at the slow corner, worst
       ``u_dmem/u_bank3/u_sram/A_DOUT[31]`` at 135.5 fF against 64 fF
   * - slack
     - fail, 40 of 51: setup -3.989 ns at the slow corner in ``func`` and
       ``capture`` (4,287 of 16,685 endpoints, 5,214 ns in all), from
       ``u_resync/u_run/copy_b_q`` to IMEM bank 0's ``A_REN``; hold -0.719
       ns slow, -0.428 ns typical and -0.262 ns fast in all three modes, worst
       from ``u_imem/g_capture[0].word_q[33]`` into the scan input of
       ``u_imem/g_capture[1].word_q[4]``; the other 40 items pass
   * - clocks
     - fail, 21 of 24: six ``fab_clk`` register clock pins at 232.91 ps of
       slew against 150 ps at the typical corner in every mode, worst
       ``u_fab_reset/stage1_q``
   * - routing
     - fail, 4 of 16: 13,311 shorts; by the router's rules Metal2 shorts
       14,149 and spacing 10,848, Metal3 shorts 2,427 and spacing 259, Metal4
       shorts 347 and spacing 319, Metal5 shorts 961 and spacing 70, five off
       grid on Metal2, one cut short each on Via3 and Via4
   * - lvs
     - fail, 9 of 10: 3,591 shorts, VDD with VSS among them (the SRAM is a
       black box, the kit's)
   * - drc
     - not ended when this record was written: the decks started at about
       16:31 UTC, and at 17:06 two of the extra rule decks had ended without a
       marker while four more and the tiled main deck were still running
   * - levels, goals, faults, record
     - not reported when this record was written; ``runs/signoff.csv`` does
       not exist, so ``record`` cannot pass before a full run with
       ``--record``

Not covered
===========

- Run18's full detailed route was stopped before it ended, so no route has
  ended with its antenna rounds, and run18q's GDS carries 40,867 router
  violations.
- No single full sign-off run: the checks ran in three ``--only`` runs, and
  the DRC decks of the third had not ended when this was written.
- ``make eco`` (hold repair on the routed database) has not run.
- The worst hold paths (scan hops between IMEM capture flops beside the
  latest clock arrivals) and the rise of the register skew from 0.664 ns to
  1.185 ns with the routes were not looked into.
