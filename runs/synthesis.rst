=========================
Synthesis and MAC lanes
=========================

The first full synthesis (OpenROAD-flow-scripts, hierarchical with the core
kept, ``ABC_AREA = 1``, slow Liberty) ran at commit d3b0364 with both values
of ``MAC_LANES``. Counted from ``synth_stat.txt`` without buffers and tie
cells, it gave 69,933 cells with two lanes and 62,811 with one, against the
plan's 34,700 and 30,800. One lane comes nearest the 34,000-cell plan, so the
top-level default is ``MAC_LANES = 1``.

The count was repeated at commit b460e25, after the load-correction, resync and
review fixes, with ``make cells`` (``scripts/count_cells.tcl``, buffers and ties
aside). Runs ``build/rec`` (one lane) and ``build/rec2`` (two lanes).

.. list-table:: Cells by unit at commit b460e25, buffers and ties aside
   :header-rows: 1

   * - Unit
     - One lane
     - Flops
     - Two lanes
     - Flops
     - Plan
   * - ``u_core_a``
     - 16,385
     - 1,605
     - 19,024
     - 1,706
     - 9,100
   * - ``u_core_b``
     - 16,613
     - 1,605
     - 19,163
     - 1,706
     - 9,100
   * - ``u_core_c``
     - 16,556
     - 1,605
     - 19,137
     - 1,706
     - 9,100
   * - ``u_dmem``
     - 5,198
     - 456
     - 5,198
     - 456
     - 1,900
   * - ``u_imem``
     - 2,077
     - 266
     - 2,083
     - 266
     - 1,100
   * - ``u_host``
     - 2,827
     - 610
     - 2,822
     - 610
     - 2,000
   * - ``u_west``
     - 1,588
     - 233
     - 1,556
     - 233
     - 800
   * - ``u_east``
     - 1,507
     - 231
     - 1,518
     - 231
     - 800
   * - ``u_resync``
     - 1,256
     - 537
     - 1,256
     - 537
     - 800
   * - reset synchronizers
     - 12
     - 4
     - 12
     - 4
     -
   * - Total
     - 64,019
     - 7,152
     - 71,769
     - 7,455
     - 34,700

Both values miss the plan by a factor near two, and the two-lane count is over
the 68,000-cell ceiling of the limits. The cores carry most of the excess. The
library has no full-adder cell, so each 17 x 17 Booth array maps to about 1,160
cells, the CSRs with their two 64-bit counters to about 2,100, and the voters
and the pipeline control to about 1,000 and 2,700. The timing-driven ABC script
adds cells too (the closing notes of the flow give about 1.3 times against the
area script). The plan's estimate was not met, and no change to the RTL was made
to reach a size.
