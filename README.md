# Kozhikode-DSP

Kozhikode-DSP is a triple-modular-redundant fixed-point DSP partition for a
satellite payload processor, built in IHP SG13G2 for 135 MHz at the slow
corner. Three RV32E cores with Zmmul and a MAC lane each run one program in
lockstep, and majority voters on register writes, forwarded results, the fetch
address and data-memory requests mask an upset in any one copy. A resync
controller rewrites every core's registers, accumulators, CSRs and PC with
voted values after a mismatch and marks a core that keeps failing. Instruction
and data memory are four 256 x 48 SRAM banks each, with SEC-DED and a
scrubber. Samples arrive on the west stream, leave on the east stream, and a
host loads code and reads status over AHB-Lite on its own clock.

![Layout of run27 after its detailed route (bounded to 8 iterations): core fences across the middle band, IMEM banks at the top, DMEM banks at the bottom, the host port top right, the west and east streams bottom left and right; picture by make image](runs/route_run27_final.png)

The user documents are `doc/specification.rst` (function, pipeline, voting,
memories, floorplan and clocking, with the sizes derived),
`doc/interface.rst` (ports, registers, instruction encodings, colliding
requests, resets) and `doc/design_review.rst` (the review findings and what
covers them). Run records are in `runs/`.

## Status

The design is **not signed off**. Run27 (runs/closure_run27.rst) is a full
`make signoff` of both revisions on the sources at commit 0f3e15f, built
with `THREADS=12 SIGNOFF_JOBS=10` and, to end within the session, with
`DRT_END_ITERATION=8 DRT_ANTENNA_ROUNDS=0` on make's command line: the
detailed route stopped after its 8th iteration with 1,365 violations and
ran no antenna round, so run27 is no candidate for a hand-off. The flow's
own settings stay at 30 iterations and two antenna rounds. The sources
carry the `minstret` mend (01cee1d, 4724efe, with the bench's case in
1aa100e), scan_en timed in shift mode with the crossing bounds starting at
registers (615a311, 8c0afae), rebuffer chains removed by the resizer with
exact instance objects (193b780; the removal in the database of c225a70
crashed the detailed-placement stage) and Metal5 obstructions over each
bank's pin band (0f3e15f).

The base's sign-off verdict is SIGNOFF FAIL: 21 checks pass, antenna and
electrical are open on their pending rows, and slack, routing, drc, lvs
and parasitics fail. Setup is -1.593 ns at the slow corner in func and
capture (2,083 endpoints), +1.548 ns typical, +2.369 ns fast, shift +4.351
ns; hold misses by 0.009 ns at the fast corner (3 endpoints) and is met at
the others. The route's 571 shorts (66 in LVS), 189 DRC markers and one
partly routed tie net stand at four corners where the banks' read data
meets its capture registers, which sit up to 1.1 mm from their banks.
Register skew is 0.712 ns (the clock report fails against 0.30 ns); slew
misses at 504 pins at the slow corner; 108 antenna nets. The own checks
pass otherwise: reset simulation, reset paths, scan shift, the placed-design
check and the views check.
The respin of run27 (both ECO scripts, every cell of the base kept, ECO
routes bounded alike) signs off as SIGNOFF FAIL with 22 checks passed:
setup -1.976 ns, hold -0.009 ns fast, the base's route violations (460
shorts), and two pins over the fan-out limit that the base does not have;
its layer comparison passes.

Since run27, the respin's patch derivation holds every net that a patch
loads to the fan-out limit (7c9199c), and the pending rows name the failing
items of routing and DRC one by one. Runs 28 to 30 (runs/closure_run30.rst)
tried bands that keep the banks' capture flops in front of their pins. None
was signed off, and the bands are not in the flow: with DMEM's bands alone
(run30, ddf4ba0) the placed-design check fails on spare-cell reach, and
run30's detailed route read 3,164 violations after iteration 7 (run27
1,617) when it was stopped.

Run25 (runs/closure_run25.rst, commits e019fe9 and 8c43452) remains the
last run whose route went its full 30 iterations: 5 violations in the
router's report, every routing and LVS item and the DRC decks passing,
setup -1.271 ns and hold -0.098 ns fast.

Closure started at the causes. Run20 rebuilt every stage with RTL changes
for the high fan-out registers, the outline fixed at 2,322.24 x 1,451.52 um,
buffers in front of the SRAM outputs, clock trees built from the floorplan
by `flow/clock_tree.tcl` (one root at the pin, a trunk, equal stage counts,
about 2.2 ns of insertion against 3.6 to 4.3 ns) and a repair stage on the
global routes (runs/closure_run20.rst). Run21b held the floorplan's soft and
partial blockages by reserve cells during global placement and was the
first to route clean (runs/route_run21b.rst). Run23 made the flow time its
corners with sign-off's capacitance factors, so that the flow's extraction
reads sign-off's slack exactly (runs/closure_run23.rst). The table gives
each target against the latest full run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.407 ns, slack >= 0 | run27, extracted, route bounded to 8 iterations (sign-off `slack`): setup -1.593 ns in `func` and `capture` at the slow corner (2,083 of 16,895 endpoints, 1,344 ns in all), +1.548 ns typical, +2.369 ns fast; `shift` +4.351 / +5.551 / +6.239 ns; hold +0.069 / +0.027 / **-0.009 ns** at slow / typical / fast in every mode (3 endpoints at fast). On the way, with sign-off's corner capacitances: -0.895 ns at detailed placement, -0.817 ns at the end of the tree stage with hold met, -3.211 ns on the global routes, -1.144 ns (TNS -1,038) with hold met after their repair, -1.593 ns on the flow's own extraction. Run25 (fully routed, e019fe9 and 8c43452): -1.271 ns, hold -0.098 ns | runs/closure_run27.rst (make signoff, 0f3e15f) |
| Fabric clock | 20 ns | run27 extracted: +7.083 ns setup slow, hold +0.124 ns fast (finish stage's report); sign-off's `slack` fails on `clk` paths alone | runs/closure_run27.rst |
| Cell count | about 34,000 in the requirements; planned 67,000 at one MAC lane (specification, Planned size), held to 67,000 within 10% | 66,275 with `MAC_LANES = 1`, buffers and ties aside, 8,165 flops, pass | run27's sign-off `size`; `make cells` in CI |
| MACs per lane per cycle | >= 0.95 | 0.996 (`FIGURE mac_per_cycle 0.9961`, one lane) | `make test`, commit b088800 |
| West words per cycle | >= 0.99 | 1.000 | `make test`, commit b088800 |
| East words per cycle | >= 0.99 | 1.000 | `make test`, commit b088800 |
| Outline | 1.6:1, long side east-west, 52% start utilization; die area at most 3,371,000 um2 | die fixed at 2,322.24 x 1,451.52 um (1.600:1, 3,370,778 um2); 51.90% of cells and macros at the floorplan of run20's netlist | `make check` in CI at commit 44ab2ef |
| Core regions apart | >= 20 um | 28.32 um | placed-design check, run9 |
| Spare cells | 2 to 3% of cell area, a gate within 75 um of every register, flops on both clocks on clock-tree leaves and in the chains | on run27's `final.odb`: 29,800 um2, 2.17% of the other cells; a gate within 57.8 um of every register; 24 spare flops (20 on `clk`, 4 on `fab_clk`), all in the chains and on tree leaves | placed-design check (76 of 76) in run27's `make signoff` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | placed-design check |
| Resync | within 40 cycles of the last mismatch | 33 cycles measured for a mismatch at a store (`FIGURE resync_cycles 33`), 31 to 37 counted in the RTL | `make test`, commit a7d3705 |
| West latency, east first word | 3 and 5 cycles | 3 and 5 cycles, each measured on its own (`FIGURE west_readable_cycles 3`, `FIGURE east_first_word_cycles 5`) | `make test`, commit a7d3705 |
| Bench | every run passes | 16 of 16 items | run27's sign-off |
| Bench at two MAC lanes | every run passes at `MAC_LANES = 2` | 12 of 12 runs pass (`FIGURE mac_per_cycle 1.9922`); `make bench-lanes-bad` fails in `test=isa` and `test=hazards` | `make bench-lanes` in CI, commit 88a2136 (runs/mutants.rst) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.77% lines, 99.31% branches; mutants 28 of 30 (93.3%) and 20 of 20 (100%), survivors 19 and 23 (runs/mutants.rst) | run27's sign-off |
| Own checks | reset four-state simulation, latency, scan shift, SRAM reset paths, placed design, clock report, views | in run27's `make signoff`: reset four-state simulation pass, SRAM reset paths pass, scan shift pass (8 chains), placed design 76 of 76 on `final.odb`, views written and the views check pass, clock report **fail** (register skew 0.712 ns slow and 0.414 ns fast on the extracted layout, against 0.30 ns; mean insertion 2.168 ns slow); latency pass in `make test`; review probe DR-18 to DR-21 and INJECT-IDLE pass, and each fails on its undone copy, at commit 1fe2b1f (runs/review_cases.rst) | runs/closure_run27.rst; `make test` in CI |
| Global route | no overflow, then detailed routing | run27: no overflow, nor after the repair on the global routes and the antenna stage; Metal5 blocked over each bank's pin band | runs/closure_run27.rst |
| Detailed routing, GDS, DRC, LVS, IR drop, antennas, full sign-off | as the specification; 0 router violations within about 90 minutes | run27: main passes bounded to 8 iterations on the command line, 96.9 min at 12 threads, **1,365 violations**, no antenna round; full sign-off (`--record`, SIGNOFF FAIL, 21 checks passed): **routing** (571 shorts), **lvs** (66 shorts; every other item passes), **drc** (189 markers on Metal2 to Metal5) and **parasitics** (one tie net partly routed) fail at the route's four crowded corners; ir (0.965 mV, 0.080%), power (38.27 mW), clocks, gatesim 24 of 24, equiv, rtl, bench, mutants and coverage pass; **open** antenna (108 nets, no antenna round), electrical (slew 504 pins slow, 73 typical, 80 fast), slack (above). Run25's 30 iterations ended with 5 router violations and passed routing, LVS and DRC | runs/closure_run27.rst, runs/closure_run25.rst, runs/signoff.csv |

## RTL freeze

The RTL was frozen at commit b5f5401, the sources of run7d and run9. From
there on CI also runs the sign-off command's coverage, and an RTL change must
name the report line, review finding or failing test that asks for it. The
changes merged in commit d8a9820 each name the timing report of run18 that
asked for them (runs/rtl_fanout.rst), and change no cycle that the interface
specification fixes. The `minstret` changes of commits 01cee1d and 4724efe
name the bench's `isa` run, whose counter checks fail on the RTL before
them (14 failures at 98de978, 3 at 01cee1d).

## What is open

- Route: run27's route, bounded to 8 iterations, ended with 1,365
  violations at four corners where the banks' read data meets its capture
  registers (above DMEM bank 3's upper-right end, east of IMEM bank 3's
  lower-right end, below IMEM bank 3's lower-left corner, the DMEM gap),
  which sat up to 1.1 mm from their banks. From the 9th iteration on, the
  router worked on those corners mostly with one thread, 8 to 22 minutes an
  iteration. Keeping the capture flops in bands at their pins did not help:
  at every bank the bands packed the strips and the tops of the core
  regions (runs 28 and 29), and at the DMEM banks alone (run30) the route
  read more violations than run27's at each iteration (3,164 against 1,617
  after iteration 7), and the spare cells missed their reach in the bands
  (runs/closure_run30.rst).
- Setup: -1.593 ns on run27's bounded route (2,083 endpoints), worst
  inside the IMEM scrubber's write data (`req_wdata[17]` to
  `req_wdata[33]`); -1.144 ns after the repair on its global routes. On
  run26's repaired global routes the largest classes were core a's load
  check and `fault_write_q` into core c's register file (480 endpoints,
  -1.09 ns) and the resync state copies into the register files of cores a
  and b (480 and 465, -0.95 ns) (runs/closure_run26.rst).
- Hold: -0.009 ns at the fast corner on run27's route (3 endpoints, core
  b's `minstret` into a resync scan input); met after the repair on the
  global routes. No ECO ran on run27's layout.
- Clock: register skew 0.712 ns slow on run27's extraction against 0.30
  ns (the clock report fails), 0.399 ns after the repair on its global
  routes and 0.840 ns on the global routes before it.
- Slew: 504 pins at the slow corner, 73 at typical and 80 at fast, worst
  the banks' tied BIST inputs (DMEM bank 3's `A_BIST_DIN[4]`, 1.488 ns).
- Antennas: 108 nets on run27, which ran no antenna round (run25: 22 after
  two rounds, most on the banks' inputs in the pin rows). The ECO stage
  runs no antenna round, since `repair_antennas` stopped there with a
  segmentation fault on run22.
- Global-route estimate: on run22's routed database the estimate and the
  extraction agree on average over the failing endpoints (the extraction
  0.023 ns worse, 80% within -0.28 to +0.24 ns), but the DMEM banks'
  `A_ADDR` and `A_DIN` pins read up to 1.0 ns worse extracted.
- Respin: run27's respin read -1.976 ns of setup against its base's
  -1.593 ns (run25: -2.251 against -1.271 ns), worst from the host's access
  address into the east stream's grant; its ECO routes kept the base's
  violations (1,118 at the end), and two pins drive 10 loads against 8
  (`u_dmem/u_request.held_write`, five loads from the east change's
  arbiter gates, and `u_host/u_regs/fanout13161`, two from the flag
  change). Since 7c9199c the patch derivation moves excess loads to an
  equal net or behind spares and stops if a net stays over 8 loads; derived
  again from run27's dumps, both nets stay at 8 (runs/respin_eco.rst). No
  respin has been built with it.
- Release 1.0 is not tagged: no `make signoff` has yet signed off either
  revision.
- Mutants 19 and 23 cannot change anything at the ports, as
  runs/mutants.rst explains.

## Running it

The test command is

    make test

which runs `signoff run signoff/kozhikode_dsp.toml --only lock,design,bench,mutants`.
`make synth`, `make floorplan`, `make place`, `make repair` and `make detail`
build the stages into `build/flow`, each saving a database, and `make cts`,
`make grt`, `make antennas`, `make route` and `make finish` continue to the
clock trees, the global route, its antenna repair, the detailed route,
`final.odb` and `final.gds` (run18q's route was cut after two passes,
runs/route_run18.rst; the route stage also writes `5_2_route_passes.odb`
before its antenna rounds, and `make finish FINISH_FROM=5_2_route_passes`
finishes from it); `make eco` extracts the routed database in a session
of its own, then adds port buffers and repairs the drive limits, setup (by
sizing and pin swaps) and hold on the extracted routes (`ECO_REPAIRS`, by
default `ports drive setup hold`, names the repairs that run), puts back a resized
cell and takes out a new buffer that legalization moved more than 10 um, and
routes the changed nets again, and `make finish FINISH_FROM=5_3_eco` finishes
from it (the default finish starts from the route, since no ECO attempt has
yet gained worst slack, runs/closure_run23.rst); `make skew-paths` lists the clock arrivals at both ends of
the failing setup paths; `make clock-report` gives skew and insertion delay of each clock,
from the extraction beside `final.odb` when given that database; `make check` holds
the placed design to the floorplan and scan targets and `make check-bad` shows
the check failing on a moved SRAM; `make early` runs the early sign-off on the
placed database; `make timing` and `make image` write the timing report and
the layout picture. `.ci/run` runs the test command, the bench at two MAC
lanes (`make bench-lanes` and `make bench-lanes-bad`), the four-state reset
simulation, the flow through scan stitching, the placed-design check and the
early sign-off.

Two project simulations cover what the sign-off command does not check,
and both run in Icarus Verilog with the kit's SRAM model read from `$PDK_ROOT`.

| Command | What it checks | Time |
|---|---|---|
| `make xcheck` | Four-state simulation of the RTL. Both resets are held low for 8 `clk` cycles with every other input defined, then released. It fails if `west_ready`, `east_valid`, `ahb_hreadyout`, `ahb_hresp`, `irq_err`, `irq_evt`, any `scan_out` bit, or `A_MEN`, `A_WEN` or `A_REN` of any of the eight SRAM banks is X or Z in the 64 cycles that follow. | 2 s |
| `make scan-sim` | Shift simulation of the netlist after chain stitching (`build/flow/3_3_stitch.odb` from `make stitch`, or `SCAN_DB=...`) with the kit's cell models. In shift mode at 40 ns on both clocks it sends a pseudo-random sequence into all eight `scan_in` pins and fails unless each `scan_out` returns it exactly its chain's length later, as `reports/scan_chains.rpt` gives it. | 40 to 90 s |

The sign-off bench elaborates `kozhikode_dsp` at its default, `MAC_LANES =
1`, which switches the second lane's logic off: `g_two_lanes` and
`g_partial_two` of `dsp_core_product`, `g_lane1` of `dsp_core` and the two-lane
selects. No fault there can change a port at one lane, so neither the bench nor
the sign-off mutants can see it. `make bench-lanes` builds the same bench in
Verilator on a copy of `tb/kdsp_tb.sv` whose `dut` is set to `MAC_LANES = 2`
(the bench reads the lane count from the ID register and its model follows it),
runs each of the twelve runs of `design.json`, and fails unless each ends in
`BENCH PASS` with no `FAIL` line and the ID register reads two lanes (about a
minute at 8 threads). `make bench-lanes-bad` removes the assignment of
`second_carry`, the second lane's carry vector, from a copy of
`dsp_core_product.sv`, and must see the check fail in a run (runs/mutants.rst,
section Faults in the two-lane logic). The two-lane build has no mutants
draw, coverage or netlist simulation.

`make xcheck-bad` removes the reset of the host port's response state in a copy
of its RTL, and `make scan-sim-bad` adds one flop to chain 0 in a copy of the
chain report. Each must see its check fail. A missing tool, model, database or
report, a crash or a time-out fails a check as well. `make scan-sim` takes more
than a minute once the chains shift data, so CI does not run it. `make
reset-paths` runs after synthesis (also in CI) and fails if a reset pin reaches
an SRAM bank's enable, write enable, address or data through a flop's clear
arc.

`make views` writes the hand-off views of `build/flow/final.odb` into
`build/flow/views`. Each Liberty view is written in an OpenROAD session of its
own, with only that corner's cell and SRAM libraries read, since with several
corners loaded the fast view takes the slow corner's clock-to-output.

| File | Written by | Content |
|---|---|---|
| `kozhikode_dsp.gds` | finish stage | `final.gds`, copied |
| `kozhikode_dsp.lef` | `write_abstract_lef -bloat_occupied_layers` | abstract, every layer that the block uses blocked |
| `kozhikode_dsp.v`, `kozhikode_dsp.pg.v` | `write_verilog` | netlist, and the same with supply pins |
| `kozhikode_dsp.spef` | `extract_parasitics`, `write_spef` | parasitics from the kit's `rcx_patterns.rules` |
| `kozhikode_dsp.sdc` | `write_sdc` | functional mode, clocks propagated |
| `kozhikode_dsp_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` | `write_timing_model` | functional mode at each corner |

The SDC is written by the tool rather than copied, because the project's SDC
needs the sign-off command's helper and a mode, and picks the reference pins of
its port budgets from the built tree. The written file holds the functional
mode's values and those pins, and reads into any STA tool. For capture and
shift, use `constraints/kozhikode_dsp.sdc` with `SIGNOFF_MODE` set. The Liberty
sessions read a copy of the project's SDC without its `set_driving_cell` lines,
because `write_timing_model` counts the clock port's driver into every arc. On
run8's database the driver added 0.14 ns to each clock-to-output arc of `clk`
and 0.06 ns to those of `fab_clk` at the slow corner. The views keep the 5%
derate, so a top that derates cell delays must exempt this cell. The kit's
extraction rules have a single, nominal RC model. The SPEF view is that
extraction; each Liberty view is timed, as sign-off times its corners, with
the capacitance times 1.12 at the slow corner, 0.88 at the fast one and 1 at
typical (`flow/corner_rc.tcl`), so a top that reads the SPEF should scale it
alike.

`make views-check` fails unless every view exists, is not empty and names
`kozhikode_dsp` as its top cell, and unless the three Liberty views differ in
timing. `make views-bad` renames the abstract's macro, puts the slow Liberty in
place of the fast one and empties the SPEF in a linked copy, and must see the
check fail on all three. `VIEWS_DB=...` writes the views of another database,
with the GDS of the same name beside it. `VIEWS_PARASITICS=placement` estimates
the parasitics of an unrouted database instead of extracting them, which serves
for tests alone. On run8's clock tree database at 4 threads with placement
estimates, `make views` took 3 minutes and the check 5 s. Extraction of the
routed layout has not been timed.

`make signoff` deletes `build/flow` and the simulation folders, builds every
stage from synthesis to `final.gds`, writes the views, and runs `signoff run
signoff/kozhikode_dsp.toml` in full (its report goes to
`build/signoff/kozhikode_dsp`). It then runs `make xcheck`, `make reset-paths`,
`make scan-sim` (on `3_3_stitch.odb`), `make check` and `make clock-report`
(both on `final.odb`, the clock report with `final.spef`) and `make
views-check`. A failed step does not
stop the ones after it, and a check whose database is missing counts as failed.
Each step's result is written to `build/signoff_summary.txt` and printed at the
end with the sign-off verdict. The target fails unless every step passed, and
`SIGNOFF OPEN` counts as a pass, since the command exits 0 then. Run25 ran it
with `THREADS=14 SIGNOFF_JOBS=10` (`SIGNOFF_JOBS`, the sign-off's parallel
checks, defaults to `THREADS`): the flow to `final.gds` took 3 h 35 min with
the route alone on the machine (113.5 min of it the detailed route), the
views 3 min, the sign-off run 35 min and the own checks 3.5 min, before the
respin's part began (runs/closure_run25.rst). `make signoff
SIGNOFF_KEEP_FLOW=1` keeps the stage databases in `build/flow` and remakes
only the stages whose inputs are newer than their databases, so that a run
restarts from the stage that changed; everything after the flow runs as
before. `make -n signoff` prints its commands in order.

The bench measures the three latency bounds on their own and prints a
`LATENCY PASS` or `LATENCY FAIL` line for each. `make latency-bad` builds it on
a copy of `kdsp_west.sv`, `kdsp_east.sv` or `kdsp_resync.sv` made late by a sed
script in `tests/cases`, and each measurement must fail (about 3 minutes).
`make check` also holds the spare flops to the chains and, on a database after
the clock tree (`CHECK_DB=build/flow/4_1_cts.odb`), to the tree leaves, and it
checks the die against the fixed outline and the utilization of `2_1_floorplan.odb` beside the database against
52% within two points.
`make check-cores-bad` moves a cell of `u_core_a` to 10 um from the fence of
`u_core_b`, `make check-spares-bad` hangs a spare flop on its clock's root net
in `4_1_cts.odb`, and `make check-start-bad` reads the placed database as the
floorplan. `make cells` fails the cell count against 67,000 within 10%, and
ends without an error only while `signoff/pending` lists that miss;
`make cells-bad` holds the count to the requirements' 34,000 instead, so it must fail.

`make -C tests/review` binds a probe into the bench and runs the review
cases DR-19 to DR-21 and INJECT-IDLE, each setting the internal state that it
needs (`doc/design_review.rst`); `make -C tests/review bad` runs each on a copy
of the RTL with its fix undone, where it must fail. DR-18's case cannot be
built and stands as a listed miss (runs/review_cases.rst). CI does not run the
probe.

The metal-only respin is built from the base by patches in `eco/`.
`make respin-sources` copies the sources and applies them, `make respin-test`
runs the sign-off bench and mutants of `signoff/kozhikode_dsp_respin.toml` on
the patched RTL, `make respin-bench-bad` runs the respin bench on the base RTL,
where it must fail, and `make respin-layers` compares the layers below Metal1
of the base and respin GDS (`make respin-layers-bad` on a copy with one cell
moved, where it must fail). `make respin-route` runs the two ECO scripts,
`flow/respin_east.tcl` and `flow/respin_flag.tcl`, on the base's
`final.odb`; each derives its patch from the patched RTL's netlist (`make
respin-synth`) with `scripts/respin_patch.py` and reconnects placed spares.
`make respin-gds` and `make respin-views` write the respin's GDS and views to
`$(BUILD)/respin/flow`, `make respin-spares-bad` must fail for want of spares,
and `make signoff` signs off both revisions. Both scripts ran on run22's
finished layout, each routing its nets with 0 violations and every cell's
master and place unchanged (runs/closure_run23.rst, runs/respin_eco.rst), and
in run24's `make signoff` on its layout, where each kept every cell and left
5 violations, among them 3 shorts of the patched net `u_dmem/held_write`
(runs/closure_run24.rst), and in run25's on its layout, where each kept
every cell and routed with 0 violations in 4.5 min (runs/closure_run25.rst).

Test programs are assembled from `tests/cases/*.S` by `make -C tests/cases`;
their images are committed beside them.

## Tools

- `signoff` 1.6 (the project's sign-off; `signoff help`)
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), in
  `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`
- Verilator 5 (the bench, through `signoff` and in `make bench-lanes`)
- KLayout (layout pictures)
- Debian's `binutils-riscv64-unknown-elf` (test programs) and GNU make
