=============================================================
Grtrep: repair on the global routes, and the SRAM outputs
=============================================================

Slack is at the slow corner with OCV and the specification's uncertainty,
hold at both corners, on global-route parasitics unless a line says
placement estimates or extraction. Violation counts are the timer's pins
over their limit at any corner. Every run here started from run18's stage
databases (commit b63acac), linked into the build folder
``/var/cache/kdsp-grtrep``, with the stage sources of this branch. The
first versions ran at 3 threads beside a trial harness at 1 thread, and the
committed one at 4.

Cause
=====

Every repair of run18 ran on placement estimates. On its global routes
setup read -2.543 ns (TNS -2,941 ns, 3,633 failing endpoints), 428 pins
were over their slew limit and 6 over their capacitance limit, and nothing
repaired them before the detailed route. Run18q's extraction then read
1,694 slew and 25 capacitance violations in the flow's own timing, and
sign-off (with its RC corners) 2,890 slew violations at the slow corner.

Fix
===

A new stage (``make grt-repair``) sits between the global route and the
antenna repair. It reads ``5_1_grt.odb``, times it on the global routes
and repairs, in this order: drive (``repair_design``), setup
(``repair_timing -setup``, WNS phase) and hold at both corners. The
incremental global route is opened before the first repair, so the
resizer routes each net it changes before timing it again. New cells
join their fence as in the other stages, and one incremental legalization
follows (``detailed_placement -incremental``), after which the changed
nets are routed again. A last drive repair on the legal positions is
legalized the same way. The stage writes ``5_1_grt_repair.odb``, and the
antenna stage now starts from it and checks its last congestion report.
``sg13g2_buf_1`` is not used by any repair in the stage.

Two things differ from the placement stages:

- The chains of rebuffer cells stay. In the first run their removal took
  the repaired setup from -1.439 to -2.325 ns before any legalization, and
  the next ``repair_design`` stopped, because the merged nets had no
  routes::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_core_c/fanout9127/X' and net 'u_core_c/net9126' at grid
      (2214000, 990000): found route to 1 pins, expected 5

- The timer's own fan-out count (``sta::max_fanout_violation_count``)
  crashed in ``CheckFanouts::check``, so the stage counts nets with more
  than eight loads on the database, antenna diodes aside.

Runs on run18's global routes
=============================

The stage ran in four forms. The first two repaired in rounds, each
legalized on its own: drive, setup, setup again by sizing alone, then hold.
The first of them removed the rebuffer chains and stopped as above, and
the second left them. The third did the same with the incremental legalizer,
and the fourth, the committed one, shares one legalization among all
repairs. One attempt of the fourth stopped on ``STA-0341`` (incomplete
command at end of file), because its script was edited while it ran.

.. list-table:: Setup (WNS / TNS, ns) before and after each legalization
   :header-rows: 1

   * - Step
     - Full legalizer
     - Incremental legalizer
     - One legalization
   * - Start
     - -2.543 / -2,941
     - -2.543 / -2,941
     - -2.543 / -2,941
   * - Drive repair, before / after legalization
     - -2.543 / -2.576
     - -2.543 / -2.536
     - -2.543 / (shared)
   * - Setup repair, before / after legalization
     - -1.439 / -2.146
     - -1.423 / -2.223
     - -1.349 / (shared)
   * - Sizing alone, before / after legalization
     - -1.762 / -2.600
     - -1.764 / -2.303
     -
   * - Hold repair, before / after legalization
     - not run
     - -2.302 / -2.496
     - -1.349 / -2.457 (TNS -2,376 / -2,950)
   * - New cells moved by the legalizer, mean / most (um)
     - 9.0 / 194.5, 13.2 / 194.5, none
     - 17.0 / 208.4, 14.9 / 198.3, none, 5.4 / 132.0
     - 9.7 / 313.3 (634 cells)
   * - Legalizer's total displacement (um)
     - 4,424, 31,068, 19,274
     - 2,727, 33,671, 10,584, 12,922
     - 47,936

The committed version (``make grt-repair BUILD=/var/cache/kdsp-grtrep
THREADS=4 -o .../5_1_grt.odb``, commit 61836bc) took 13.5 min from loading
to writing. Its figures equal those of the same commands at 3 threads
(commit b5432bd, without the report of the legalizer's moves). Its first
legalization placed 634 new cells, and its last drive repair inserted 11
buffers and resized 13 cells.

.. list-table:: Run18's global routes before and after the stage
   :header-rows: 1

   * - Item
     - Before (run18's ``5_1_grt.odb``)
     - After the stage
   * - Setup WNS / TNS (ns)
     - -2.543 / -2,941.5
     - -2.457 / -2,947.5
   * - Failing setup endpoints
     - 3,633
     - 3,599
   * - Hold WNS slow / fast (ns)
     - -0.303 / -0.199
     - -0.239 / -0.152
   * - Failing hold endpoints slow / fast
     - 205 / 297
     - 24 / 34
   * - Slew / capacitance violations
     - 428 / 6
     - 21 / 0
   * - Nets over the fanout limit
     - 0
     - 0
   * - Global route overflow
     - none
     - none
   * - clk register skew slow / fast (ns)
     - 1.036 / 0.436
     - 1.010 / 0.452
   * - fab_clk register skew slow / fast (ns)
     - 0.205 / 0.119
     - 0.236 / 0.167

Endpoint by endpoint, of the 3,633 that failed before the stage, 1,207
gained and 2,390 lost (0.011 ns gained on average), and the worst 100 gained
0.223 ns on average.

The worst path after the stage runs from ``u_core_c/u_fetch.count_q[1]``
into ``u_core_c/u_fetch.g_entry[0].word_q[29]`` (-2.457 ns), through 38
cells. It still has an ``sg13g2_buf_1`` fan-out buffer of eight loads from
the placement stages (``u_core_c/fanout9033``, 0.498 ns)::

     8    0.097    0.500    0.498   11.569 v u_core_c/fanout9033/X (sg13g2_buf_1)
     1    0.020    0.365    0.474   12.043 ^ u_core_c/_25126_/Y (sg13g2_a21oi_1)

The 21 slew violations that every repair left in place are of two kinds,
neither of them a data net (``report_check_types -max_slew -violators`` on
the stage's output):

- six pins of the clock nets behind the capture clock gates of DMEM and
  IMEM, up to 0.971 ns against 0.8 ns at
  ``clkbuf_0_u_dmem/g_capture[1].u_capture_gate.gated_clk/A``, which
  ``repair_design`` leaves to the tree,
- 15 unused inputs of DMEM bank 3 (``A_DIN[39]`` to ``[47]`` and ``A_BM[42]``
  to ``[47]``), up to 0.462 ns against the bank's 0.38 ns, on two shared
  ``sg13g2_tielo`` cells that drive eight or nine pins each.

Every legalization lost most of what the repair before it had won: 0.4 to
1.1 ns of WNS, whether it placed 634 new cells or none (the sizing round
only made room for 39 to 74 larger cells). The committed version's
legalization moved 414 of its 634 new cells (14.9 um on average) and 2,554
cells that were already legal (16.4 um on average). Its farthest moves::

    New cells moved in legalization: 414, 14.9 um on average
    Old cells moved in legalization: 2554, 16.4 um on average
      313.3 um: u_imem/hold24596 (sg13g2_dlygate4sd3_1, new, no region) from 1531.7 1406.2
      223.5 um: u_core_b/fanout8908 (sg13g2_buf_1, old, core_b) from 1526.4 1024.4
      214.3 um: u_core_b/_24925_ (sg13g2_nand2_1, old, core_b) from 1528.8 1013.0
      210.6 um: u_core_b/u_fetch.g_entry\[0\].word_q\[1\]$_DFF_P__3649 (sg13g2_tiehi, old, core_b) from 1529.3 1009.3
      208.4 um: u_imem/u_bank3/wire24038 (sg13g2_buf_16, new, no region) from 1710.2 1309.6

The three ``core_b`` cells belong to the fetch-buffer paths that lead the
failing list (run18's worst path ran through ``u_core_b/fanout8912`` and
``fanout8913``, beside ``fanout8908``), at the fence's north edge, where
the legalizer found no free site within 200 um. The two new cells were put
by the resizer where no row is: the hold cell over IMEM bank 1 (x = 1,240.8
to 1,837.3 um, y = 1,309.6 to 1,428.4 um) and the repeater on bank 1's pin
edge, inside its halo. So the setup repairs cannot survive legalization
until the fences have free sites where the critical paths are, which is
left to the placement work. Drive and hold repairs survive it.

Global route estimate against extraction
========================================

Run18's antenna-stage database (the same netlist as run18q's route, before
the filler cells) was timed on its global routes, and run18q's
``final.odb`` with its ``final.spef`` (the finish stage's extraction at
nominal RC), endpoint by endpoint (``runs/trial_grt_estimate.tcl``):

.. list-table::
   :header-rows: 1

   * - Item
     - Global routes
     - Extracted
   * - Setup WNS / TNS (ns)
     - -2.553 / -3,143
     - -3.292 / -3,646
   * - Failing endpoints
     - 3,756
     - 3,990
   * - Hold WNS slow / fast (ns)
     - -0.299 / -0.179
     - -0.630 / -0.306
   * - Slew / capacitance violations
     - 535 / 4
     - 1,694 / 25

Of the 16,524 endpoints, 15,010 have the same start point in both. Their
slack differs by -0.002 ns at the median (extraction minus estimate), from
-0.238 to +0.086 ns between the tenth and ninetieth percentiles. On the
3,013 that fail on the global routes the extraction is 0.12 ns worse at the
median (mean 0.106), and on the worst 100 it is 0.25 ns worse. The largest
gap is the worst extracted path, ``u_resync/u_run/copy_b_q`` into IMEM bank
0's ``A_REN``: -1.601 ns on the global routes and -3.292 ns extracted,
where the last inverter (``u_imem/u_bank0/_4_``, ``sg13g2_inv_1``) drives
198 fF with 1.242 ns of slew into the bank, and the bank's setup time
grows to 1.297 ns. Run18q's route was cut after two passes with 40,867
violations, so part of the gap is detours of an unfinished route. The
extracted count of slew violations is three times the estimate's.

Smallest drives
===============

Run18's global-route database holds 3,572 ``sg13g2_buf_1`` cells that drive
eight loads. The two on its worst path (``u_core_b/fanout16835`` and
``u_core_b/fanout8912``, 0.517 and 0.537 ns on the global routes) come from
``repair_design``'s fan-out repair, which takes the smallest buffer. With
``sg13g2_buf_1`` marked dont-use, ``repair_design`` on a copy of run18's
``3_3_stitch.odb`` inserted 12,775 buffers, none of that size. Its
eight-load fan-out buffers were 4,585 ``sg13g2_buf_2`` and 20
``sg13g2_buf_4``. The setting is ``GRT_REPAIR_DONT_USE``, and it applies in
this stage only, so the placement and tree stages still use the smallest
buffer.

SRAM outputs
============

In run18's placement each used bank output (39 of 48 a bank) drives one
capture flop (``g_capture[bank].word_q``), which global placement puts
toward the cores, up to 836 um from the pin. A buffer in front of each pin
now takes that load (``flow/sram_outputs.tcl``, sourced at the start of
the repair stage, before the placement repairs), and the net from the pin
to the buffer is kept from the resizer. A flop within 20 um of its pin
keeps it. A buffer in front of an outer bank joins the exclusive channel
region between the rows, without which the legalizer pushed 156 of them
out of that region, 200 um from their pins.

On a copy of run18's ``3_3_stitch.odb`` (the repair stage's input:
placement, spares and scan chains), placement estimates, slow corner
(``runs/trial_sram_outputs.tcl``): 311 of 312 outputs were buffered.

.. list-table::
   :header-rows: 1

   * - Bank
     - Farthest load before (um)
     - Largest load before (fF)
     - Farthest load after legalization (um)
     - Largest load after the drive repair (fF)
   * - DMEM 0
     - 835.7
     - 147.3
     - 15.6
     - 6.3
   * - DMEM 1
     - 99.6
     - 19.9
     - 15.6
     - 6.3
   * - DMEM 2
     - 508.2
     - 90.6
     - 17.5
     - 6.6
   * - DMEM 3
     - 484.4
     - 86.5
     - 17.0
     - 6.6
   * - IMEM 0
     - 603.5
     - 107.1
     - 18.4
     - 6.8
   * - IMEM 1
     - 181.2
     - 34.0
     - 18.4
     - 6.8
   * - IMEM 2
     - 137.3
     - 26.4
     - 15.7
     - 6.3
   * - IMEM 3
     - 792.0
     - 139.7
     - 15.7
     - 6.3

The legalizer moved the buffers 13.3 um at most. The bank's limit is
64 fF.

Not checked
===========

- No repair-stage or later database was built with the SRAM output
  buffers, so their effect on the read paths' setup after the tree and on
  the extracted loads is not measured.
- No detailed route started from this stage's output, so its estimate is
  not compared with an extraction of the repaired netlist. The comparison
  above is for run18's netlist without the stage.
- The antenna stage (``make antennas``, 4 threads, 15.1 min) ran on the
  committed version's output and wrote its database, which no detailed
  route has used yet: it started at -2.457 ns, found 240
  violations and placed 547 diodes in five rounds (the fifth still found
  21, as in run18), and its incremental global route ended without
  overflow. On the incremental-legalizer version's output (1 thread, 16
  min) it found 233 and placed 545.
- fab_clk's register skew rose from 0.205 to 0.236 ns at the slow corner
  in the stage, which repairs no clock net. This was not looked into.
- The stage's earlier versions ran at 3 threads, so that a trial harness
  could run beside them within the four threads given.
