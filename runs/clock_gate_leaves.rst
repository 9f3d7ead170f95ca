==========================================
Clock gates at the leaves of the clk tree
==========================================

Slack is at the slow corner with OCV and the specification's uncertainty,
hold at the slow and the fast corner, on placement estimates unless a line
says global routes. Clock arrivals are the late arrival at the slow corner.

Two trials started from run21b's legal placement (its ``3_5_detail.odb`` and
synthesis results, linked read-only) and ran the tree stage, the global route
and the repair on the global routes with 4 threads, in the build folders
``/var/cache/kdsp-gclone`` (run21b-g1) and ``/var/cache/kdsp-gclone/b``
(run21b-g2)::

  make cts BUILD=/var/cache/kdsp-gclone/b THREADS=4 -o /var/cache/kdsp-gclone/b/flow/3_5_detail.odb
  make grt BUILD=/var/cache/kdsp-gclone/b THREADS=4 -o .../4_1_cts.odb -o .../3_5_detail.odb
  make grt-repair BUILD=/var/cache/kdsp-gclone/b THREADS=4 -o .../5_1_grt.odb -o .../4_1_cts.odb -o .../3_5_detail.odb

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the flow
     - Tree
   * - run21b
     - 44ab2ef
     - each gate over its own subtree, at the level that the subtree gives it
   * - run21b-g1
     - 7e07906
     - a copy of each gate for every leaf cluster, driving its registers
   * - run21b-g2
     - 6a8ef8c (8db046e builds the same tree)
     - a copy of each gate for every leaf cluster, driving its leaf buffer

Cause
=====

``flow/clock_tree.tcl`` gave each clock gate its own leaf buffers and full
clusters up to one buffer, which the gate drove alone, and the gate then
joined the level that its subtree gave it. A gate of 9 to 64 registers stood
three cells above its registers (gate, its buffer, the leaf buffer), and one of
65 to 512 four cells. On run21b's repaired global routes the 133 ``clk`` gates
were clocked 0.609 ns before the register mean, and their enables had to
arrive that much sooner. ``make skew-paths`` on that database::

  worst_ns  paths launch_ns capture_ns  skew_ns  group
    -0.702      1     2.201      1.472   -0.729  u_core_c/ex_select_b_q[*] -> u_core_c/u_csr.u_mepc_gate.u_cell/GATE
    -0.640     15     2.079      1.449   -0.630  u_core_c/load_word_q[*] -> u_core_a/u_regfile.g_row[*].u_gate.u_cell/GATE
    -0.613      1     2.138      1.475   -0.663  u_core_b/fwd_exmem[*] -> u_core_b/u_csr.u_mepc_gate.u_cell/GATE

Change
======

Every clock gate is copied once for every leaf cluster of its registers
(clusters of at most 8, by owner fence, as for ungated registers). Each copy
drives the leaf buffer of its cluster and stands at the level above the
leaves, beside the buffers over ungated leaf clusters, so a gate is clocked
two cells before its registers. A copy is named after its gate with
``_leaf`` and a number, takes the gate's ``GATE`` and ``SCE`` nets, and drives
a clock net of its own. The gate itself serves the nearest cluster of its own
fence, so that it keeps its group. The tree stage buffers the shared enables
with ``repair_design`` before its first timing repair.

Run21b-g1 tried the form in which each copy drives its registers directly, one
cell before them. ``sg13g2_slgcp_1`` has one drive strength, and the typical
corner's 150 ps clock slew allows it about 30 fF, so the copies were limited
to an estimated 30 fF and held two to four registers each (1,853 gates and
copies). They were clocked 0.255 ns before the register mean, but the
enable nets grew to 96 loads, the gate's delay varied with its load (0.14 to
0.35 ns, against 0.13 to 0.27 ns for the sized leaf buffers), and the added
area crowded the fences. On the global routes the enable paths failed as
before, with the miss moved into their buffered nets::

  -0.954    178     2.112      1.640   -0.472  u_core_b/load_word_q[*] -> u_core_c/u_regfile.g_row[*].u_gate.u_cell/GATE
  -0.820     18     1.974      1.643   -0.331  u_core_c/u_fetch.head_select_low_q -> u_core_c/u_ex_operand_gate.u_cell/GATE

Run21b-g2 is the better of the two forms. Its 771 ``clk`` copies each
drive one buffer input, so every copy has nearly the same small load, and the
leaf buffers below them are sized to their clusters as before. With the
copies in the level above the leaves, every region reaches depth 5, and
``clk`` has eight stages from the port to every register, one fewer than
before.

Results
=======

.. list-table:: Setup at the slow corner, ns (TNS), and hold slow / fast
   :header-rows: 1

   * - Stage
     - run21b
     - run21b-g1
     - run21b-g2
   * - after the tree, before repair
     - -1.066 (-376)
     - -4.657 (-5,509), enables unbuffered
     - -2.243 (-2,246), enables unbuffered
   * - end of the tree stage
     - -0.454 (-289), hold +0.058 / +0.036
     - -0.486 (-439), hold +0.046 / +0.034
     - -0.303 (-232), hold +0.041 / +0.043
   * - global routes
     - -1.456 (-861), hold -0.073 / -0.013
     - -2.414 (-1,646), hold -0.264 / -0.191
     - -2.704 (-784), hold -0.327 / -0.182
   * - repair on the global routes, before its legalization
     - -0.421 (-346)
     - -0.459 (-364)
     - -0.268 (-242)
   * - repair on the global routes, end
     - -0.715 (-773), hold +0.080 / +0.039
     - -0.618 (-697), hold -0.105 / -0.101
     - -0.658 (-677), hold -0.162 / -0.138
   * - endpoints of ``clk``
     - 16,716
     - 18,492
     - 17,386
   * - global route, extra iterations (overflow)
     - 18 (none)
     - 21 (none)
     - 18 (none)
   * - cells and area at the end, fence density
     - 87,822, 1,354,822 um2, 0.672 to 0.679
     - 89,899, 1,404,277 um2, 0.700 to 0.708
     - 88,910, 1,382,023 um2, 0.686 to 0.697
   * - ``sg13g2_slgcp_1`` cells (gates and copies)
     - 136
     - 1,853
     - 781
   * - stage times: tree, global route, repair
     - 25, 6, 17 min
     - 20, 12, 23 min
     - 22, 7, 16 min

The worst path of both trials on the global routes is one net, from
``u_core_a/u_fetch.arrive_q`` to IMEM bank 1's ``A_REN`` (run21b: the same
path from ``u_core_c``, -1.456 ns), which the drive repair mends. Run21b-g2's
failing enable paths after the repair, against run21b's 64 endpoints with a
worst of -0.702 ns and TNS -19.5 ns, are 234 endpoints with a worst of -0.404
ns and TNS -32.8 ns, and the worst classes are data paths again::

  -0.658    480     2.025      1.978   -0.047  u_core_c/load_word_q[*] -> u_core_b/u_regfile.g_row[*].value_q[*]
  -0.598    467     1.988      1.905   -0.083  u_core_b/load_word_q[*] -> u_core_a/u_regfile.g_row[*].value_q[*]
  -0.404      4     2.039      1.489   -0.550  u_core_c/fwd_memwb[*] -> u_core_a/u_csr.u_mtval_gate.u_cell/GATE
  -0.398     50     2.025      1.517   -0.508  u_core_c/load_word_q[*] -> u_core_a/u_regfile.g_row[*].u_gate.u_cell/GATE

The hold misses of both trials after the repair are DMEM's write data into
its banks, which the hold repair left with ``[WARNING RSZ-0064] Unable to
repair all hold checks within margin`` (-0.138 ns fast in run21b-g2) before
its legalization::

  fast -0.138 u_dmem/u_rmw.wb_word[15]$_DFFE_PP_/Q -> u_dmem/u_bank1/u_sram/A_DIN[15]
  fast -0.083 u_dmem/u_request.held_word[32]$_DFFE_PN_/Q -> u_dmem/u_bank0/u_sram/A_DIN[32]

At the fast corner DMEM's write registers (``u_rmw.wb_word``,
``u_rmw.merge_wdata_q`` and ``u_request.held_word``) are clocked at 0.880 to
1.044 ns in run21b-g2, against 0.999 to 1.128 ns in run21b, while banks 0 and
1 stay at 1.103 and 1.086 ns (1.099 and 1.082 ns in run21b). The shallower
tree balanced the branch over these registers, which lie outside every
region's fence south of the cores, about 0.15 ns earlier.

Clock report
============

``make clock-report`` on the repaired global routes of each run (``CLOCK_DB``
given on make's command line):

.. list-table:: Clock arrivals at the slow corner on the global routes, ns
   :header-rows: 1

   * - Sinks
     - run21b
     - run21b-g1
     - run21b-g2
   * - ``clk`` registers (8,080): mean, skew (fast skew)
     - 2.059, 0.374 (0.207)
     - 1.990, 0.510 (0.282)
     - 1.984, 0.413 (0.264)
   * - ``clk`` gates and copies: count, mean, spread
     - 133, 1.450, 0.444
     - 1,835, 1.735, 0.335
     - 771, 1.615, 0.379
   * - gates before the register mean
     - 0.609
     - 0.255
     - 0.369
   * - ``clk`` SRAM pins (8): mean, against the register mean
     - 2.030, -0.133 to +0.134
     - 1.954, -0.235 to +0.079
     - 1.993, -0.154 to +0.167
   * - shared part of the register insertion
     - 0.539 (26%)
     - 0.505 (25%)
     - 0.512 (26%)
   * - ``fab_clk`` registers (100): mean, skew
     - 1.464, 0.547
     - 1.281, 0.500
     - 1.448, 0.548

At the end of the tree stage, on placement estimates, the register skew was
0.409 ns in run21b, 0.463 ns in run21b-g1 and 0.484 ns in run21b-g2, and the
gates stood 0.574, 0.238 and 0.344 ns before the register mean. The report
fails in every run on its worst register skew: ``fab_clk``'s in run21b and
run21b-g2, whose earliest registers are the fabric reset synchronizer's, and
``clk``'s in run21b-g1.

Equivalence and checks
======================

``signoff run signoff/kozhikode_dsp.toml --only equiv,rtl,structure -j 2``
with run21b-g2's ``5_1_grt_repair.odb`` linked as ``final.odb`` and run21b's
synthesis results in a scratch build folder passed: equiv 6 of 6 (8,156
registers' next states, clocks, edges and resets against the synthesized
netlist), rtl 6 of 6, structure 7 of 7. Both proofs hold ``scan_en`` at 0, so
they do not see the copies' test enables. The same equiv and rtl run passed
on run21b-g1's ``4_0_tree.odb`` (1,853 gates and copies) and on run21b's
``5_1_grt_repair.odb``.

``signoff run ... --only gatesim -j 2`` on the same database failed 5 of 24
items, every one on the final netlist from random start 3, with a spurious
east word at the start of the stream::

  FAIL  gatesim      19 of 24 items passed, 528 s
        fail final/test=load_faults: fails from seed3: BENCH FAIL, after: FAIL: east stream: 3 words seen, model sent 2

The same run on run21b's ``5_1_grt_repair.odb`` passed 24 of 24. The failure
is older than the copies. Run with the benches that these runs compiled
(``gatesim/*/obj/bench +test=load_faults +verilator+rand+reset+2
+verilator+seed+N``), seeds 1 to 40 fail on the synthesized netlist for 9
seeds (11, 12, 18, 24, 25, 26, 27, 31, 38), on run21b's netlist for 8 (12, 18,
21, 25, 28, 32, 37, 40) and on run21b-g2's for 11 (3, 4, 7, 11, 14, 22, 31,
36, 37, 38, 40), each time with garbage east words ahead of the model's
first. Some power-up states make the east engine send before the program has
started it. With the copies' latches the netlist draws its random start
differently, and sign-off's seed 3 now lands on such a state.

``make check`` (``CHECK_DB`` on make's command line) passed 77 of 77 on
run21b-g2's ``4_1_cts.odb``, among them::

  PASS clock_gates/copies: 645 copies on their gates' enable and test enable drivers
  PASS clock_gates: 136 sg13g2_slgcp_1 placed and 645 copies, 136 in the synthesized netlist
  PASS spares/area: 28312 um2, 2.11% of the other cells
  PASS spares/leaves: all 24 spare flops on clock tree leaves

The new ``clock_gates/copies`` check traces each copy's ``GATE`` and ``SCE``
back through buffers and inverters to their first logic driver and compares
it with its gate's. In every copy of both trials the test enable is
``scan_en``, or ``memory_idle`` for the IMEM and DMEM capture gates, as on
their gate. ``make check-copies-bad`` (``LEAF_DB`` on run21b-g1's
``4_1_cts.odb``) disconnects one copy's ``SCE`` and sees the check fail::

  FAIL clock_gates/copies: pins off their gate's drivers: 1, u_core_a/u_fetch.g_entry\[1\].u_gate.u_cell_leaf1/SCE

What failed or was not checked
==============================

- Hold fails after the repair on the global routes in both trials (-0.162
  ns slow and -0.138 ns fast in run21b-g2), on DMEM's bank write data, where
  run21b met it. The tree's balancing of DMEM's registers against its banks
  was not changed.
- The register skew is worse than run21b's at every stage of run21b-g2
  (0.413 against 0.374 ns on the repaired global routes), and 26 pins stand
  over their slew limit after the repair (8 in run21b), all on DMEM bank 3's
  tied BIST inputs and write data, ``scan_out[7]`` and one bank 1 input.
- Nothing was routed in detail or extracted. No timing of the copies' test
  enables in the shift mode was read, and the clock slew at the typical
  corner was not measured, since the flow loads the slow and fast corners
  only.
- Sign-off's ``gatesim`` fails on run21b-g2's netlist from its random start
  3, on a spurious east word that about a quarter of random power-up states
  give on every netlist, the synthesized one included. Its cause in the east
  engine or the bench was not traced.
- The equivalence proofs and the gate-level simulation of run21b-g1's final
  database were not run (equiv and rtl passed on its ``4_0_tree.odb``).

Outcome
=======

Neither form is kept in the flow. Run21b-g2 gains 0.057 ns on the repaired
global routes and moves the enable paths from -0.702 to -0.404 ns, but it
loses hold at DMEM's bank inputs, where run21b met it, and its register skew
is worse at every stage. The flow and its checks stay as at 44ab2ef (the
subtree gates of run21b), and the trial's commits (7e07906 to 8db046e, with
the copy check of 68520e3 and ``make check-copies-bad``) remain in the
history for the next attempt, which must first balance DMEM's write
registers against its banks.

