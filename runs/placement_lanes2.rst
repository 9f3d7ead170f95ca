===================================
First placement, two lanes
===================================

The first pass through placement used the two-lane netlist of commit d3b0364,
memory-side strips of 50 um above and below the core regions, and global
placement with one site of padding on each side of a cell.

The fenced core regions came out at 730 x 680 um and were too small for the
cores, which are twice the planned size::

  [INFO GPL-1002] Placed Cell Area            394193.8941
  [INFO GPL-1003] Available Free Area         486505.9584
  [INFO GPL-1004] Minimum Feasible Density        0.8100 (cell_area / free_area)

Timing repair then filled the fences further, and detailed placement had to
move cells far to legalize them::

  max displacement          368.9 u
  delta HPWL                   28 %

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS on clk (ns)
     - TNS (ns)
   * - Repair (3_4)
     - -3.655
     - -21,573
   * - Detailed placement (3_5)
     - -10.872
     - -37,355

Hold at the fast corner was -0.019 ns. The run decided two changes: one MAC
lane (see the synthesis record), and memory-side strips of 10 um so that the
core regions grow to about 720 x 741 um.
