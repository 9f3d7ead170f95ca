==========================================
Run22: full rebuild, Metal2 held for pins
==========================================

Run22 rebuilt every stage from the RTL on a new machine, since no build
folder of run21b was left. It used the flow of commit df76f60 (the ECO stage
and the 10% drive margin on the global routes) with the DMEM arbiters' spare
clusters of commit 8a3655b, and the Metal2 adjustment of commit 92aa828 from
the global route on. Synthesis and the stages up to the tree ran with 14
threads in ``/var/cache/kdsp-run22``, the global route and its repair with 4
and 8, and the detailed route with 14 in ``/var/cache/kdsp-run22C``.

Placement and tree
==================

The synthesized netlist has 73,373 cells, as run21b's. The global placement
gave the same fences as run21b's (65.7 to 66.2% at the target density) and
the same result at 4 and 14 threads: ``3_1_place.odb`` had the same wire
length and slack in both, and so had the repair stage up to its end
(-1.356 ns). A repair stage run with the spares stage of commit dd36391, which
puts the arbiter clusters beside the banks' enable drivers, ended at -1.351
ns, so the new clusters do not explain why the stage ended 1.1 ns below
run21b's record. The cause of that gap was not found. It closed again by the
global routes.

.. list-table:: Setup at the slow corner, ns (TNS)
   :header-rows: 1

   * - Stage
     - Run21b
     - Run22
   * - detailed placement, end
     - -0.227
     - -0.880 (-267)
   * - end of the tree stage, hold met
     - -0.454 (-289)
     - -1.069 (-1,118)
   * - global routes
     - -1.456 (-861)
     - -1.441 (-1,591)
   * - repair on the global routes, end, hold met
     - -0.715 (-773)
     - -0.588 (-631)
   * - register skew at the end of the tree stage, on the global routes and
       after their repair
     - 0.409, 0.371, 0.374
     - 0.724, 0.353, 0.396

Global route adjustments
========================

Three global routes ran from the same tree database, each without overflow:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, above
     - Metal2 demand
     - Wire length (um)
     - Setup (ns)
     - Register skew (ns)
   * - 0.5, 0.4, 0.1 (run21b's)
     - 186,913
     - 8,269,610
     - -1.556
     - 0.329
   * - 0.65, 0.4, 0.1
     - 142,282
     - 8,355,398
     - -1.441
     - 0.353
   * - 0.65, 0.5, 0.15
     - 144,102
     - 8,709,300
     - -2.718
     - 0.414

The second setting went on to the repair and the detailed route. With
Metal3 and the upper layers also held back, the router took 5% more wire
and setup lost 1.2 ns, so that setting was not used.

.. image:: route_run22_congestion.png

The congestion map of the chosen global route is densest across the middle
band, where the three cores sit, and in the rows next to the inner banks.
The west and east ends and the corners stay green.

Repair on the global routes and antennas
========================================

The drive repair with its 10% margin left 47 pins over their limits (236
before), the setup repair reached -0.588 ns, and hold was met at both
corners after the one legalization (173 new cells moved 8.3 um on average,
835 old cells 4.4 um). The antenna stage placed 272 diodes in five rounds
(182 violations at the start, 16 after the fifth).

Detailed route
==============

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Note
   * - 0
     - 42,232
     - about 10 min after 2 min of pin access (run21b: 73,395 in 38 min)
   * - 1, 2, 3
     - 28,029, 25,986, 1,112
     - 9.9, 8.2 and 3.8 min
   * - 4 to 10
     - 331, 241, 181, 175, 135 ... 
     - 0.7 to 5.8 min each, mostly on few threads
   * - 11 to 21
     - 35 ... 0
     - guide and stubborn-tile passes, 2.1 min for pass 13

The main passes took 55.4 min (run21b: 152.9 min at 10 threads), after 2.3
min of pin access. Two antenna rounds followed (92 nets before the first,
23 after it and 14 after the second; 18.6 and 8.3 min), and the stage wrote
``5_2_route.odb`` 86 min after the antenna stage had ended (run21b: 210
min). The target of about 90 minutes is met for the route stage; the route
did not need the long tail of two-thread passes at the banks' pin rows that
run18r and run21b had.

Sign-off of the detailed route
==============================

.. image:: route_run22_final.png

The cores' fences fill the middle band, the host region sits in the
north-east corner, the west and east stream regions in the south-west and
south-east corners, and the IMEM and DMEM banks at the top and bottom. The
north-west corner and the areas beside the west and east regions hold few
cells.

The finish stage ran from ``5_2_route.odb`` in a linked folder
(``/var/cache/kdsp-run22F``, 4 threads, 3 min with the GDS), and its own
extracted report read ``clk`` setup -1.172 ns (TNS -801) with hold met
(+0.050 slow, +0.011 fast). One full sign-off run followed (``signoff run
signoff/kozhikode_dsp.toml -D build=/var/cache/kdsp-run22F -j 8 --record``,
commit 295986a with the ECO changes uncommitted, which that run does not
read)::

  SIGNOFF OPEN kozhikode_dsp (not signed off): 26 passed; open: antenna, slack, electrical
  OPEN  antenna      14 nets (worst ratio 552.6 at IMEM bank 1's A_REN, Metal4), most on the banks' inputs
  OPEN  electrical   slew: 1,630 pins over at slow, 27 at typical, 24 at fast;
                     port_buffers: 102 ports meet logic with no buffer or pad between
  OPEN  slack        setup -1.621 ns func and capture slow (2,589 of 16,877 endpoints, TNS -1,540 ns),
                     worst u_dmem/u_request.held_write to DMEM bank 1's A_ADDR[2]
  PASS  drc 3 of 3 (2,788 s), lvs 10 of 10, routing 6 of 6, clocks 24 of 24, ir 2 of 2,
        power (37.80 mW), gatesim 24 of 24, equiv 6 of 6, bench 16 of 16, mutants 2 of 2

Hold passes in every mode and corner (worst +0.003 ns fast, into a scan
input of ``u_core_b``'s fetch buffer). The fabric clock passes. The
``port_buffers`` item failed in run21b too, hidden under that run's pending
row for the slew limits: the flow had no port buffers. The slow corner's
slew count is twice the flow's own (792 on the nominal extraction), since
sign-off's slow corner takes the extraction's capacitance times 1.12.

ECO on the routed database
==========================

``make eco`` (14 threads) needed four runs on ``5_2_route.odb``:

1. With the wires taken off the nets of new, resized and moved cells, the
   detailed route stopped after 2 min on DRT-1010 (unsupported
   non-orthogonal wire) on 54 nets, none of them changed by the ECO.
2. Also taking the wires off the nets whose pins the repairs changed (the
   setup repair's pin swaps leave the cells in place, 455 such nets) gave
   the same stop on the same nets.
3. Every one of the 54 nets ends on an SRAM pin row or a port, off the track
   grid. Taking the wires off all 1,110 such nets let the router start, but
   its first pass reached 694,280 violations at 70% and was stopped.
4. The cause was the extraction in the same session: the finish stage
   writes ``final.odb`` before it extracts, and the respin's ECO routes from
   that database without the error. ``flow/eco_extract.tcl`` now extracts
   in a session of its own, and ``flow/eco.tcl`` reads its SPEF. That run
   routed its changes in 9.3 min with 0 violations, and then crashed with a
   segmentation fault in ``repair_antennas`` (``dbInst::getBBox``, placing a
   diode) in its first antenna round, before it saved anything.

The fifth run, with no antenna rounds and the database saved after the
route, added port buffers and kept a 20% drive margin, since sign-off's
slow corner takes the extraction's capacitance times 1.12:

.. list-table:: ECO, flow's extraction at the slow corner
   :header-rows: 1

   * - Step
     - Setup (TNS), ns
     - Slew misses
   * - routed, before the ECO
     - -1.172 (-801)
     - 792
   * - port buffers (77 inputs, 78 outputs)
     - -1.172 (-804)
     - 792
   * - drive repair (421 buffers, 490 resized)
     - -1.205 (-788)
     - 96
   * - setup repair (603 sized up, 273 pin swaps)
     - -0.588 (-249)
     - 95
   * - hold repair (27 buffers), estimate
     - -0.588 (-249), hold +0.113 slow and +0.050 fast
     - 95
   * - routed again and extracted (4,376 nets, 9.9 min, 0 violations)
     - -1.511 (-491), hold +0.116 slow and +0.030 fast
     - 280

The ECO lowered the total negative slack by 39%, but the worst path got
worse by 0.34 ns and the antenna count rose from 14 to 68 nets, since the
4,376 routed nets got no antenna round. The worst path after the ECO runs
through two of the drive repair's new ``sg13g2_buf_2`` fan-out buffers,
which drive 331 and 342 fF at 1.06 and 1.08 ns of slew, far more than the
estimate on the global routes gave them. How far the legalizer moved them
was not measured; with every old cell locked, new cells can take free sites
only. ``FINISH_FROM`` therefore stays at ``5_2_route``.

The finish stage then ran from ``5_3_eco.odb`` in ``/var/cache/kdsp-run22C``
(14 threads), and a sign-off run without drc, bench, mutants and coverage
(``--only``, ``--record``; the recorded figures were then set back to the
run above, which stays the run of record)::

  SIGNOFF FAIL kozhikode_dsp (not signed off): 21 passed; failed: goals; open: antenna, slack, electrical
  OPEN  slack        setup -2.117 ns func and capture slow (2,348 of 16,877 endpoints, TNS -1,074 ns),
                     worst u_host/u_regs/host_addr[8] to DMEM bank 1's A_DIN[17]; hold +0.030 ns
  OPEN  electrical   slew: 321 pins over at slow, 97 at typical, 34 at fast; capacitance: 1 pin
                     (ahb_hrdata[29]'s register, 311.6 fF against 300); port_buffers passes
  OPEN  antenna      68 nets
  PASS  equiv, gatesim 24 of 24, lvs, routing, ir, power (37.90 mW), clocks and 14 more

The ECO removed the port-buffer miss and four fifths of the slow corner's
slew misses and cut TNS by 30%, but lost 0.5 ns of WNS and added 54 antenna
nets. It counts as the first of the three attempts on the routed database,
and the next one must place its new cells before it locks the old ones and
end with antenna rounds that do not crash.

What failed or was not checked
==============================

- The drc, bench, mutants and coverage checks did not run on the ECO's
  result; on the route before it they passed.
- ``make check``, ``make clock-report``, ``make scan-sim`` and ``make views``
  were not run on run22's finished layouts. Sign-off's own clock figures
  give 2.274 ns of mean register insertion and 0.689 ns of clock skew at the
  slow corner.
- The repair stage's port buffers (``buffer_ports``, 175 buffers on
  ``3_3_stitch.odb`` in a trial), the 20% drive margins and the ECO's
  settings after its fifth run have not run through a full base flow.
- The cause of the 1.1 ns gap to run21b at the repair stage was not found.
- The respin was not routed on run22.
