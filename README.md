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

![Layout of run31 after its reroute and finish: core fences across the middle band, IMEM banks at the top, DMEM banks at the bottom, the host port top right, the west and east streams bottom left and right; picture by make image](runs/route_run31_final.png)

The user documents are `doc/specification.rst` (function, pipeline, voting,
memories, floorplan and clocking, with the sizes derived),
`doc/interface.rst` (ports, registers, instruction encodings, colliding
requests, resets) and `doc/design_review.rst` (the review findings and what
covers them). Run records are in `runs/`.

## Status

The design is **not signed off**. Run31 (runs/closure_run31.rst) is the
latest `make signoff` of both revisions: its stages up to the detailed route
ran at commit 5d8548c with `THREADS=14`, and the reroute, the finish, the
views, sign-off (`signoff run -j 6 --record`), the own checks and the
respin ran at ed143af, with the pending rows of 39b9a84. Its detailed
route's main passes ran the flow's 30 iterations in 73.5 minutes and ended
with 2 violations, one net shorted to a bank's Metal4 supply pin, which the
reroute stage (ed143af) cleared. The route's first antenna round did not
converge (77 violations after its 12th iteration, 14 to 16 minutes an
iteration) and was stopped, and the layout was finished from the route's
main passes: it has had **no antenna round**, as with
`DRT_ANTENNA_ROUNDS=0`, so run31 is no candidate for a hand-off either.
Against run27, placement holds a larger reserve share in front of the
inner banks' whole pin edges (5d8548c).

The base's sign-off verdict is SIGNOFF OPEN (not signed off): 24 checks
pass, and antenna, parasitics, slack and electrical are open on their
pending rows. Routing, LVS and DRC pass on run31's layout, where run27's
bounded route failed them. Setup is -1.657 ns at the slow corner in func and capture (2,332 of
16,895 endpoints, 1,605 ns in all; run25 -1.271 ns, run27 -1.593 ns),
+1.446 ns typical, +2.304 ns fast, shift +4.235 ns; hold misses by 0.088 ns
at the fast corner (7 endpoints) and by 0.039 ns at the typical corner (2),
on the west stream's words into DMEM bank 2's data inputs. One tie net of a
spare cluster has partial parasitics; slew misses at 570 / 38 / 41 pins
(slow / typical / fast); 98 antenna nets; register skew 0.771 ns.
The respin of run31 (both ECO scripts with the fan-out step of 7c9199c,
every cell of the base kept, ECO routes ending with 0 violations) signs off
as SIGNOFF OPEN (not signed off), 25 checks passed (frozen among them:
every cell of the base kept), antenna, parasitics, slack and electrical
open on their pending rows: setup -3.216 ns at the slow corner, against its base's
-1.657 ns and run25's respin at -2.251 ns, on the east change's path from
bank 1's arbiter through three spare gates of the smallest size into the
fan-out tree of bank 1's write select; hold -0.087 ns fast and -0.037 ns
typical on the base's paths; slew over at 596 / 44 / 41 pins; no pin over
the fan-out limit.
Its own checks pass (views check, reset simulation, scan shift) except the
clock report (0.771 ns), and the layer comparison passes: below Metal1 the
respin is identical to the base.

Run25 (runs/closure_run25.rst, commits e019fe9 and 8c43452) remains the
last run with both antenna rounds: 22 antenna nets, setup -1.271 ns and
hold -0.098 ns fast, and a respin at -2.251 ns.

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
| Core clock, slow corner with OCV | 7.407 ns, slack >= 0 | run31, extracted (sign-off `slack`): setup -1.657 ns in `func` and `capture` at the slow corner (2,332 of 16,895 endpoints, 1,605 ns in all), +1.446 ns typical, +2.304 ns fast; `shift` +4.235 / +5.504 / +6.221 ns; hold +0.039 / **-0.039** / **-0.088 ns** at slow / typical / fast in every mode (2 and 7 endpoints). On the way, with sign-off's corner capacitances: -1.118 ns at detailed placement, -1.256 ns at the end of the tree stage with hold met, -3.451 ns on the global routes, -1.514 ns (TNS -1,667) with hold met after their repair, -1.657 ns on the flow's own extraction. Run25: -1.271 ns, hold -0.098 ns; run27 (bounded route): -1.593 ns | runs/closure_run31.rst (stages at 5d8548c, reroute and sign-off at ed143af) |
| Fabric clock | 20 ns | run31 extracted: +7.333 ns setup slow, hold +0.110 ns fast (finish stage's report); sign-off's `slack` fails on `clk` paths alone | runs/closure_run31.rst |
| Cell count | about 34,000 in the requirements; planned 67,000 at one MAC lane (specification, Planned size), held to 67,000 within 10% | 73,392 synthesized cells with `MAC_LANES = 1`, 66,275 logic cells with buffers and ties aside, 8,165 flops, pass | run31's sign-off `size` (run27's count of logic cells; the same netlist); `make cells` in CI |
| MACs per lane per cycle | >= 0.95 | 0.996 (`FIGURE mac_per_cycle 0.9961`, one lane) | `make test`, commit b088800 |
| West words per cycle | >= 0.99 | 1.000 | `make test`, commit b088800 |
| East words per cycle | >= 0.99 | 1.000 | `make test`, commit b088800 |
| Outline | 1.6:1, long side east-west, 52% start utilization; die area at most 3,371,000 um2 | die fixed at 2,322.24 x 1,451.52 um (1.600:1, 3,370,778 um2); 51.90% of cells and macros at the floorplan of run20's netlist | `make check` in CI at commit 44ab2ef |
| Core regions apart | >= 20 um | 28.32 um | placed-design check, run9 |
| Spare cells | 2 to 3% of cell area, a gate within 75 um of every register, flops on both clocks on clock-tree leaves and in the chains | on run31's `final.odb`: 28,421 um2, 2.08% of the other cells; a gate within 58.7 um of every register; 24 spare flops (20 on `clk`, 4 on `fab_clk`), all in the chains and on tree leaves | placed-design check (76 of 76) in run31's own checks |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | placed-design check |
| Resync | within 40 cycles of the last mismatch | 33 cycles measured for a mismatch at a store (`FIGURE resync_cycles 33`), 31 to 37 counted in the RTL | `make test`, commit a7d3705 |
| West latency, east first word | 3 and 5 cycles | 3 and 5 cycles, each measured on its own (`FIGURE west_readable_cycles 3`, `FIGURE east_first_word_cycles 5`) | `make test`, commit a7d3705 |
| Bench | every run passes | 16 of 16 items | run31's sign-off |
| Bench at two MAC lanes | every run passes at `MAC_LANES = 2` | 12 of 12 runs pass (`FIGURE mac_per_cycle 1.9922`); `make bench-lanes-bad` fails in `test=isa` and `test=hazards` | `make bench-lanes` in CI, commit 88a2136 (runs/mutants.rst) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | coverage and mutants pass (survivors 19 and 23, runs/mutants.rst); run27's figures 99.77% lines, 99.31% branches, 28 of 30 (93.3%) and 20 of 20 | run31's sign-off |
| Own checks | reset four-state simulation, latency, scan shift, SRAM reset paths, placed design, clock report, views | on run31: reset four-state simulation pass, SRAM reset paths pass, scan shift pass (8 chains), placed design 76 of 76 on `final.odb`, views written and the views check pass, clock report **fail** (register skew 0.771 ns slow and 0.460 ns fast on the extracted layout, against 0.30 ns; mean insertion 2.137 ns slow); latency pass in `make test`; review probe DR-18 to DR-21 and INJECT-IDLE pass, and each fails on its undone copy, at commit 1fe2b1f (runs/review_cases.rst) | runs/closure_run31.rst; `make test` in CI |
| Global route | no overflow, then detailed routing | run31: no overflow, nor after the repair on the global routes and the antenna stage; Metal5 blocked over each bank's pin band | runs/closure_run31.rst |
| Detailed routing, GDS, DRC, LVS, IR drop, antennas, full sign-off | as the specification; 0 router violations within about 90 minutes | run31: main passes of 30 iterations in 73.5 min at 14 threads, 2 violations (one net on a bank's Metal4 supply pin), 0 after the reroute stage (8.6 min at 8 threads); first antenna round stopped unconverged, **no antenna round** in the layout; full sign-off (`--record`, SIGNOFF OPEN, 24 checks passed): routing (6 of 6), lvs (10 of 10) and drc (3 of 3) pass, ir (0.943 mV, 0.08%), power (38.32 mW), clocks, gatesim 24 of 24, equiv, rtl, bench, mutants and coverage pass; **open** antenna (98 nets), parasitics (one spare tie net), electrical (slew 570 pins slow, 38 typical, 41 fast), slack (above) | runs/closure_run31.rst, runs/signoff.csv |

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

- Antenna rounds: run31's first antenna round after the detailed route (98
  nets, 211 diodes, 64 placed cells moved) did not converge: 87, 87, 77 and
  77 violations after its 9th to 12th iterations, 14 to 16 minutes each,
  one thread busy. It was stopped, and the layout was finished from the
  route's main passes, so it has 98 antenna nets (run25: 22 after two
  rounds). Where the round's violations lay is not known, since the router
  writes the round's report only at its end; the antenna nets' gates are
  spread over the fences and strips. The ECO stage runs no antenna round,
  since `repair_antennas` stopped there with a segmentation fault on run22.
- Setup: -1.657 ns on run31 (2,332 endpoints), worst from core a's
  `fault_write_q` into core c's register file; -1.514 ns after the repair on
  its global routes. The larger reserve share in front of the banks' pins
  (5d8548c) came with a worse start (-1.118 ns at detailed placement against
  run27's -0.895 ns), and which paths it lengthened has not been measured.
  On run26's repaired global routes the largest classes were core a's load
  check and `fault_write_q` into core c's register file and the resync
  state copies into the register files of cores a and b
  (runs/closure_run26.rst).
- Hold: -0.088 ns at the fast corner (7 endpoints) and -0.039 ns at the
  typical corner (2), the west stream's `entry_word` into DMEM bank 2's
  `A_DIN`; met after the repair on the global routes. The flow repairs hold
  at the slow and fast corners only, and no ECO ran on run31's layout.
- Parasitics: one tie net of a spare cluster
  (`spare_1947_sg13g2_tielo_L_LO`) has partial parasitics: in the
  extraction the wire piece on one of its pins joins none of its other
  pieces, while LVS finds no open. Run27 had the same kind on another spare
  tie net. The router's connection of that pin has not been read out.
- Clock: register skew 0.771 ns slow on run31's extraction against 0.30
  ns (the clock report fails), 0.523 ns after the repair on its global
  routes.
- Slew: 570 pins at the slow corner, 38 at typical and 41 at fast, worst
  the antenna diodes' pins on long nets (slow) and IMEM bank 3's tied
  `A_BIST_ADDR` inputs (typical and fast).
- Respin: run31's respin reads -3.216 ns of setup (run25's -2.251 ns,
  run27's -1.976 ns), worst from `u_dmem/u_request.held_addr_q[10]` through
  bank 1's arbiter (its `_41_`, an sg13g2_nand3_1, now drives 5 loads,
  0.886 ns) into the east change's spare gates `spare_3259` (inv_1, 0.696
  ns), `spare_3226` (nand2_1) and `spare_3261` (a21oi_1, 0.724 ns), whose
  output drives bank 1's write-select fan-out tree (first stage 0.821 ns).
  A metal-only change cannot size the spares; no other choice of spare
  gates for this path has been tried.
- Global-route estimate: on run22's routed database the estimate and the
  extraction agree on average over the failing endpoints (the extraction
  0.023 ns worse, 80% within -0.28 to +0.24 ns), but the DMEM banks'
  `A_ADDR` and `A_DIN` pins read up to 1.0 ns worse extracted.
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
before its antenna rounds, and run31 finished from a copy of it put in place
of `5_2_route.odb`); `make reroute`, which `make finish` runs first, takes
the wires off the signal nets that the route's last report names and routes
them again, globally and in detail, with the Metal5 over the banks' pin
bands given back and every other wire kept, and passes a clean route
through unchanged; `make eco` extracts the routed database in a session
of its own, then adds port buffers and repairs the drive limits, setup (by
sizing and pin swaps) and hold on the extracted routes (`ECO_REPAIRS`, by
default `ports drive setup hold`, names the repairs that run), puts back a resized
cell and takes out a new buffer that legalization moved more than 10 um, and
routes the changed nets again, and `make finish FINISH_FROM=5_3_eco` finishes
from it (the default finish starts from the reroute, since no ECO attempt has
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
