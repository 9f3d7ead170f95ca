=====================================================
Run23: the flow times the corners as sign-off does
=====================================================

Cause
=====

Run22's sign-off read -1.621 ns of setup at the slow corner where the flow's
own extraction of the same route read -1.172 ns. The two use the same
extraction rules (the platform's ``rcx_patterns.rules`` is a link to the
kit's ``IHP_rcx_patterns.rules``), and the worst path's cells and wires were
the same, but each net's capacitance in sign-off's report was 11 to 12%
higher (``u_dmem/fanout17549``: 219.8 fF at sign-off, 197.9 fF in the flow).
Sign-off writes one extraction and gives each corner its own copy, with the
capacitance unit scaled in the header:

.. code-block:: text

   parasitics/slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   parasitics/typ_1p20V_25C.spef     *C_UNIT 1 PF
   parasitics/fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Resistance stays as extracted. So sign-off times the slow corner at its
maximum RC and the fast corner at its minimum, while every estimate of the
flow (placement, global routes, the tree's balancing) and its reading of its
own extraction used the nominal values at both corners. Every repair stage
therefore aimed at a slow corner 12% lighter than the one that is signed off.

A first guess, the via resistance, was measured and dropped: the platform's
``set_layer_rc -via`` writes 2 ohm a cut into the database against the
technology LEF's 20, but an extraction of run22's route with the LEF's values
set gave a SPEF identical to the flow's, line for line after the header, and
the same -1.172 ns, since the extraction takes its resistances from the rules.

Change (commit a018d9e)
=======================

``flow/corner_rc.tcl`` sets the platform's wire and via values for each corner
with the capacitance times 1.12 at the slow corner and 0.88 at the fast one,
and reads an extraction for each corner with the same factor in its
``*C_UNIT`` line, as sign-off does. Every stage's ``load_design`` uses it, as
do the tree's balancing, the finish and ECO stages' timing, the clock report,
the skew-path report and the timing views (slow, typical and fast factors).

Measured on run22's databases with the change and nothing else:

.. list-table:: Setup at the slow corner, clk, ns (TNS, failing endpoints)
   :header-rows: 1

   * - Database and parasitics
     - Nominal (the flow before)
     - With the corner factors
     - Sign-off
   * - run22 route, the flow's extraction
     - -1.172 (-801, 2,118)
     - -1.621 (-1,540, 2,589)
     - -1.621 (-1,540, 2,589)
   * - run22 repaired global routes, estimate
     - -0.761 (-859, 2,147)
     - -1.148 (-1,474, 2,588)
     - not run

The flow's extraction with the factors gives sign-off's worst slack, TNS and
count of failing endpoints exactly. Hold at the fast corner reads -0.004 ns
in the flow (one endpoint) where sign-off, which times one corner to a session,
read +0.003 ns.

Run23
=====

Run23 is ``make signoff THREADS=14 SIGNOFF_JOBS=10`` from commit a018d9e in a
new build folder (``/var/cache/kdsp-run23``), so every stage ran from the
RTL. It is the first run with the repair stage's port buffers (97 input and
78 output ``sg13g2_buf_2``).

.. list-table:: Setup at the slow corner, clk, ns (TNS); run22's figures are at nominal capacitance and not comparable except where marked
   :header-rows: 1

   * - Stage
     - Run22 (nominal)
     - Run23 (corner factors)
   * - repair stage, end
     - -1.356 (-1,584)
     - -1.506 (-2,246)
   * - detailed placement, end
     - -0.880
     - -0.835 (-564), hold -0.166 ns before the tree
   * - tree stage: after the tree, end with hold met
     - -1.069 (-1,118) at the end
     - -1.893 (-1,315), -1.033 (-1,179)
   * - global routes
     - -1.441 (-1,591)
     - -3.056 (-1,825)
   * - repair on the global routes: before legalization, end with hold met
     - -0.588, -0.761 (-859); -1.148 (-1,474) with the factors
     - -0.880 (-1,006), -1.092 (-1,334)
   * - register skew, slow: end of tree stage, global routes, their repair
     - 0.724, 0.353, 0.396
     - 0.789, 0.442, 0.433

The worst path on run23's global routes, before their repair, ended at IMEM
bank 1's ``A_REN``, driven by the bank's ``sg13g2_inv_1`` into 271 fF (1.70 ns
of slew, 1.917 ns of setup time at the macro); the drive repair took it off the
top of the list. The legalization inside the repair on the global routes cost
0.2 ns (-0.880 to -1.079 ns), against the 0.1 ns that closure asks for.

ECO attempts on run22's route
=============================

The ECO stage (``flow/eco.tcl``) repairs drive, setup by sizing and pin swaps
alone, and hold on the extracted routes, legalizes, takes the wires off every
net whose pins changed, and routes those again. Each attempt below started
from run22's detailed route (``5_2_route.odb`` of ``/var/cache/kdsp-run22C``),
ran at 4 threads, and ended with 0 router violations. With the corner factors,
the ECO's own extraction at its end gives sign-off's setup figures, so no
sign-off run was spent on attempts 2 and 3. Before any ECO: -1.621 ns
(TNS -1,540 ns), 1,654 slew misses at the slow corner in the flow's count.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - On the repair's estimate
     - Cells and nets
     - Routed and extracted
   * - 1 (run22, five runs, runs/route_run22.rst)
     - nominal capacitance, unchanged cells locked while the changed ones
       are legalized
     - -0.588 ns
     - 155 port and 421 drive buffers, 603 upsizes, 4,376 nets routed again
       in 9.9 min
     - sign-off: -2.117 ns (TNS -1,074), 321 slew misses, 68 antenna nets
   * - 2
     - the corner factors, otherwise as attempt 1
     - -0.832 ns (TNS -498) after the setup repair
     - 875 new cells, 2,351 new, resized or moved, 6,281 nets routed again in
       25.5 min
     - -2.312 ns (TNS -1,059), 440 slew misses
   * - 3
     - every cell free to move in the legalization (a limit of 50 x 20 um
       stopped it on a resized buffer in a bank's pin strip, DPL-0017, so it
       ran again without the limit)
     - -0.832 ns
     - 3,559 unchanged cells moved, 6.9 um on average and 162 over 20 um;
       12,234 nets routed again in 45.5 min
     - -9.280 ns (TNS -1,816), 799 slew and 9 capacitance misses
   * - 4 (commit of this record)
     - as attempt 2, but only the new cells go through the fence clean-up,
       and a resized cell that legalization takes over 10 um from where the
       repair put it goes back to its old size and place
     - -0.832 ns
     - 1,825 cells moved in the first legalization, 381 over 20 um (the
       farthest the port buffers, 476 um, which run22 lacked); 322 resized
       cells went back; 875 new cells, 5,597 nets routed again in 34.4 min
     - -1.646 ns (TNS -895), 470 slew misses, hold +0.005 ns fast

Attempt 2 lost its gain in the legalization: with every unchanged cell locked,
a cell that had grown found room only far off. 153 cells moved over 20 um,
registers sized up from ``sg13g2_sdfrbpq_1`` to ``_2`` went up to 205 um
(``u_core_b/ex_pc_q[31]``), and the worst path ran from
``u_dmem/u_rmw.merge_bank_q[1]`` through a ``sg13g2_nor2_2`` driving 212 fF.
Attempt 3 spread the resync window's logic, whose nets then carried 0.2 to
0.3 pF. In both, the fence clean-up that the placement stages use also moved
35 antenna diodes that sat in fences, up to 234 um from their nets.

Route, finish and sign-off
==========================

From the antenna stage on (five diode rounds on the global routes, 269 + 96 +
40 + 27 + 20 diodes), the detailed route's main passes took 45.8 min at 14
threads (pass 0: 58,342 violations; run22: 55.4 min) and ended with 0
violations; its two antenna rounds (101, then 19 nets) took 17.7 and 17.2
min, and 14 nets stayed over the ratio. The route stage took 83 min, while
ECO experiments ran beside it at 4 threads.

.. list-table:: Stage run times of run23 (make signoff, 14 threads)
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 2
   * - floorplan, scan, grid
     - 0.1
   * - placement, spares, stitching
     - 6.6
   * - repair
     - 17.9
   * - detailed placement
     - 16.9
   * - tree
     - 8.5
   * - global route, its repair, antennas
     - 3.8, 8.3, 6.2
   * - detailed route with two antenna rounds
     - 83.4
   * - finish (database, extraction, GDS)
     - 2.1
   * - views
     - 3
   * - sign-off run, 10 checks at a time (DRC 2,595 s)
     - 43
   * - own checks (reset simulation, reset paths, scan shift, placed design,
       clock report, views check)
     - 6

Sign-off (``--record``, runs/signoff.csv): SIGNOFF OPEN with 26 checks
passed, open antenna, slack and electrical.

- Setup, func and capture: -1.269 ns slow (2,276 of 16,877 endpoints, TNS
  -1,474 ns), +1.302 ns typical, +2.209 ns fast; shift: +4.108, +5.431,
  +6.178 ns. The flow's extraction in the finish stage read the same -1.269 ns
  and 2,276 endpoints.
- Hold, func and capture: +0.058, +0.035, +0.014 ns at slow, typical and
  fast; shift: +0.168, +0.092, +0.014 ns.
- Electrical: slew 552 pins at the slow corner (run22: 1,630), 19 at typical
  and 32 at fast, where IMEM bank 3's tied ``A_BIST_ADDR`` pins see 0.68 ns
  against the macro's 0.476 ns; ``port_buffers`` finds ``rst_n`` and
  ``fab_rst_n`` alone without a buffer (run22: 102 ports). The repair stage's
  ``buffer_ports`` leaves out inputs under case analysis, which the flow's
  constraints put on the two reset pins; the repair stage now puts a buffer
  beside each with ``insert_buffer`` (tried on run23's stitched database,
  where each pin's two loads moved behind the buffer; not yet in a full run).
- The tied ``A_BIST_ADDR`` pins: one ``sg13g2_tielo`` drove all eight of IMEM
  bank 3's (about 6 fF each), since the placement stage shares a tie cell
  among up to eight loads within a 40 um square. From the next run it shares
  one among four SRAM pins at most (``TIE_MACRO_FANOUT``); the placement stage
  with that change, run on run23's grid database, left 281 ``sg13g2_tielo``
  and 1,486 ``sg13g2_tiehi`` (153 and 1,446 in run23) and legalized.
- Antenna: 14 nets, worst ratio 411.5 at IMEM bank 1's ``A_DIN[16]`` on
  Metal4.
- Passing: DRC (0 markers, density not checked), LVS (SRAMs as black boxes),
  routing (0 router violations), clocks, ir (1.38 mV, 0.11%), power
  (38.02 mW), gatesim 24 of 24, equiv, bench 16 of 16, mutants, coverage.
- Size: die 3,370,778 um2, cell area 1,395,257 um2 (61.1% of the core),
  90,126 placed cells, 73,373 synthesized cells (66,355 logic cells).
- Clock: mean register insertion 2.286 ns slow; ``make clock-report`` on the
  extracted layout: register skew 0.707 ns slow and 0.423 ns fast (FAIL
  against 0.30 ns), gates 0.460 ns, SRAMs 0.181 ns, and 20% of the register
  insertion shared up to ``clock_tree_clk_8_1448``.
- Own checks: reset four-state simulation, reset paths, scan shift (eight
  chains), placed design (76 of 76) and the views check pass.

The failing endpoints group by start and end (bits aside) as follows; 76% of
the TNS is one class.

.. list-table:: Largest setup classes of run23 at the slow corner
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - Worst (ns)
     - Sum (ns)
   * - u_core_b/fault_q -> u_core_c register file
     - 480
     - -1.269
     - -517
   * - u_core_b/fault_q -> u_core_a register file
     - 480
     - -0.985
     - -378
   * - u_core_b/fault_q -> u_core_b register file
     - 354
     - -0.868
     - -225
   * - u_resync/u_state/copy_b_q -> u_core_b register file
     - 81
     - -0.805
     - -55
   * - u_core_a/load_word_q -> u_core_b register file
     - 45
     - -0.810
     - -30

On the worst path, ``fault_q`` of core b reaches its write enable through four
fan-out buffers (1.0 ns) and a ``sg13g2_nor2_1`` driving 85 fF (0.92 ns),
crosses into core c's voter and row decoder, and ends at a register-file bit
whose row's gated clock arrives 0.44 ns before the launching register's clock.

ECO attempt 5, on run23's route
===============================

Attempt 4's script, with one more rule: a new buffer that legalization takes
over 10 um from where the repair put it is taken out again (on run22 a drive
buffer so moved drove 404 fF on the worst path). Build folder
``/var/cache/kdsp-run23E``, 4 threads.

- Before: -1.269 ns (TNS -1,474 ns), 566 slew misses in the flow's count.
- Repairs on the extracted routes: drive -1.220 ns, setup by sizing -0.925 ns
  (TNS -499), hold met.
- Legalization: 1,150 cells moved, 283 over 20 um; 219 new buffers taken out
  (among them the port buffers that the ECO's ``buffer_ports`` added and that
  went 480 um), 229 resized cells put back; 252 new cells stayed; 3,339 nets
  routed again in 28.1 min with 0 violations.
- After, extracted: -1.297 ns (TNS -1,380 ns, 2,093 endpoints), 253 slew
  misses, hold +0.010 ns fast; 25 nets over the antenna ratio, since the ECO
  runs no antenna round.

So the ECO gains TNS (6%) and slew misses but loses 0.03 ns of worst slack,
and the finish stage keeps starting from the route. Across the five attempts,
what the sizing gains on the estimate (0.3 to 0.8 ns) is lost where a cell
grows and finds no room beside it; an ECO that sizes only where the row has
room, or that keeps area free beside the critical cells, has not been tried.

Global-route estimate against the extraction
============================================

On run22's routed database (its global routes are kept in it), the
estimate on global routes and the extraction were timed in one session with
the corner factors (``/var/cache/kdsp-corr``). The estimate read -1.272 ns
(TNS -1,541 ns, 2,615 endpoints), the extraction -1.621 ns (TNS -1,540 ns,
2,589 endpoints). Over the 2,592 endpoints that fail in both, the extraction
minus the estimate is -0.023 ns on average, -0.049 ns median, and between
-0.282 and +0.243 ns for 80% of them. The endpoints that the extraction puts
worst are the DMEM banks' ``A_ADDR`` and ``A_DIN`` pins, which the estimate
read 0.3 to 1.0 ns better (bank 0's ``A_ADDR[1]``: -1.514 ns extracted,
-0.499 ns estimated): the wiring into the banks' pin rows is longer than
the global route's.

Respin on a finished layout
===========================

The respin's two scripts ran on run22's finished layout (``final.odb`` of
``/var/cache/kdsp-run22F``, build ``/var/cache/kdsp-respin22/respinR``, 4
threads). The east change's route took 18.9 min and the flag's 14.9 min, each
ending with 0 violations, and each script found all 212,416 instances (fill
included) with their masters and places unchanged. The respin's finish stage
read -2.331 ns of setup (TNS -1,645 ns, 2,616 endpoints) at the slow corner
with the corner factors, against that base's -1.621 ns: the change costs 0.71
ns there. Run23's ``make signoff`` runs the same scripts on run23's layout
after the base's sign-off.

Not done
========

- No RTL change: the classes above need one (a copy of ``fault_q`` for the
  write enable, or a registered voted write) or a floorplan change.
- No sign-off run on the ECO databases; their setup figures are the flow's
  extraction with the corner factors, which equalled sign-off's on run22 and
  run23.
