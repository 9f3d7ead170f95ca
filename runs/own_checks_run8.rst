===============================
Own checks on run8's databases
===============================

The checks were run at commit a7d3705. The bench ran through
``signoff run signoff/kozhikode_dsp.toml --only bench``. The placed-design
check and the cell count read copies of run8's ``2_1_floorplan.odb``,
``3_5_detail.odb`` and ``4_1_cts.odb`` and its synthesized netlist (run7d's
placement with the stages of ff580b4), with the settings of
``flow/config.mk`` at a7d3705.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Time
   * - Bench, all twelve runs
     - 16 of 16 items, west word readable after 3 cycles, first east word
       after 5, resync 33 cycles
     - 77 s, of which 4.5 s simulate
   * - ``make latency-bad``
     - each of the three late copies fails its measurement (4, 6 and 41
       cycles)
     - 3 min 11 s
   * - ``make check`` on ``3_5_detail.odb``
     - 69 of 72, the SRAM gap setting and both block gaps fail
     - 1 min 43 s
   * - ``make check`` on ``4_1_cts.odb``
     - 69 of 73, as above and ``spares/leaves``
     -
   * - ``make check-cores-bad``, ``check-spares-bad``, ``check-start-bad``
     - each check fails on its bad input
     -
   * - ``make cells``
     - 66,633 cells against 34,000 within 10%, fail, open in
       ``signoff/pending``
     -

Latency bounds
==============

The bench reaches no signal inside the design, so each bound is timed between
two events at the ports or from an edge that the interface specification
fixes. In the ``streams`` run the cores are stopped. The host reads WEST_WRITE
30 times while one west word arrives, at distances of -3 to 6 edges from the
word's transfer to the read's edge 0, three reads at each distance. It then
starts eight one-word bursts by host writes of EAST_START::

  [6676] west word read from 3 edges after its transfer, last missed at 2; 30 samples, 3 at the bound
  LATENCY PASS west word readable within 3 cycles (measured 3)
  [7159] first east word taken 5 to 5 edges after the start write, 8 samples
  LATENCY PASS first east word within 5 cycles (measured 5)

In the ``resync`` run the program ``restart.S`` flips bit 20 of x10 in core B
and stores x10 to CTRL, then stores to CTRL in each of the next 17 cycles, each
store toggling WEST_EN. The first store mismatches at the request vote. It and
four more take effect before the halt, and the other thirteen after the
restart::

  [24570] west_ready toggled 18 times, 5 before the resync
  [24570] resync from the mismatch to the first cycle of fetch: 33 cycles
  LATENCY PASS resync within 40 cycles of the last mismatch (measured 33)

Before the commit, a copy of the bench with probes on internal signals gave
the same edges. The host access edge equalled the edge at which the register
block took the access in all 30 west reads and 8 east writes, and the resync
ran from the DMEM vote mismatch in cycle 24,013 to the fetch request in cycle
24,046. The probes are not part of the bench.

``make latency-bad`` applies ``tests/cases/late_west.sed``,
``late_east.sed`` and ``late_resync.sed`` to copies of ``kdsp_west.sv``,
``kdsp_east.sv`` and ``kdsp_resync.sv`` and runs the bench on each copy::

  LATENCY FAIL west word readable within 3 cycles (measured 4)
  LATENCY FAIL first east word within 5 cycles (measured 6)
  LATENCY FAIL resync within 40 cycles of the last mismatch (measured 41)

The resync copy starts the state copy at item 25, which adds eight cycles. One
extra cycle would not reach the bound of 40.

Placed design
=============

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``3_5_detail.odb``
     - ``4_1_cts.odb``
   * - ``utilization/start`` (from ``2_1_floorplan.odb``)
     - 51.97%, pass
     - 51.97%, pass
   * - ``utilization`` at the database
     - 57.65%
     - 61.77%
   * - ``regions/apart_ab``, ``apart_bc``
     - 28.3 um, pass
     - 28.3 um, pass
   * - ``spares/area``
     - 2.43%, pass
     - 2.20%, pass
   * - ``spares/reach``
     - 57.5 um at most, pass
     - 55.5 um at most, pass
   * - ``spares/flops``
     - 16 on ``clk``, 4 on ``fab_clk``, pass
     - same, pass
   * - ``spares/chains``
     - all 20, pass
     - all 20, pass
   * - ``spares/leaves``
     - no clock tree
     - 11 off the leaves, fail
   * - ``setting/SRAM_GAP``, ``block/*/gap``
     - fail
     - fail

The specification gives no utilization after the floorplan, so the figure at
each database is reported, and the check holds it to the project's own limit
of 10 points of growth.

On the clock tree database, 11 of the 16 spare flops on ``clk`` hang on nets
of level 6 of the register tree, each of which also drives three to six leaf
buffers. The other five and all four on ``fab_clk`` sit on leaves::

  FAIL spares/leaves: 11 spare flops off the tree leaves: spare_3314_sg13g2_sdfrbp_1 on clknet_6_32_0_clk_regs; ...

The first run on ``4_1_cts.odb`` also failed ``scan/chains`` with 7,920 flops
left out, because the trace stepped only through buffers and hold repair had
put ``sg13g2_dlygate4sd3_1`` cells into the scan paths (``u_core_b/hold23666``
ahead of ``u_core_b/load_word_q[5]``). The trace now steps through delay cells
as well and finds all 8,118 flops in their chains.

Since commit 83c2bcf ``flow/config.mk`` sets ``SRAM_GAP`` to 160 um, while the
specification (Memory blocks) and the check's targets give 80 um. Run8 was
placed with 80 um, so both the setting and the two block gaps fail here. A
database built at 83c2bcf would pass the block gaps and still fail the setting.

Bad inputs::

  make check-cores-bad     FAIL regions/apart_ab: u_core_a and u_core_b: fences 28.3 um, cells 10.1 um apart (at least 20)
  make check-spares-bad    FAIL spares/leaves: 12 spare flops off the tree leaves: spare_3326_sg13g2_sdfrbp_1 on fab_clk; ...
  make check-start-bad     FAIL utilization/start: 57.65% of the core in 3_5_detail.odb (...)

Cell count
==========

::

  FAIL cell count: 66633 cells, buffers and ties aside, against 34,000 within 10% (30,600 to 37,400)
  CELLS OPEN: the cell count is missed, as listed under cell_count in signoff/pending

Not checked
===========

- The west and east measurements take edge 0 from the crossing's timing in a
  simulation. A crossing that took one edge longer would hide one edge of a
  late west or east engine. The probes confirmed the edge once, on this RTL.
- The resync is measured for one case, a mismatch at a store with nothing
  held in DMEM. The longer drains of the specification's 31 to 37 cycles are
  bounded only from the injection, as before.
- The bad-input bench runs were built with Verilator at ``-O0`` outside the
  sign-off command. Gate-level runs of the new cases have not been made.
- ``check-spares-bad`` ran on a database that already fails
  ``spares/leaves``, so it adds one flop to eleven. No database with every
  spare flop on a leaf was available.
- The cell count's path that ends with an error, when ``signoff/pending`` does
  not list the miss, was not run.
- No routed or final database exists, so the end utilization is that after
  the clock tree.
