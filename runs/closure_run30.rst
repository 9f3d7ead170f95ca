================================================
Run30: capture bands in front of the DMEM banks
================================================

Cause
=====

Run27's detailed route, bounded to 8 iterations, ended with 1,365
violations at four corners where the banks' read data meets the registers
that capture it. Those registers were free to move, and sat at their loads:
DMEM bank 0's 0.8 mm and bank 2's 1.1 mm east of their pins, IMEM bank 0's
0.49 mm east. From the 9th iteration on, the router worked on those corners
with one thread for 8 to 22 minutes an iteration, so no route of the flow's
30 iterations ended within a session.

The fix keeps each bank's 39 capture flops, their clock gate and their tie
cells in an exclusive band in front of the bank's own pins, as wide as the
bank and two rows deep beyond the halo (``flow/floorplan.tcl``,
``CAPTURE_BAND_MEMORIES`` and ``CAPTURE_BAND_ROWS`` in ``flow/config.mk``).
The clock tree counts a band as no region, and the strips' reserve cells
leave the bands free. The bands are not in the flow (see Spare cells in the bands
below). Three starts were made from run27's synthesis netlist,
each a ``make signoff THREADS=12 SIGNOFF_JOBS=10`` in a new build folder
with the flow's own settings (30 iterations, two antenna rounds).

.. list-table:: Starts with capture bands, setup at the slow corner in ns (TNS)
   :header-rows: 1

   * - Start
     - Run28 (781c30d)
     - Run29 (ef778a9)
     - Run30 (ddf4ba0)
     - Run27 (no bands)
   * - Bands
     - every bank, four rows
     - every bank, two rows, no reserve cells in them
     - DMEM banks only, two rows
     - none
   * - Repair stage, end
     - -1.515 (-1,779)
     - -2.205 (-4,095)
     - -1.037 (-2,585)
     - -1.705 (-2,339)
   * - Detailed placement, end
     - -1.700 (-2,006)
     - -1.730 (-3,742)
     - -0.696 (-593)
     - -0.895 (-1,347)
   * - Tree stage, end with hold met
     - -2.516 (-3,451)
     - stopped
     - -0.864 (-874)
     - -0.817 (-1,100)
   * - Global route
     - over 28 extra iterations in 20 min, stopped
     -
     - no overflow after 17 extra iterations, -1.736 (-1,490)
     - no overflow, -3.211 (-1,614)
   * - Repair on the global routes, end with hold met
     -
     -
     - -1.209 (-928)
     - -1.144 (-1,038)

With four-row bands (run28) each band was filled to about 30%, and the
logic of the strip above the inner DMEM banks was packed into the rows
behind them: 83% on average and 108% at most in 50 x 25 um bins at the tree
stage, against 62% and 97% in run27. The tree stage's legalization moved
cells by up to 274 um and lost 0.5 ns, and the global route ran extra
iterations for over 20 minutes before it was stopped.

With two-row bands at every bank (run29), the IMEM bands pulled the cores'
fetch logic to the tops of the core regions: 85 to 107% in 100 x 14 um bins
at global placement, against about 65% in run27. Legalization in the
detailed-placement stage moved 363 cells of core b from the region's
upper-left corner by up to 335 um, and the stage ended 0.8 ns worse than
run27's; the run was stopped there.

Run30 keeps bands at the DMEM banks only. Its global placement took 18
minutes (11 returns to a snapshot in the routability mode, against 3 in
run27) and ended at a weighted congestion of 1.196 (run27 1.299). Register
skew was 0.708 ns at the end of the tree stage and 0.911 ns after the
repair on the global routes (run27 0.393 and 0.399). The antenna stage found
36 violations and inserted 50 diodes in its second round.

Detailed route
==============

Run30's route (12 threads) started at 18:21 and was stopped at 20:11, after
iteration 7, to record the session's work. Its first three
iterations took 14 to 16 minutes each and the next five 11 to 12 (run27:
13, then 7 to 9).

.. list-table:: Violations after each iteration of the detailed route
   :header-rows: 1

   * - Iteration
     - Run27 (no bands)
     - Run30 (DMEM bands)
   * - 0
     - 57,857
     - 71,581
   * - 1
     - 30,615
     - 39,517
   * - 2
     - 27,332
     - 35,904
   * - 3
     - 3,799
     - 6,602
   * - 4
     - 2,292
     - 4,362
   * - 5
     - 2,015
     - 3,741
   * - 6
     - 1,715
     - 3,427
   * - 7
     - 1,617
     - 3,164

From its first iteration on, run30's route read more violations than
run27's, so the DMEM bands did not clear the route's crowded corners. Where
run30's violations lie was not read, since the router writes its report
only at the end.

Spare cells in the bands
========================

CI's placement of ddf4ba0's flow (three threads) failed the placed-design
check on spare-cell reach: 36 capture flops of DMEM banks 0, 1 and 3 lay
beyond 75 um of a spare gate, 101.8 um at most, where the band's two rows
left the spare clusters no room beside the flops. Covering each band with
clusters of its own band left 17 beyond (94.3 um), and so did clusters at
half the radius. Run30's own make signoff would meet the same check after
its route. The bands were therefore withdrawn from the flow (213a7cb), and
the floorplan, clock tree, placement and settings are those of 7dc06e0
again; ddf4ba0 rebuilds run30.

Respin
======

The respin's patch derivation now holds every net that a patch loads to the
fan-out limit (7c9199c, runs/respin_eco.rst). No respin has been built
with it.

Not run
=======

- Run30's detailed route was stopped after iteration 7, and no sign-off
  of run30 has run.
- No respin was built on any of runs 28 to 30.
- Runs 28 and 29 were stopped before the global route ended.
