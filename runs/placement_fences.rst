===========================================
Legal placement with room for shared logic
===========================================

These runs took the netlist of commit af39c97 (one lane, 7,152 flops, the same
RTL as the run at commit b460e25) from synthesis through detailed placement,
with eight threads, to find why detailed placement failed and to give the flow
a legal result for any netlist. Two floorplans were compared, with strips of
10 um and 50 um between the core fences and the memory blocks::

  make detail BUILD=/var/cache/kdsp-flow/s10 CORE_STRIP=10 THREADS=8
  make detail BUILD=/var/cache/kdsp-flow/s50 CORE_STRIP=50 THREADS=8

Slack is at the slow corner with wires estimated from placement, from
``scripts/report_timing.tcl``. Hold is at the fast corner with ideal clocks.

Cause of DPL-0036
=================

The global placer places the cells of each region in that region, and the
other cells around all the regions. It stops at 10% overflow, and the top
level left 416 cells (10 um strips) or 495 cells (50 um) inside the core
fences. The legalizer searches 500 sites sideways and 100 rows up or down, so
a cell deep inside a 723 um fence cannot reach a legal site. The repair stage
then put about 11,000 new buffers wherever the nets ran, across fences, over
the SRAM banks and into the three corner regions of the host port and the
stream engines. The legalizer keeps every cell that is not a member out of
every region, inclusive ones too. In the 10 um run its first attempt failed
on 462 cells, of which 177 were host-port buffers and 88 east-engine buffers
that repair had left in those corners.

Fix
===

``clear_fences`` (in ``flow/common.tcl``) runs before each legalization. A
region member outside its region is pulled to the nearest point inside it. A
loose cell inside an inclusive region joins that region's group. Any other
cell inside a core fence is pushed across the nearest fence edge that leads to
free space. Global placement is now followed by its own legalization, so the
spare-cell and stitch stages start from a legal database.

Cells made by repair are sorted by the signals they carry. A new cell that
sits in a core fence joins that core's group only if every register that
drives it, or every register that it drives, belongs to that core. Any other
cell there, such as a buffer of a resync broadcast net or of one core's result
on its way to another, is pushed out, so that one upset cannot reach two
copies. In the 50 um run, 6,534 of the 11,025 new cells joined a fence and
1,487 were pushed out.

The placed-design check has a new item for each core fence that fails on any
foreign cell inside it. It passed on the stitched database and failed on it
once a host-port flop was moved into the fence of ``u_core_b``
(``CHECK_STRAY_CELL``)::

  FAIL regions/core_b/members: 1 other cells inside: u_host/u_regs.inject_flip_q\[2\]$_DFF_PN0_

Strips of 10 and 50 um
======================

.. list-table:: Comparison of the two floorplans
   :header-rows: 1

   * - Item
     - ``CORE_STRIP = 10``
     - ``CORE_STRIP = 50``
   * - Core fence
     - 723.4 x 744.7 um, 46% filled
     - 723.4 x 665.3 um, 51% filled
   * - Top-level cells in fences after global placement
     - 416
     - 495
   * - Placer's weighted congestion (GPL-1005)
     - 1.528
     - 1.180
   * - Largest move when legalizing global placement
     - 300.8 um
     - 173.3 um
   * - Buffers from ``repair_design``
     - 12,988 (+9.1% area)
     - 10,955 (+7.1% area)
   * - WNS after ``repair_design``
     - -12.939 ns, 5,338 endpoints failing
     - -11.326 ns, 5,468 endpoints failing
   * - WNS, TNS after ``repair_timing`` (before legalization)
     - -4.387 ns, -11,573 ns
     - -6.641 ns, -15,391 ns
   * - Detailed placement
     - failed on 169 cells (DPL-0036)
     - legal, largest move 310 um

The picture of the 10 um run shows the resync controller and half of the IMEM
logic in the north-west corner, more than 1 mm from ``u_core_c``, because the
strips could hold neither. With 50 um the resync controller sits in the north
strip above ``u_core_a`` and ``u_core_b``, the IMEM logic in the channel and
the north strip, and the DMEM logic in the south strip, as the specification's
floorplan has them. The 169 cells that could not be legalized in the 10 um run
(after the fix) were buffers of the resync controller (111), DMEM (38), the
host port (13) and IMEM (6), 90 of them wire buffers, all outside every
region. The first of them listed were DMEM wire buffers in the 28 um gap
between ``u_core_a`` and ``u_core_b``, which carries the nets between the
north and south strips and had no room left. The better slack of the 10 um run before legalization comes
from the repair stage (below), not from the floorplan, and that run never gave
a legal database. The flow's setting is now ``CORE_STRIP = 50``.

Repair
======

``repair_design`` takes about 15 minutes and ``repair_timing`` with its
default sequence about 20. The default sequence works on the worst endpoint
until it is stuck and then stops the run. In both runs it stopped on
``u_dmem/u_scrub.req_index[3]``, after 2,000 iterations at -3.92 ns (10 um)
and after 1,200 at -6.40 ns (50 um), with about 5,200 endpoints still failing.
On the 10 um path it had strung 18 ``rebuffer`` cells of ``sg13g2_buf_1``, each
with a fanout of one and no wire between them, in front of the DMEM request
logic (1.7 ns). Removing every chain of four or more such cells (131 cells)
after repair did not change the worst slack (-4.387 ns) and made the total
0.5% worse, so the chains are a symptom of the stuck endpoint rather than a
cause.

The estimate before legalization is not trustworthy. The repaired database
has buffers over the SRAM banks and piled at fence edges, and legalizing it
moved cells by up to 310 um and took the 50 um run from -6.641 ns to -8.793 ns
(TNS -17,368 ns, 4,715 endpoints). The detail stage therefore repairs setup
again on the legal positions and legalizes once more. It uses the WNS phase
of ``repair_timing``, which marks a stuck endpoint and goes on to the next.
Run with the TNS phase as well, it took the legal database from -8.830 ns to
-4.370 ns in about 3,100 WNS iterations, and was stopped 30 minutes into the
TNS phase with 5,058 endpoints left, so the TNS phase is not used.
``-max_iterations`` did not bound the WNS phase (it ran past 1,500).

The WNS phase alone ended after 3,047 iterations at -4.411 ns, but the second
legalization took the database to -13.716 ns. The WNS phase had stacked
chains of up to several dozen ``rebuffer`` cells of ``sg13g2_buf_1`` on one
spot, and legalization spread them into a string of wires of about 0.05 pF
each (0.45 ns a stage) in front of ``u_dmem/u_request.vote_minority[1]``.
Removing the 411 cells in chains of four or more took the legal database to
-6.423 ns without any move. The detail stage now removes those chains after
its repair, repairs the slew that the removal leaves (251 nets) and then
legalizes.

Result
======

The detail stage with the chain removal was not run from start to end. The
database below is the legal result of the detail stage without it
(``3_5_detail.odb``), taken through the same last steps by a script of its
own: chain removal (411 cells), ``repair_design`` (234 buffers, 121 resized),
fence assignment (44 joined, 66 pushed out) and legalization (largest move
191.7 um). Run folder ``/var/cache/kdsp-flow/s50``, database
``flow/3_5_eco.odb``, picture ``placement_fences.png``.

.. list-table:: Slack of the legal database, estimated wires
   :header-rows: 1

   * - Clock
     - Check
     - Corner
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - clk
     - setup
     - slow
     - -6.751
     - -13,239
     - 4,517 of 14,687
   * - clk
     - hold
     - fast
     - -0.056
     - -0.402
     - 19
   * - fab_clk
     - setup
     - slow
     - 7.555
     - 0
     - 0
   * - fab_clk
     - hold
     - fast
     - 0.051
     - 0
     - 0

.. list-table:: Before and after, 50 um strips
   :header-rows: 1

   * - Database
     - WNS clk (ns)
     - TNS clk (ns)
     - Legal
   * - Record run at commit b460e25, after repair
     - -5.787
     - -16,169
     - no (DPL-0036)
   * - After repair (``3_4_repair.odb``)
     - -6.641
     - -15,391
     - no
   * - First legalization (``3_5_first.odb``)
     - -8.793
     - -17,368
     - yes
   * - WNS phase and second legalization (``3_5_detail.odb``)
     - -13.716
     - -11,851
     - yes
   * - Chains removed, slew repaired, legalized (``3_5_eco.odb``)
     - -6.751
     - -13,239
     - yes

Utilization is 57.2% of the core (cells 1,181,744 um2, spares 2.26% of the other cells).
The worst groups are the EX-stage forward result of a core into the DMEM
scrubber's write watch, wait counter and request index (-6.75 ns), into the
read-modify-write registers (-6.08 ns) and into the stream engines' grants
(-6.25 ns), and the resync controller's copy registers into the register
files of all cores (-5.39 ns, 1,440 endpoints). The plan's timing-budget rows
read -2.28 ns (peer vote), -1.67 (Booth), +1.53 (accumulate), -1.64 (fetch
address), +0.90 (IMEM read), -3.72 (decode), -2.22 (ID/EX gates), -4.55
(DMEM request), -4.94 (store data), +0.51 (DMEM read), -4.56 (load write-back),
-2.70 (load syndrome) and -4.14 ns (read-modify-write). These are the RTL
paths that the placement record names, and the pipeline changes it calls for
are still needed.

The placed-design check passed all 70 items on this database, and
``make check-bad`` saw it fail three (the moved bank's rows, gap and
keep-out). Congestion was read only from the placer (weighted congestion
1.180 at global placement). ``make congestion`` on ``3_5_first.odb`` was still
in the router's overflow iterations (33 of 50) after 45 minutes and was
stopped, so no global-route overflow was read. That alone says the overflow
is large.

What was not done
=================

- The first repair pass still uses the default sequence, which stops on the
  first stuck endpoint. The WNS phase was tried only after legalization.
- Hold was not repaired. It is judged with ideal clocks, before a clock tree.
- Global routing did not finish, so the overflow and the timing on global
  routes are unknown, and the estimate's error against routed wires is not
  measured.
- 153 repair buffers that carry one core's signals lie outside its fence
  (mostly toward the DMEM voters) and are not held 20 um from the other
  cores' buffers.
- Detailed routing was not run.
