===========================================================
Run26: make signoff with the minstret mend and scan_en timed
===========================================================

What changed since run25
========================

Run26 is ``make signoff THREADS=12 SIGNOFF_JOBS=10`` from a clone in a new
build folder (``/var/cache/kdsp-run26``) on a new machine of 15 cores.
Against run25 its sources carry:

- the minstret mend (commits 01cee1d and 4724efe): an instruction that
  writes ``minstret`` or ``minstreth`` is not counted on top of its write,
  and a write of one half keeps the other half;
- the bench's minstret case and the reference model's count (1aa100e);
- scan_en timed in shift mode against its 3.7 ns budget (01cee1d, 615a311,
  8c0afae, below);
- the rebuffer chains taken out in the database (c225a70, below).

The run was started three times and restarted twice from a later stage, and
its stages ran at these commits:

.. list-table:: Stages of run26 and their sources
   :header-rows: 1

   * - Stages
     - Commit
     - Constraints in the flow
   * - synthesis to the detailed placement (start at 22:48)
     - 4724efe
     - scan_en counted from both clocks, timed at the functional period;
       crossing bound from each clock
   * - tree, global route (restart at 23:56 with ``SIGNOFF_KEEP_FLOW=1``)
     - c225a70
     - scan_en counted from ``clk`` alone; crossing bound from each clock
   * - repair on the global routes and every later stage, sign-off
       (restart at 00:17)
     - 8c0afae
     - scan_en counted from ``clk`` alone and not timed into the
       ``fab_clk`` registers; crossing bound from each clock's registers

The first start (22:19, commit 01cee1d) was stopped in its repair stage
when the bench showed that a write of one half of ``minstret`` still moved
the other half. The second start reached the tree stage, whose chain removal
passed 26 rebuffer names to ``remove_buffers``. None of them matched, since
the names hold escaped brackets and the command matches patterns, and with
nothing matched it removed every buffer: 16,629 cells, the clock trees
among them. The drive repair then rebuilt the nets, and the tree stage
ended with 22.9 ns of mean register insertion and -28.1 ns of setup. The
chains are now taken out in the database. The run went on from the tree
stage with the stage databases before it kept (their dates set after the
changed sources, so that make did not rebuild them).

The tree stage at c225a70 counted scan_en from ``clk`` alone, and its
repair then worked on scan_en's paths into the ``fab_clk`` registers, which
the crossing bound held to 0.8 ns from the pin's budget (-1.314 ns, 103
endpoints). The repair on the global routes began on the same endpoints
and was stopped after 8 minutes. The crossing bound now starts at
registers, and the run went on from the repair on the global routes.

scan_en in the constraints
==========================

Shift mode leaves scan_en free (scan_mode high), so its paths into the scan
enables, the clock gates' test enables and the SRAM enables are timed
against its 3.7 ns budget at the 40 ns shift period. Counted from both
clocks under the crossing bound between them, the fab_clk-referenced
transition was held to 3.7 ns into every core flop (-0.483 ns at detailed
placement with ideal clocks), and the clk-referenced one into the fab_clk
flops (-2.189 ns once the tree was built, since the budget's reference pin
adds the tree's 2.5 ns). The crossing bound now starts at each clock's
registers. No port starts a crossing path in the functional mode (checked
on run26's tree-stage database), and in shift mode scan_en's paths into
either clock's registers are timed at 40 ns with the clocks in phase: +31.8
and +32.0 ns there. The early sign-off (sdc, constrained, exceptions)
passed on run26's stitched database with this file. The flow counts
scan_en from ``clk`` alone, times it at the functional period and leaves
its paths into the fab_clk registers to shift mode.

Stages
======

.. list-table:: Setup at the slow corner, clk, ns (TNS), with sign-off's corner capacitances
   :header-rows: 1

   * - Stage
     - Run25
     - Run26
   * - repair stage, end
     - -0.934 (-1,359)
     - -1.705 (-2,339)
   * - detailed placement: first legalization, after the first round, end
     - -1.310 (-1,544), -1.153 (-1,225), -0.441 (-273)
     - -1.740 (-2,438), -1.438 (-2,349), -0.895 (-1,347)
   * - tree stage: after the tree, end with hold met
     - -0.768 (-573), -0.729 (-395)
     - -1.642 (-2,770), -1.258 (-2,600)
   * - global routes
     - -1.799 (-1,111)
     - -3.114 (-3,304)
   * - repair on the global routes: after the buffered setup repair, after
       its legalization, after the sizing round, end with hold met
     - -0.666 (-786), -1.081 (-1,084), -0.762 (-673), -0.779 (-725)
     - -0.885 (-1,485), -1.330 (-2,607), -0.986 (-1,080), -1.092 (-1,194)
   * - register skew, slow: end of tree stage, their repair
     - 0.410, 0.384
     - 0.393, 0.581

Run26's flow times scan_en's paths into the core registers at the
functional period, tighter than sign-off's shift mode: 345 of the 2,518
failing endpoints after the repair on the global routes are scan enables
(worst -0.442 ns), and the stage TNS counts them.

The skew-path report on run26's ``5_1_grt_repair.odb`` (``make
skew-paths``, global routes, 2,518 failing endpoints) gives as its largest
classes:

.. list-table:: Largest setup classes of run26 after the repair on its global routes
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - Worst (ns)
     - Launch, capture clock (ns)
   * - u_core_a/fault_write_q -> u_core_c register file
     - 98
     - -1.092
     - 2.328, 2.270
   * - u_core_a/load_syndrome_q -> u_core_c register file
     - 382
     - -1.055
     - 2.328, 2.268
   * - u_resync/u_state/copy_a_q -> u_core_b register file
     - 465
     - -0.953
     - 2.136, 2.226
   * - u_resync/u_state/copy_a_q -> u_core_a register file
     - 480
     - -0.752
     - 2.136, 2.319
   * - u_core_c/u_fetch.head_select_middle_q -> core c's EX operand gate
     - 1
     - -0.724
     - 2.230, 1.383

Core a's load check into core c's register file, which run25 had cut to
-0.56 ns by the registered syndrome, is back at the head.

Detailed route
==============

The detailed route started at 00:38 from ``5_1_antennas.odb`` (41 and 37
diodes in the antenna stage's two rounds). Its main passes converged slowly
and were stopped at 02:26, after 108 minutes, when the 12th of their 30
iterations had ended:

.. list-table:: Run26's detailed route, main passes at 12 threads
   :header-rows: 1

   * - Iterations
     - Minutes each
     - Violations after them
   * - 0, 1, 2
     - 12.1, 11.3, 10.9
     - 63,695, 32,473, 29,789
   * - 3, 4, 5, 6
     - 6.6, 2.4, 6.2, 4.4
     - 2,465, 712, 635, 543
   * - 7, 8, 9, 10, 11
     - 4.6, 5.4, 8.4, 4.7, 7.3
     - 474, 325, 305, 164, 112
   * - 12
     - 21.9
     - 112

From the 9th iteration on the machine's load stood at one thread: the router
worked on one region while its other workers had finished. The report after
iteration 10 (164 violations: 136 shorts and 28 spacing) puts about 100 of
them at x = 1,200 to 1,300 um, y = 1,120 to 1,140 um, on Metal2 to Metal5,
which is IMEM bank 3's pin edge and the band up to the lowest Metal5 strap
of its grid, where run24's short and run25's last violations stood, and
about 30 at x = 1,800 to 1,900 um, y = 320 to 350 um, at a DMEM bank's pin
edge. The nets are a clock leaf (``clock_net_clk_1_815``), IMEM address and
read-data nets and DMEM capture nets. In run25 the same 30 iterations took
71 minutes at 14 threads. At this pace the route would not have ended within
the session, so it was stopped.

A short route (``make finish DRT_END_ITERATION=5 DRT_ANTENNA_ROUNDS=0
THREADS=14`` in the same build, from 02:27) gives a layout for the timing
and electrical checks of sign-off alone. It is no candidate for a hand-off:
its route keeps the violations of its last iteration and has no antenna
round.

The short route's main passes took 49.8 minutes at 14 threads and ended
with 635 violations. The finish stage read -1.392 ns of setup at the slow
corner on its extraction (TNS -1,449 ns with the flow's scan_en paths),
hold +0.161 ns slow and +0.027 ns fast, and a register skew of 0.530 ns
slow and 0.231 ns fast (mean insertion 2.168 ns).

Sign-off's timing and electrical checks
=======================================

``signoff run signoff/kozhikode_dsp.toml -D build=/var/cache/kdsp-run26
--only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics,crossings``
on the short route's ``final.odb`` (commit 85d32ba's sign-off files):

.. list-table:: Run26's short route at sign-off, ns
   :header-rows: 1

   * - Mode
     - Setup slow, typical, fast
     - Hold slow, typical, fast
   * - func, capture
     - -1.392, +1.614, +2.403
     - +0.161, +0.091, +0.027
   * - shift
     - +4.353, +5.553, +6.241
     - +0.161, +0.091, +0.027

- Setup misses at 2,307 of 16,895 endpoints (1,410 ns in all), worst from
  ``u_dmem/u_scrub.req_index[9]`` to ``u_east/granted_q``.
- Shift mode, with scan_en free, passes: scan_en's paths into the scan
  enables, clock gates and SRAM enables meet its 3.7 ns budget at the 40 ns
  period, and the worst shift path is a host crossing register.
- Electrical: slew 536 pins at the slow corner, 54 at typical and 58 at
  fast in each mode (worst ``ANTENNA_309/A``, 1.32 ns against 0.8 ns, and
  IMEM bank 3's tied ``A_BM[7]``); capacitance and fan-out pass.
- Passing: crossings, parasitics, corners, constrained, exceptions, clocks
  (port skew 0.335 ns, clock slew 91 ps), sdc.

With these results the pending rows were narrowed to their items (names
such as ``setup/func/slow_1p08V_125C``): the setup items at the slow corner
in func and capture and the slew items. The hold rows are removed, since
nothing fails under them on this layout. The slack and electrical checks
were run once more with the narrowed rows (below). Routing, DRC, LVS,
antenna, IR, power and the function checks were not run on this layout, and
the respin was not built on it.

With the narrowed rows, ``--only slack,electrical`` on the same layout reads
SIGNOFF PARTIAL with both checks open: slack 49 of 51 items pass, the two
setup items stand under their rows, and every slew item stands under the
electrical row; no row is left with nothing under it.
