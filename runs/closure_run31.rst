=============================================================================
Run31: a finished layout of the current sources, its reroute and its respin
=============================================================================

What changed since run27
========================

Run31's sources are those of run27 (commit 0f3e15f's stages) with two flow
changes:

- 5d8548c: the larger reserve share that global placement holds in front of
  the inner banks' pins (``SRAM_MOUTH_DENSITY``, 40% of the rows left to the
  placer, ``SRAM_MOUTH_DEPTH`` 36 um deep) now covers both inner banks' whole
  pin edges, the gap between them and 120 um beyond their outer ends, where
  before it covered only 120 um on each side of the gap. Run27's route stopped
  with most of its violations at the outer ends of IMEM bank 3's and DMEM
  bank 3's pin edges, and the capture bands of runs 28 to 30, which put more
  cells in front of the pins, routed worse there. Global placement held
  3,472 reserve cells in the strips.
- ed143af: a reroute stage (``flow/reroute.tcl``, ``make reroute``) between
  the detailed route and the finish. It takes the wires off the signal nets
  that the route's last report names, gives the global router the Metal5
  over the banks' pin bands back, and routes those nets again, globally and
  in detail, with every other wire kept. The finish stage now starts from
  it (``FINISH_FROM = 5_2_reroute``).

The commits in between (respin fan-out step 7c9199c, pending rows, the bench
at two MAC lanes) change no stage of the base.

How it ran
==========

``make signoff THREADS=14 SIGNOFF_JOBS=10 SIGNOFF_KEEP_FLOW=1`` from a clone
at 5d8548c in a new build folder, started at 21:22 on the 15-core machine.

- A ``make image`` typed with an empty database name ran the default goal
  in the same build folder at one thread, beside the run, from 21:33: it
  ran the repair stage, whose result equals the run's own (the same last
  line of the repair table and -2.052 ns, TNS -3,901 ns, at both thread
  counts), and was stopped at 22:02 in its detailed-placement stage, when
  make deleted ``3_5_detail.odb``, which the run's tree stage had already
  read. The file was made again from ``3_4_repair.odb`` at 14 threads in a
  side folder (TNS -1,901.448 ns against the run's -1,901.481 ns) and put
  back with a date before the tree stage's, so that make rebuilt nothing.
  The run's stages from the tree on read the run's own file.
- The detailed route's main passes ended after their 30 iterations with 2
  violations (below). Its first antenna round did not converge and was
  stopped at 01:01, in its 13th iteration. The layout was then finished from
  the route stage's own database after the main passes
  (``5_2_route_passes.odb``, written before any antenna round, used as
  ``5_2_route.odb``), in a copy of the build folder. The finished layout
  has therefore had **no antenna round**: it is what
  ``DRT_ANTENNA_ROUNDS=0`` gives, and no candidate for a hand-off.
- The reroute stage ran on that database in a side folder (8 threads), and
  the finish stage, views, sign-off, own checks and the respin ran at
  ed143af (finish and respin at 8 threads, ``signoff run -j 6``), the
  respin beside the base's sign-off. The sources' dates in that clone were
  set before the databases', so make rebuilt nothing before the finish.

.. list-table:: Stages of run31
   :header-rows: 1

   * - Stage
     - Ended
     - Setup at the slow corner, clk, ns (TNS), with sign-off's corner
       capacitances where the stage reports them
   * - synthesis, floorplan, scan, grid
     - 21:25
     -
   * - global placement and legalization
     - 21:31
     - placement estimates without repair (-134 ns)
   * - repair
     - 21:57
     - -2.052 (-3,901)
   * - detailed placement
     - 22:02
     - -1.118 (-1,901); run27 -0.895 (-1,347)
   * - tree stage: after the tree, after its first repair, end with hold met
     - 22:10
     - -1.779 (-4,112), -1.333 (-3,151), -1.256 (-3,026); run27 -1.642,
       -0.842, -0.817 (-1,100)
   * - global route, no overflow (8,714,131 um)
     - 22:14
     - -3.451 (-3,191), hold -0.142 fast; run27 -3.211
   * - repair on the global routes: after the setup repair, after its
       legalization, after the sizing round, end with hold met
     - 22:27
     - -1.400, -1.951, -1.517, -1.514 (-1,667); run27 -0.879, -1.580,
       -1.158, -1.144 (-1,038)
   * - antenna stage, five diode rounds on the global routes (203, 69, 31,
       23 and 25 nets; 489 diodes), no overflow
     - 22:33
     - -1.514
   * - detailed route, main passes (14 threads)
     - 23:46
     - (below)
   * - finish, on the flow's extraction (from the reroute, at ed143af)
     - 01:18
     - -1.657 (-1,830), hold +0.039 slow and -0.088 fast (7 endpoints);
       register skew 0.771 slow, 0.460 fast

The placement change comes with a worse start: -1.118 ns at detailed
placement against run27's -0.895 ns from the same RTL and the same scripts
of every other stage, and the gap stays through the tree stage and the
repair on the global routes. Which paths it lengthened has not been
measured apart from the other stages' changes of result.

Detailed route
==============

.. list-table:: Run31's detailed route, main passes at 14 threads
   :header-rows: 1

   * - Iterations
     - Minutes each
     - Violations after them
   * - 0, 1, 2
     - 9.5, 8.3, 8.2
     - 48,111, 32,419, 30,278
   * - 3 to 9
     - 4.4, 2.5, 3.7, 2.7, 6.1, 2.5, 7.6
     - 2,111, 646, 535, 474, 424, 351, 346
   * - 10 to 15
     - 4.0, 5.1, 2.6, 0.5, 0.5, 0.2
     - 240, 103, 33, 29, 26, 26
   * - 16 to 29
     - 2.1, then under 0.1 each
     - 2 (10 after iteration 17)

The main passes took 73.5 minutes (run25 71.1 at 14 threads; run27's
first 9 iterations 96.9 at 12). After iteration 5 (535 violations) they
lay at the places of run26 and run27: 309 below IMEM bank 3's lower-left
corner (x = 1,200 to 1,250 um, y = 1,100 to 1,150 um, Metal2 to Metal5,
IMEM read-data nets and capture registers among them),
104 at the DMEM gap's upper-right corner and 100 above DMEM bank 3's
upper-right end. From the 9th to the 12th iteration one thread worked at a
time, as in run26 and run27, but the corners cleared: 33 violations after
iteration 12, 2 after iteration 16.

The last 2 are one net, ``u_dmem/net9684`` (from the repair buffer
``u_dmem/wire9693`` east of DMEM bank 3 to ``u_dmem/wire9692`` above its pin
edge), shorted to VSS on Metal4 at x = 1,724.1 um, y = 318.2 to 324.8 um,
inside DMEM bank 3's pin edge (y = 324.8 um). The net crosses the bank on
Metal5, and the Metal5 obstruction over the pin band (0f3e15f) leaves no
via between the band and the nearest strap, so the router came down to
Metal4 inside the bank, onto the bank's Metal4 supply pin. Run24's last
short was of the same kind at IMEM bank 3, without the obstruction
(runs/closure_run24.rst).

The antenna round
=================

After the main passes, ``check_antennas`` found 98 nets; the first round
placed 211 diodes (legalization moved 64 placed cells) and routed again.
That route did not converge:

.. list-table:: Run31's first antenna round, detailed route
   :header-rows: 1

   * - Iterations
     - Minutes each
     - Violations after them
   * - 0 to 4
     - 1.8, 1.2, 0.6, 2.1, 1.1
     - 6,644, 971, 776, 241, 134
   * - 5 to 8
     - 1.0, 4.6, 2.1, 4.9
     - 117, 110, 105, 87
   * - 9 to 11
     - 13.8, 16.0, 14.3
     - 87, 77, 77

It was stopped at 01:01, 75 minutes into the round, with one thread
busy. Where its violations lay is not known: the round writes its report
only at its end. The 98 antenna nets' gates are spread over the core
fences and strips (counted in 50 um squares from the passes' database, at
most 8 in one square), so the diodes did not go to one corner. The cause
of the stall has not been found.

The reroute
===========

The reroute stage on the main passes' database: 1 signal net from the
route's report, the 8 pin-band obstructions removed, the incremental
global route without overflow, and the detailed route 8.6 minutes at 8
threads, ending with **0 violations** (16, 10, 5, 4, 4 and 0 after its
iterations).

Sign-off of the base
====================

``signoff run signoff/kozhikode_dsp.toml -D build=<run31's build> -j 6
--record`` on the finished layout (ed143af, pending rows of 39b9a84):
**SIGNOFF OPEN**, not signed off. 24 checks pass: design, size, structure,
placement, grid, bench (16 of 16), equiv, crossings, macros, coverage,
corners, power (38.32 mW), lvs (10 of 10), constrained, clocks, exceptions,
sdc, routing (6 of 6), gatesim (24 of 24), ir (0.943 mV, 0.08% on VDD;
1.23 mV on VSS), rtl, mutants (survivors 19 and 23), drc (3 of 3, the
decks took 2,556 s) and goals. Four are open on their pending rows:

- slack: setup -1.657 ns at the slow corner in func and capture (2,332 of
  16,895 endpoints, 1,605 ns in all), worst from ``u_core_a/fault_write_q``
  to ``u_core_c/u_regfile.g_row[2].value_q[5]``; +1.446 ns typical, +2.304
  ns fast; shift +4.235 / +5.504 / +6.221 ns. Hold +0.039 ns slow, -0.039
  ns typical (2 endpoints) and -0.088 ns fast (7 endpoints) in every mode,
  worst ``u_west/entry_word[2][37]`` into DMEM bank 2's ``A_DIN[37]``.
- electrical: slew over at 570 pins at the slow corner (worst the antenna
  diode pins ``ANTENNA_309/A`` and ``ANTENNA_420/A``, 1.257 ns against 0.8
  ns), 38 at typical and 41 at fast (worst IMEM bank 3's tied
  ``A_BIST_ADDR[6]`` and ``[7]``); capacitance and fan-out pass.
- antenna: 98 nets, worst ratios just over the limit of 200 on Metal4 in
  the host port (212.9, 248.6, 203.0 for the first three listed).
- parasitics: ``spare_1947_sg13g2_tielo_L_LO`` has partial parasitics at
  every corner (1 of 86,829 loaded nets). In the extraction the wire piece
  on pin A2 of ``spare_1950_sg13g2_a21oi_1`` joins none of the net's other
  pieces; LVS finds no open.

Figures written by ``--record`` (runs/signoff.csv): cell area 1,392,330
um2, wire length 7,042,140 um, 73,392 synthesized cells, power 38.32 mW,
setup -1.657 ns, hold -0.088 ns.

The own checks, run after the sign-off on the same layout: reset four-state
simulation, SRAM reset paths, scan shift (eight chains) and the views check
pass; the placed-design check passes 76 of 76 on ``final.odb`` (spares
28,421 um2, 2.08% of the other cells, every register within 58.7 um of a
spare gate, 24 spare flops in the chains and on tree leaves); the clock
report fails on register skew, 0.771 ns slow and 0.460 ns fast against
0.30 ns (mean insertion 2.137 ns slow, 23% of it shared, up to
``clock_tree_clk_8_1446``; earliest ``u_west/entry_word[2][16]``, latest
``u_imem/g_capture[3].word_q[20]``).

The respin on run31's layout
============================

The respin's steps of ``make signoff`` (``make signoff-respin THREADS=8
SIGNOFF_JOBS=6``, beside the base's sign-off) on run31's finished layout:
respin synthesis passes; the east change's script patched 12 targets
(132 pins connected, 93 nets touched, 11 observation points left to the
flag change, as designed), 44 gates on spares at most 66.6 um from where
their connections put them; the flag change's 4 targets (68 pins, 54 nets,
0 points left), 21 gates and 2 registers on spares at most 126.1 um away.
Each script found all 211,143 cells with their masters and places
unchanged. The fan-out step of 7c9199c acted three times:
``u_dmem/held_write`` had 10 loads, and 2 went behind two spare gates
already in the patch's reach; ``u_host/u_regs/net18491`` and
``net18499`` had 9 each, and one load of each moved to a net of the same
value. The ECO routes took 14.3 and 7.9 minutes at 8 threads and ended
with 0 violations each (27 and 28 after their first iterations).

The respin's finish stage read -3.216 ns of setup at the slow corner (TNS
-2,054 ns, 3,817 endpoints in the flow's count), hold +0.043 ns slow and
-0.087 ns fast (7 endpoints), register skew 0.771 ns.

Respin sign-off (``signoff run signoff/kozhikode_dsp_respin.toml -j 6
--record``): **SIGNOFF OPEN**, not signed off, 25 checks passed (frozen
among them: every cell of the base kept; routing, lvs and drc, whose decks
took 2,457 s); open on their pending rows: slack (setup -3.216 ns at the
slow corner in func and capture, 2,387 of 16,897 endpoints, 1,829 ns in
all; hold -0.037 ns typical and -0.087 ns fast on the base's paths),
electrical (slew 596 / 44 / 41 pins; fan-out passes, where run27's respin
had two pins at 10 loads), antenna (the base's nets) and parasitics (the
base's tie net). The respin's own checks: views check, reset simulation and
scan shift pass, the clock report fails as the base's (0.771 ns), and the
layer comparison passes (10 layers below Metal1 compared, LAYER COMPARE
PASS). The record item wrote both revisions' figures to runs/signoff.csv.

The worst path runs from ``u_dmem/u_request.held_addr_q[10]`` through bank
1's arbiter, whose ``_41_`` (sg13g2_nand3_1) now drives 5 loads and 74.6 fF
(0.886 ns, slew 1.03 ns), into the east change's gates on spares
``spare_3259_sg13g2_inv_1`` (0.696 ns), ``spare_3226_sg13g2_nand2_1``
(0.270 ns) and ``spare_3261_sg13g2_a21oi_1`` (0.724 ns, 59.3 fF), whose
output drives the old fan-out tree of bank 1's write select
(``u_dmem/fanout9972``, sg13g2_buf_2 on 214 fF, 0.821 ns), and on to bank
1's ``A_DIN[37]``: 12.96 ns of arrival. None of these spare gates is one
that the fan-out step added. The spares are the smallest gates of their
kind and no metal-only change can size them, so the east change costs
1.56 ns here against the base's -1.657 ns (run27 0.38 ns, run25 0.98 ns).

What is open
============

- No antenna round: the route stage's first round did not converge and was
  stopped, so the finished layout has 98 antenna nets. Why the round's
  route stalled, and where, is not known.
- Setup -1.657 ns (base) and -3.216 ns (respin); the placement change's
  cost on setup (0.22 ns at detailed placement) has not been traced to
  paths.
- Hold at the fast (-0.088 ns) and typical (-0.039 ns) corners into DMEM
  bank 2's data inputs; no ECO ran.
- One spare tie net with partial parasitics; slew at 570 / 38 / 41 pins;
  register skew 0.771 ns.
