================================
Kozhikode-DSP integration notes
================================

Kozhikode-DSP is delivered as one hard block, ``kozhikode_dsp``, for a chip
that has one instance of it. These notes give what you need to place it, power
it, clock it and time it at the top. The ports and registers are specified in
the Kozhikode-DSP interface specification, and the function in the
Kozhikode-DSP specification.

Unless a figure names another run, it comes from run18q (commit b63acac), the
first routed and streamed layout. Its detailed route was cut after two passes
and still has shorts, so the timing, clock and drop figures below are the
latest measurements, not signed-off values.

Outline and pins
================

The block is a rectangle of 2,322.24 x 1,451.52 um (3.371 mm2), with its long
side east-west. Place it unrotated. The abstract obstructs Metal1 to Metal5 and
TopMetal1 over the whole outline, apart from the pins, so the top can route
over the block on TopMetal2 only.

.. list-table:: Signal pins, run18q
   :header-rows: 1
   :widths: 10 40 12 38

   * - Edge
     - Ports
     - Layer
     - Position
   * - North
     - ``ahb_*`` (88 pins)
     - Metal4
     - x = 1,858.08 to 1,940.64 um, and ``ahb_htrans[0]`` at 2,281.44 um
   * - West
     - ``west_valid``, ``west_data``, ``west_ready`` (34 pins)
     - Metal3
     - y = 296.94 to 324.66 um
   * - East
     - ``east_valid``, ``east_data``, ``east_ready`` (34 pins)
     - Metal3
     - y = 296.94 to 324.66 um
   * - South
     - ``clk``, ``fab_clk``, ``rst_n``, ``fab_rst_n``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``irq_err``, ``irq_evt``
       (24 pins)
     - Metal4
     - x = 1,858.08 to 1,880.16 um

Pin positions follow the pin placer, so they can move by a few micrometres
from one build to the next. Take them from the LEF abstract of the release, not
from this table. The stream pins sit low on the west and east edges, beside the
stream engines, so that the front-end decimator can abut on the west and the
downlink framer can be reached across a channel on the east.

Supplies and the power grid
===========================

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are the full-height TopMetal1 straps of its own grid.

.. list-table:: Supply pins, run18q
   :header-rows: 1
   :widths: 12 12 16 60

   * - Net
     - Straps
     - Width
     - Position
   * - ``VDD``
     - 30
     - 2.2 um
     - Centred at x = 71.56 + n x 75.6 um (n = 0 to 29), 1,406.6 um long
   * - ``VSS``
     - 31
     - 2.2 um
     - Centred at x = 33.76 + n x 75.6 um (n = 0 to 30), 1,407.4 um long

Connect the chip grid with horizontal TopMetal2 straps that cross these
straps, with TopVia2 at each crossing. The block's drop analysis assumed a
TopMetal2 strap every 75.6 um, and it fed each rail only at those crossings
(570 points for ``VDD`` and 540 for ``VSS``). A coarser top grid feeds fewer
points and raises the drop inside the block, so use at least that pitch, or
run the analysis again with your feed points. The feed points are listed in
the sign-off's power settings, which ``make power-sources`` writes from the
grid.

The specification's limit is a static drop of 3% per rail. The block and the
top share it, because their drops add. The block uses 1.17 mV on ``VDD`` and
1.23 mV on ``VSS`` at the typical corner with 38.63 mW, which is 0.10% of the
supply and less than 4% of the limit (the full sign-off run of run25). The top
must therefore keep its own static drop to every feed point within 2.89% of
the supply. The power comes from a simulation without cell delays, so glitch
power is left out.

Clocks
======

``clk`` (135 MHz) and ``fab_clk`` (50 MHz) are asynchronous, and each has its
own tree inside the block from its south pin. The block has no generated or
divided clock, and it needs no clock from the top other than these two. In the
shift mode both pins run at 25 MHz.

Balance the top's clock tree against the block's insertion delay, from the
block's clock pin to its registers. The SRAM clock pins are balanced with the
registers inside the block.

.. list-table:: Insertion delay, run25 extracted (``make clock-report``)
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Sinks
     - Corner
     - Minimum (ns)
     - Mean (ns)
     - Maximum (ns)
   * - ``clk`` registers
     - slow
     - 1.796
     - 2.113
     - 2.715
   * - ``clk`` registers
     - fast
     - 0.742
     - 0.908
     - 1.221
   * - ``clk`` SRAMs
     - slow
     - 1.995
     - 2.128
     - 2.343
   * - ``fab_clk`` registers
     - slow
     - 1.270
     - 1.306
     - 1.358
   * - ``fab_clk`` registers
     - fast
     - 0.552
     - 0.570
     - 0.587

The ``clk`` register skew of 0.919 ns at the slow corner is over the project's
0.30 ns and is still open, so expect the insertion delay to change before the
release.

Port budgets
============

Each budget is an external delay against the named clock's mean arrival at the
block's registers, with a minimum of 0 ns, so balance the top's tree to the
block's insertion delay as given under `Clocks`_. The budgets of ``rst_n`` and
``fab_rst_n`` are the exception. They count from the clock's edge at the block's
clock pin. The Liberty views of the release carry these arcs for each corner.

.. list-table::
   :header-rows: 1
   :widths: 26 14 22 38

   * - Ports
     - Clock
     - External delay
     - Driver and load assumed at the pin
   * - ``west_*``
     - ``clk``
     - 3.0 ns in and out
     - ``sg13g2_buf_2``, 5 fF
   * - ``east_*``
     - ``clk``
     - 3.3 ns in and out
     - ``sg13g2_buf_4``, 30 fF
   * - ``ahb_*``
     - ``fab_clk``
     - 10 ns in and out
     - ``sg13g2_buf_4``, 20 fF
   * - ``rst_n``
     - ``clk``
     - 3.7 ns
     - ``sg13g2_buf_4``, 15 fF
   * - ``scan_mode``, ``scan_en``
     - ``clk`` and ``fab_clk``
     - 3.7 ns
     - ``sg13g2_buf_4``, 15 fF
   * - ``scan_in``, ``scan_out``
     - The chain's clock
     - 3.7 ns
     - ``sg13g2_buf_4``, 15 fF
   * - ``fab_rst_n``, ``irq_err``, ``irq_evt``
     - ``fab_clk``
     - 3.7 ns
     - ``sg13g2_buf_4``, 15 fF
   * - ``clk``, ``fab_clk``
     -
     -
     - ``sg13g2_buf_8``

Drive each pin with a cell no weaker than the one assumed, and keep its load
within the one assumed. ``west_ready``, ``east_valid``, ``east_data`` and both
interrupts come straight from flops. ``east_ready`` also steers the east port
register in the same cycle, so it has the least room inside the block.

Resets and scan
===============

Both resets are active low and may be asserted alone. ``rst_n`` is sampled on
``clk`` through a two-flop synchronizer. It must stay low for at least four
``clk`` cycles with ``clk`` running, so that the fabric side sees the reset.
``fab_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``fab_clk``. What each reset does at the ports is given in the
interface specification, section Resets.

The block has full scan with eight chains.

.. list-table:: Scan chains, run18q
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 1,140 or 1,141 each
   * - 7
     - ``fab_clk``
     - 100

``scan_mode`` high bypasses the reset synchronizers and ``scan_en`` high shifts
the chains, opens every clock gate and holds all SRAMs disabled. ``scan_en``
changes between the shift and the capture of each pattern, and its budget is
timed at the 40 ns shift period with both clock pins pulsed in phase, so drive
them so and allow a cycle of that length after each change. In the ``capture`` and ``shift`` modes hold ``rst_n`` and
``fab_rst_n`` high and change them only between patterns, because no path from
them is timed in those modes. In functional use tie ``scan_mode`` and ``scan_en`` low. ``scan_out``
has no function then. The SRAMs are not in the chains, and their built-in
self-test inputs are tied off inside the block.

SRAM models
===========

The block contains eight ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros from the
kit. Keep these points in mind when you use the block's figures:

* The kit's DRC and LVS decks treat the macro as a black box. Nothing inside
  it is checked by the block's sign-off.
* The macro's timing comes from the kit's Liberty models at each corner. The
  block's timing and its Liberty views rest on them, and so do the read and
  enable figures given in the Kozhikode-DSP specification, section SRAM timing.
* Simulation uses the kit's behavioural Verilog model.
* The macro's power in the block's total (3.92 mW of 51.76 mW) is the Liberty
  model's, for the workload's activity.

Revisions
=========

The block ships in two revisions. The respin is made from the base's routed
layout by changes on Metal1 and above alone: no cell is added, moved or
resized, so both revisions have the same outline, pins, supply straps, cells
and layers below Metal1. Check the second of these with ``make
respin-layers``, which compares the two GDS files on every layer below Metal1
and fails on any difference.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Respin
   * - Function
     - Core loads go ahead of the east stream at a DMEM bank
     - The east stream goes ahead of core loads, and a scrubber's
       uncorrectable word sets STATUS bit 11 with its enable onto ``irq_err``
   * - ID register, one MAC lane
     - 0x4B44_0101
     - 0x4B44_0201
   * - LEF abstract and pins
     - As above
     - The same
   * - GDS, netlist, SPEF, Liberty
     - The base's views
     - Views of their own, because the wiring differs
   * - Port budgets and modes
     - As above
     - The same

``make respin-views`` builds the respin's database, GDS and views in
``build/respin/flow``, from the base's finished layout. They have not been
built from a routed base yet. Use the base's Liberty views for the respin's
port timing until they are, and expect small changes on the paths that the
respin rewires.
