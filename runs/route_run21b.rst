=====================================
Run21b: detailed route and sign-off
=====================================

Run21b's antenna-stage database (``/var/cache/kdsp-run21b``, flow of commit
44ab2ef, -0.715 ns with hold met on its repaired global routes) was routed in
detail with 10 threads (``make route``), finished with filler cells
(``make finish``, from ``5_2_route.odb``, 6 threads) and given one full
sign-off run (``signoff run signoff/kozhikode_dsp.toml -D
build=/var/cache/kdsp-run21b -j 10 --record``) from commit 7355fa8.

Detailed route
==============

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Note
   * - 0
     - 73,395
     - 38 min; Metal2 shorts 30,130, Metal3 shorts 12,792, Metal2 spacing 12,147
   * - 1, 2, 3
     - 43,960, 40,635, 2,221
     -
   * - 4 to the end
     - 407, 299, 230 ... 0
     - main passes 152.9 min in all
   * - antenna rounds 1 and 2
     - 0
     - 114 nets before, 25 after; round 2 took 22.9 min

The route stage ran from 04:53 to 08:23 (210 min). Run20's route, from a
placement with the fences at 0.76 target density, left 86,119 violations
after its first pass; run21b's left 73,395.

A global route of run21b's tree database with the Metal2 adjustment at 0.65
instead of 0.5 (build folder ``kdsp-grtadj``) ended without overflow after 20
extra iterations, with Metal2's demand down from 185,250 to 142,233 and
Metal4's up from 171,254 to 211,901, 1.2% more wire and 0.449 ns of register
skew instead of 0.371. It was not routed in detail.

Finish stage, extracted, slow corner::

  clk          setup  slow     -1.132    -686.758      2097     16716
  clk          hold   slow     -0.110      -0.196         4     16716
  clk          hold   fast     -0.075      -0.445        19     16716

Timing ECO
==========

The ECO stage with a setup repair ahead of the hold repair was tried on a
link of ``5_2_route.odb`` (build folder ``kdsp-eco21b``). The repair reached
-0.868 ns after 10 iterations and then stopped::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_dmem/fanout17510/X' and net 'u_dmem/net17509' at grid (637200, 406800): found route to 1 pins, expected 5

The change was taken out of ``flow/eco.tcl`` again, and no hold ECO ran, so
the finish stage started from the detailed route.

Sign-off
========

``SIGNOFF FAIL``: 22 checks passed; routing, drc, lvs and clocks failed only
on their pending rows, which nothing under them failed any more (the rows were
then removed); antenna, slack and electrical stay open::

  OPEN  antenna      25 nets break an antenna rule (worst ratio 263.60 at IMEM bank 0's A_DIN[31], Metal3)
  OPEN  electrical   slew: 2,433 pins over at slow, 22 at typical, 12 at fast
  OPEN  slack        setup -1.6459 ns func and capture slow, 2,639 of 16,877 endpoints, TNS -1,550 ns
                     hold -0.082 slow, -0.074 typical, -0.058 fast (func, capture), -0.013 fast (shift)
  PASS  ir           2 of 2
  PASS  gatesim      24 of 24
  PASS  power        38.22 mW
  drc 3 of 4, lvs 10 of 11, routing 6 of 7, clocks 24 of 25: each fails only on "nothing fails under the pending row"

The kit's decks found no marker (density not checked), and LVS matched with
the SRAMs as black boxes. The drc check took 5,274 s.

What failed or was not checked
==============================

- Setup, hold, slew and 25 antenna nets remain. No timing ECO ran.
- Views and the project's checks on the finished layout (``make check``,
  ``make clock-report``, ``make views``) were not run on run21b.
- The respin's routed run on this database was still running when this
  record was written (runs/respin_eco.rst).
- The bench's east sink takes a word while ``rst_n`` is low from some
  random power-up states (runs/clock_gate_leaves.rst). Sign-off's own seeds
  pass; the bench was not changed.
