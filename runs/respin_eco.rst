==================================================
Respin ECO: the two changes on run21b's layout
==================================================

The respin is made by two scripts on the base's finished database,
``flow/respin_east.tcl`` and then ``flow/respin_flag.tcl``
(``make respin-route``), which write ``6_1_east.odb``, ``6_2_flag.odb``
and ``final.odb`` in ``$(BUILD)/respin/flow``. Each script asks
``scripts/respin_patch.py`` for its patch, reconnects spare cells that are
already placed, takes the wires off every net whose pins changed, routes
those nets again inside an incremental global route, and then in detail
with an antenna check. It stops with an error if a cell was added, moved,
resized or removed, fill included.

This record covers the dry run on run21b's global routes (build folder
``/var/cache/kdsp-respin2``, scripts at commit 7469439). Run21b is the
base of commit 44ab2ef (branch commit 8ae4c5c), whose spares stage already
held the four clusters beside the DMEM banks and four ``clk`` spare flops
among ``u_host/u_regs``.

How the patch is found
======================

``make respin-synth`` synthesizes the patched RTL beside the base. The
script then reads that netlist and the database's own connections (cells,
places and pins, written by the ECO script) and works in four steps:

1. Registers, ports and SRAM outputs get shared random values in both
   designs, so that every register input and SRAM input can be compared.
   Register names match between the two; gate and net names do not.
2. Within each kept module (a DMEM bank arbiter, the host's register
   block), each module output and register input is compared as a
   function of that module's own inputs. Random values on the whole design
   met the east-against-core-load condition in none of 16,384 patterns for
   bank 0, since a core load, an east request to the same bank and an open
   bank rarely meet; inside the arbiter they meet often. A net or register
   input whose own logic differs is a target.
3. A target whose new value is its old one with terms ORed in or ANDed
   out keeps its old driver on a new net and gets only the terms. Any
   other target is rebuilt from the respin netlist's cone, cut wherever
   the layout already carries the value or its inverse. ABC maps the
   result onto the spare kinds that the database holds.
4. Gates are put on free spares level by level back from the targets, the
   nearest first. A target's old driver takes the gate that drives it, a
   NAND or NOR with joined inputs stands in for a missing inverter, and
   new registers take spare flops on their own clock, with the nearest
   copy of their reset. When a gate finds no free spare of its kind
   within ``RESPIN_SPARE_REACH`` (150 um) of where its connections put it,
   that kind is dropped and the cone mapped again; with three kinds left
   the script stops, and so it does when a spare flop is out of reach.

The script then checks the whole design once more, with the targets
carrying their new values. After the east change, the 11 register inputs
that still differ all follow from the register block; after the flag
change, none differs, or the script stops.

Where step 3 cuts a cone at a net that the layout already carries, the new
gates become loads of that net. Before the patch is written, the script
counts the loads of every net that it connects (input pins and output
ports, as sign-off counts them) against ``MAX_FANOUT`` (8). The excess
loads of a net over the limit move to another layout net of the same value
with room and a driver within reach, or else behind a free spare buffer or
a pair of free spare inverters near them, and the script stops with
``PATCH FAIL`` if a net is still over the limit.

On run27's respin (without this step), ``u_dmem/u_request.held_write``
took five new loads from the east change (an inverter and four ``a21oi``
gates of the bank arbiters' ``held_sel`` and ``east_sel`` cones) and
``u_host/u_regs/fanout13161/X`` two from the flag change (the
``irq_enable_q[11]`` cone), and each drove 10 loads at sign-off. Derived
again from run27's connection dumps and respin netlist with the step, two
of the ``held_write`` loads move behind the patch's own inverter and a
spare ``nor2`` with joined inputs, and the two flag loads move to
``u_host/u_regs/net13154``, which carries the same value (6 to 8 loads).
Every net that the patches load then has 8 loads or fewer, and a
simulation of both patched layouts with random values agreed at all 26,653
observation points. A copy of the script without the moves stopped on
each change with ``PATCH FAIL: 1 of the patch's nets would have more than
8 loads`` (``held_write`` with 10 and ``net13152`` with 10). No route or
timing of these patches has run on run27's layout.

``make respin-spares-bad`` runs the east change with a reach of 10 um, and
the script must stop: on run21b it dropped ``a21oi``, ``o21ai`` and
``nor2`` in turn and ended with ``PATCH FAIL: the spares near the patch are
too few: sg13g2_nand2_1 ran short``.

The dry run on the global routes
================================

The start was a copy of run21b's ``5_1_antennas.odb`` (global routes,
antennas repaired, no fill), and the scripts skipped the detailed route and
the antenna check, as they do on a database without detailed wires.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - East priority
     - Scrubber flag
   * - Targets
     - ``core_grant``, ``held_sel`` and ``east_sel`` of each bank (12 nets)
     - ``reg_rdata[8]``, ``[9]`` and ``[11]``, the input of
       ``irq_err_level``
   * - Kept old value plus terms
     - none
     - all four
   * - New registers
     - none
     - ``status_flags_q[11]``, ``irq_enable_q[11]``
   * - Respin gates in the cones
     - 24, on 18 layout nets and 4 inverted ones
     - 5, on 11 layout nets
   * - Spare gates used
     - 45 (12 ``a21oi``, 17 ``inv``, 8 ``nand2``, 8 ``nor2``), 10 of them
       old drivers
     - 18 (4 ``a21oi``, 6 ``inv``, 3 ``nand2``, 5 ``nor2``) and 2
       ``sdfrbp_1``
   * - Distance from where its connections put it, median and largest
     - 32.7 um, 130.8 um (35 of 45 within 75 um)
     - 33.0 um, 128.7 um (a flop; the largest gate distance 84.0 um)
   * - Nets routed again
     - 91, 8,863 um on the global routes
     - 48, 4,291 um
   * - Global route overflow
     - none
     - none

Both mappings first used ``o21ai``: three of the east change's four and
three of the flag's four found no ``o21ai`` within reach, since the
general clusters hold none, so both changes were mapped again without it.
The incremental routes used Metal2 and Metal3 alone. The scripts print
every connection, and the patch with its list of spares is kept as
``reports/<change>_patch.tcl`` beside the stages.

The sign-off command proved the dry run's result equal to the respin
netlist and to the patched RTL, held it to its start, and ran the respin's
testbench (``signoff run signoff/kozhikode_dsp_respin.toml --only
lock,design,bench,logic``, build folder ``/var/cache/kdsp-respin2/dry``,
out folder ``so_dry_logic3``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  frozen       7 of 7 items passed, 65 s
    PASS  bench        16 of 16 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  crossings    11 of 11 items passed, 201 s
    PASS  rtl          6 of 6 items passed, 231 s

Equivalence covered 8,158 registers (the base's 8,156 and the two new
ones) and 1,744 SRAM inputs. The lock check had no lock folder to compare
with in the worktree (N/A).

The project's own checks also passed on the dry run: ``make
respin-xcheck`` (the four-state reset check on the patched RTL) and ``make
respin-scan-sim`` (the scan shift through run21b's eight chains, 8,180
flops, on the respin's netlist, in which two spare flops now hold the new
registers and still sit in their chains).

The same scripts ran from a database that the base's finish stage had
filled (212,394 instances) without moving a cell, and the GDS of both
(``make respin-gds``, ``make respin-layers``) compared equal on all ten
layers below Metal1. Global routes leave no wires in a GDS, so that
comparison tested the targets and not the change.

Timing on the global routes
===========================

Slack at the slow corner on global-route parasitics, hold at the fast
corner, before and after both changes:

.. list-table::
   :header-rows: 1

   * - Path
     - run21b
     - Respin dry run
   * - ``clk`` setup, worst and total
     - -0.742 ns, -715 ns
     - -2.372 ns, -1,009 ns
   * - ``clk`` hold
     - -0.087 ns
     - -0.087 ns
   * - Worst path through ``u_dmem/core_grant[0]``
     - 0.117 ns
     - -1.625 ns
   * - Worst path through ``u_dmem/core_grant[3]``
     - -0.060 ns
     - -2.095 ns
   * - Worst path through ``u_dmem/east_sel[0]``
     - -0.239 ns
     - -1.981 ns
   * - Worst path through ``reg_rdata[8]``
     - 1.239 ns
     - 0.969 ns

The flag costs no setup. The east change puts the east stream's bank hit
into each core grant, and on run21b that hit arrives at the arbiters at
6.30 ns (the launch clock's 2.17 ns included), through seven ``buf_8`` wire
buffers from ``u_east``. The worst path through bank 0's grant runs::

     6.304 v u_dmem/wire10162/X (sg13g2_buf_8)
     7.311 ^ u_dmem/_10178_/Y (sg13g2_nor3_1)          east_hit[0], 61 fF
     7.527 v spare_899_sg13g2_inv_1/Y (sg13g2_inv_1)
     8.077 ^ spare_900_sg13g2_a21oi_1/Y (sg13g2_a21oi_1)  43 fF
     8.393 v u_dmem/g_arbiter[0].u_arbiter/_69_/Y (sg13g2_nor2_2)
    10.357 ^ u_dmem/u_request.dmem_wait_b$_DFF_PN0_/D    (required 8.732)

Two causes add up. The new logic puts an inverter and an ``a21oi`` between
the hit and the grant's old driver. With those gates beside the arbiter and
unloaded, the path would still miss by an estimated 0.3 ns, since the
grant needs 1.97 ns to reach ``dmem_wait_b``. And the spares that it uses
lie up to 131 um away: the four arbiters sit together
in the memory strip at about (850 to 950, 365 to 390) um, while the
clusters that the spares stage put beside each bank's ``A_MEN`` driver lie
at x = 871, 1,111, 1,182 and 1,544 um. Within 150 um of bank 0's arbiter
the base holds 43 free spare gates, one of them an ``o21ai`` and seven
``xor2``, against the 40 to 45 that the change needs.

What the base must add
======================

``flow/spares.tcl`` on this branch puts each bank's cluster at the mean
place of that arbiter's cells and gives it eleven gates: three ``nor2``,
two ``nand2``, three ``inv``, two ``a21oi`` and one ``o21ai``, 44 in all,
about what the east change used. It was run on run21b's placement (build
folder ``/var/cache/kdsp-respin2/sparetest``): the clusters are placed at
(888, 384), (947, 385), (854, 394) and (916, 384) um, and the spares come to
2.71% of the cell area. On that placement (before legalization and the
repairs) the east change's patch needed 40 gates, ``o21ai`` included, at a
median of 11.9 um and at most 72.5 um from their places, against 45 gates
at 32.7 and 130.8 um on run21b. The flag found its gates within 85 um and
its two flops on ``clk`` at 54 and 129 um, so the host's spares need no
change.
The east stream's late bank hit is a matter of the base's timing: the
respin can meet the grant path only if the hit reaches the arbiters about
0.3 ns sooner than on run21b.

On run21b's routed database
===========================

Run21b's route ended with 0 router violations after 152.9 min of main
passes and two antenna rounds, with 25 nets over the antenna ratio, and
wrote ``5_2_route.odb``. A copy of it was finished in the build folder
``/var/cache/kdsp-respin2`` by the base's finish stage up to its
extraction (123,940 fillers), and the respin started from that
``final.odb`` at commit 7469439 of the scripts, at 2 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - East priority
     - Scrubber flag
   * - Patch
     - 45 gates, the same spares as in the dry run, farthest 130.8 um
     - 18 gates and 2 flops, farthest 128.7 um
   * - Nets whose wires were taken off and routed again
     - 91, global route 9,403 um (7,135 of it on Metal4 and Metal5)
     - 48, global route 4,370 um
   * - Detailed route
     - 55.5 min, 0 violations
     - running at 09:35 UTC
   * - Nets over the antenna ratio
     - 25, as many as the base's route left
     -
   * - Cells
     - 212,570, every one with its master and place unchanged
     -

On the detailed routes the incremental global route put most of the new
wiring on Metal4 and Metal5, where the dry run had used Metal2 and Metal3.

On run22's global routes
========================

Run22's base flow placed the moved arbiter clusters (commit 8a3655b), at
(887, 385), (944, 384), (853, 395) and (912, 378) um. Both scripts ran on a
copy of its ``5_1_antennas.odb`` at 1 thread (build folder
``/var/cache/kdsp-respin22``, scripts as in main at commit 5b339c6), and
``runs/trial_respin_timing.tcl`` timed the base and the respin on their
global routes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run21b (dry run above)
     - Run22
   * - East change's patch
     - 45 gates, 10 of them old drivers, farthest 130.8 um
     - 40 gates, 8 of them old drivers, farthest 74.4 um
   * - Flag change's patch
     - 18 gates and 2 flops
     - 18 gates and 2 flops, farthest 106.7 um
   * - ``clk`` setup, base and respin
     - -0.742 and -2.372 ns
     - -0.894 and -1.780 ns
   * - Worst path through a bank's ``core_grant``, base and respin
     - -0.060 and -2.095 ns (bank 3)
     - -0.523 and -1.764 ns (bank 1)

The east change now costs 0.89 ns on the global routes, against 1.63 ns on
run21b. The respin's worst path runs from the host's ``access_wdata_q``
through ``u_east``'s bank hit and seven wire buffers to bank 2's arbiter
(6.59 ns), through two spare gates (``inv_1`` and ``o21ai_1``, 0.50 ns) to
the grant, and across the die to ``u_dmem/u_request.dmem_wait_a`` (10.70 ns
against a required 8.92 ns). The spares now sit beside the arbiter; what
remains is the late bank hit from ``u_east`` and the grant's long way to
the cores, both in the base. Respin finish stopped, as it needs the
extraction of a detailed route (``final.spef``).

Not run
=======

- The flag change's detailed route, the respin's extraction, timing, GDS,
  views and layer comparison on the routed database had not finished when
  this record was written.
- The full sign-off run of the respin, its DRC and LVS, and the layer
  comparison on routed GDS have not run.
- On run22 the scripts ran on the global routes only. The detailed route,
  extraction and sign-off of the respin on run22 have not run.
