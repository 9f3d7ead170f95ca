=================================================
Respin patches, testbench and layer comparison
=================================================

Run respin1 (build folder ``kdsp-respin``, commits 5c0a3ad and 767d21f) applied
the respin's patches to a copy of the frozen sources, ran the testbench and the
mutants on the patched RTL, synthesized it beside the base, and tried the layer
comparison on run18q's GDS. No ECO script, layout or sign-off of the respin
was run.

Patches
=======

``make respin-sources`` copies ``rtl/``, ``tb/`` and ``model/`` into
``$(BUILD)/respin/src``, applies the four patches of ``eco/`` in order with
``patch -p1``, and writes a ``design.json`` that names the copies. A hunk that
does not apply stops it. The patches carry two lines of context so that they
still apply while the RTL changes for timing.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Patch
     - File
     - Hunks
   * - ``east_priority.patch``
     - ``rtl/kdsp_dmem_arbiter.sv``
     - Two ports (``core_write``, ``held_write``), and the three lines of the
       core-against-east decision
   * - ``east_priority.patch``
     - ``rtl/kdsp_dmem.sv``
     - The two ports in the arbiter's instance
   * - ``scrub_flag.patch``
     - ``rtl/kdsp_regs.sv``
     - ID, the STATUS, IRQ_EN and error masks, bit 11 of the STATUS set vector,
       and the IRQ_EN write
   * - ``bench_east_priority.patch``
     - ``tb/kdsp_tb.sv``
     - The gap count of ``test=east_conflict``, and the new case
       ``test_east_stall`` behind it
   * - ``bench_scrub_flag.patch``
     - ``model/kdsp_model.sv``, ``tb/kdsp_tb.sv``
     - ID and masks in the model, the ID and IRQ_EN expectations, bit 11 in
       ``test=ecc``, and the new case ``test_scrub_flag`` in
       ``test=registers``

The new program ``tests/cases/east_stall.S`` loads one word between two CTRL
stores behind east bursts of 64 and 96 words. The west_ready edges of the two
stores time each load, and the difference to a load into another bank is its
stall.

Testbench and mutants
=====================

The base testbench on the patched RTL failed where the respin changes a value
the base checks, and nowhere else: the ID (every run), the IRQ_EN mask in
``test=registers`` (``read 200c = 00001fff, expected 000017ff``) and the gap
count in ``test=east_conflict`` (``0 gaps, expected 14 or 15``). The bench
patches change exactly these expectations. With them, all twelve runs pass on
the respin, and the sign-off command agrees
(``make respin-test``, ``signoff run signoff/kozhikode_dsp_respin.toml --only
lock,design,bench,mutants``)::

    PASS  bench        16 of 16 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 497 s
    all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The survivors are 19 and 23, the same two as on the base (runs/mutants.rst).
No mutant of this draw falls in the changed lines, so ``make respin-bench-bad``
runs the respin's testbench on the frozen RTL instead, and it fails as it must::

    FAIL: 15 gaps, expected none
    FAIL: a load into the streamed bank stalled 0 cycles
    FAIL: 32 more words stalled the load 0 more cycles
    FAIL: STATUS 00000080 after the DMEM scrubber, expected 00000880

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Frozen RTL
     - Respin RTL
   * - Gaps in ``east_valid`` behind 16 loads in a 256-word burst
     - 15
     - 0
   * - Load stall behind bursts of 64 and 96 words (cycles)
     - 0 and 0
     - 59 and 91
   * - STATUS after the DMEM scrubber finds an uncorrectable word
     - 0x0000_0080
     - 0x0000_0880
   * - ID, one lane
     - 0x4B44_0101
     - 0x4B44_0201
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The four patches also apply to the RTL of commit 3297c9f, which changes nine
RTL files for timing, ``kdsp_dmem.sv`` among them, and all twelve runs pass
there too, with the same gaps and stalls (own build at -O0, not the
sign-off command).

Coverage on the respin (``--only coverage``) passes with 99.764% of lines and
99.291% of branches, the base's figures, and no uncovered line is in the
patched files.

The bench's figures are unchanged on the respin (``bench_mac_per_cycle``
0.9961, ``bench_resync_cycles`` 33, ``bench_west_readable_cycles`` 3,
``bench_east_first_word_cycles`` 5).

Synthesis of the patched RTL
============================

``make respin-synth`` synthesized the patched copy beside the base of the same
commit. The two netlists differ in every unit, with 73,856 cells against
74,225, because the mapping of the cores moves from one synthesis to the next,
so they do not show the changed cones. The units synthesized alone with the
slow Liberty do:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Base
     - Respin
     - Flops
   * - ``kdsp_dmem_arbiter`` (one of four)
     - 33 cells
     - 36 cells
     - none
   * - ``kdsp_regs``
     - 2,184 cells
     - 2,206 cells
     - 525 and 527

The two new flops are SCRUB_UE and its enable. The base has no flop for either,
because bit 11 of both registers is constant there.

Layer comparison
================

``make respin-layers`` reads both GDS files in KLayout and XORs every layer
that is not Metal1 or above, hierarchically, with the metal stack taken from
the technology LEF and its GDS numbers from the kit's map. On run18q's GDS
against a copy with one ``sg13g2_nand2_2`` moved by one site (``make
respin-layers-bad``) it failed on four of ten layers::

    FAIL: layer 1/0 (Activ.drawing): 4 polygons differ within (661.73, 726.34) to (664.60, 728.94) um
    FAIL: layer 5/0 (GatPoly.drawing): 16 polygons differ within (662.10, 726.15) to (664.25, 729.12) um
    FAIL: layer 6/0 (Cont.drawing): 46 polygons differ within (661.81, 726.40) to (664.52, 728.87) um
    FAIL: layer 14/0 (pSD.drawing): 1 polygons differ within (661.51, 727.52) to (661.85, 729.36) um
    LAYER COMPARE FAIL: 4 differences

The moved cell's boundary (189/4) and well (31/0) merged with its neighbours'
and showed no difference, as an XOR of merged shapes must. Against a copy with
a Metal2 wire and a Via1 cut added and every Metal5 shape of the top cell
moved by one track, the comparison passed.

Spares for the ECO
==================

A dry run on run18q's ``final.odb`` gives the spares that the two ECO scripts
can use. The base holds 457 clusters of one ``nand2``, ``nor2``, ``inv``,
``a21oi`` and ``xor2`` each, and 20 ``sg13g2_sdfrbp_1`` flops: four on ``clk``
beside each core, four on ``clk`` beside the memories and four on ``fab_clk``
beside the host port.

.. list-table:: Logic each change needs, mapped by hand onto the spare kinds
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Cone
     - Spares
   * - East priority, each of four banks
     - The core, held and east grants of the bank's arbiter, and what they
       drive (address and data select, ``east_grant``, the held request)
     - 10 gates: 2 ``nand2``, 4 ``nor2``, 3 ``inv``, 1 ``a21oi``
   * - Scrubber flag
     - SCRUB_UE and its enable, their write strobes from the access flops,
       ``irq_err``'s level, bit 11 of the read data, and bits 8 and 9 of ID
     - 2 flops on ``clk`` and about 30 gates of the four kinds

.. list-table:: Spare gates of each kind near the cones in run18q
   :header-rows: 1
   :widths: 40 30 30

   * - Place
     - Within 75 um
     - Within 150 um
   * - DMEM bank 0 to 3, at the drivers of ``A_MEN``, ``A_WEN`` and
       ``A_ADDR[0]``
     - 1 to 5
     - 4 to 10
   * - STATUS flops of ``u_host/u_regs``, at (2,180, 1,170) um
     - 3 or 4
     - 12 or 13

The gates are there, at up to 150 um for the scrubber flag and for bank 0,
whose arbiter has only 4 ``nor2`` within that reach against the 4 it needs.
Three things are missing, and the base can still take them:

* The two flops. The nearest spare flops on ``clk`` are two of ``u_core_c``'s,
  175 and 204 um from the STATUS flops, and the next is 585 um away. Spare
  flops on ``clk`` beside ``u_host/u_regs`` would keep the core's own spares
  for a core change.
* Named nets for the cones. The synthesized netlist keeps no net of the
  arbiters' grants (``core_grant``, ``held_sel``, ``east_sel``) and none of the
  register block's write strobe or read data. Only flop outputs and unit ports
  have names (``east_req``, ``east_addr``, ``u_dmem/held_write``,
  ``u_host/u_regs.access_*``, ``u_host/cross_rdata``). Without a kept
  hierarchy for ``kdsp_dmem_arbiter``, or kept wires for its three decisions,
  the ECO must find these nets by matching their function, or rebuild the
  decision at the arbiters' inputs, which costs about as many gates.
* ``nor2`` and ``inv`` beside the DMEM arbiters, where bank 0 is short.

Not run
=======

The ECO scripts, the respin's layout, GDS and views, its equivalence proof and
its timing were not run. The layer comparison has run only on run18q's GDS and
two copies made from it, not on a respin. The gate counts of the scrubber flag
are a hand mapping, and the read path of bit 11 may need more once the nets
are found. Gate-level simulation of the respin needs its netlist and has not
run.
