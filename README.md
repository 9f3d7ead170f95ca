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

![Layout of run14 after the antenna repair on its global routes](runs/route_run14_antennas_small.png)

The user documents are `doc/specification.rst` (function, pipeline, voting,
memories, floorplan and clocking, with the sizes derived),
`doc/interface.rst` (ports, registers, instruction encodings, colliding
requests, resets) and `doc/design_review.rst` (the review findings and what
covers them). Run records are in `runs/`.

## Status

The design is **not signed off**, and it has no finished detailed route.
Run14 (RTL b5f5401, stages of commit 1ae0c0a with the global-route settings
of commit 20c55c4) reached the first global route after the clock tree
without overflow, repaired its antennas on the global routes and started the
detailed route, which had not ended when this was written; run17's had not
either (runs/route_run14.rst). Setup is 1.5 ns short after the tree stage and 2.3
ns short on the global routes. Runs 15 and 17 reserve part of the strips
beside the memory blocks during placement, and run17 carries a synthesis
that keeps the RTL's register encoding, which the sign-off's netlist-to-RTL
comparison needs. `signoff/pending` lists every open item. The table gives
each target against the latest measurement.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.407 ns, slack >= 0 | run14: -1.472 ns setup after the clock tree stage (TNS -988 ns, 2,774 of 16,596 endpoints), hold +0.038 ns slow and +0.024 ns fast; -2.296 ns (TNS -2,678 ns) and hold -0.156 ns fast on its global routes; run17 (new synthesis): -1.834 ns after the tree stage, -2.523 ns on the global routes of its stage with the adjustments 0.5, 0.4 and 0.1 | runs/route_run14.rst, run14 (RTL b5f5401, stages of 1ae0c0a) and run17 (stages of 2350c60) |
| Fabric clock | 20 ns | +7.238 ns setup after run14's tree stage, +7.115 ns on its global routes, hold +0.107 ns at the fast corner on the global routes | runs/route_run14.rst, run14 |
| Cell count | about 34,000, held to 34,000 within 10% | 67,082 with `MAC_LANES = 1`, buffers and ties aside, after the synthesis of commit 2350c60 (66,633 before it), **fail** | `make cells` on run16 (commit 2350c60), and in CI |
| MACs per lane per cycle | >= 0.95 | 0.996 (`FIGURE mac_per_cycle 0.9961`, one lane) | `make test`, commit b088800 |
| West words per cycle | >= 0.99 | 1.000 | `make test`, commit b088800 |
| East words per cycle | >= 0.99 | 1.000 | `make test`, commit b088800 |
| Outline | 1.6:1, long side east-west, 52% start utilization | die 2,321.76 x 1,451.52 um (1.600:1, 3.370 mm2), core 2,281.44 x 1,406.16 um, 51.99% of cells and macros at the floorplan, 60.43% after the tree stage | placed-design check on run17's tree (runs/route_run14.rst) |
| Core regions apart | >= 20 um | 28.32 um | placed-design check, run9 |
| Spare cells | 2 to 3% of cell area, a gate within 75 um of every register, flops on both clocks on clock-tree leaves and in the chains | 2.10% of the other cells (28,203 um2), a gate within 58.4 um of every register, 20 spare flops on both clocks, all in the chains and all on tree leaves | placed-design check on run17's tree (commit 2350c60) |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | placed-design check |
| Resync | within 40 cycles of the last mismatch | 33 cycles measured for a mismatch at a store (`FIGURE resync_cycles 33`), 31 to 37 counted in the RTL | `make test`, commit a7d3705 |
| West latency, east first word | 3 and 5 cycles | 3 and 5 cycles, each measured on its own (`FIGURE west_readable_cycles 3`, `FIGURE east_first_word_cycles 5`) | `make test`, commit a7d3705 |
| Bench | every run passes | 16 of 16 items | `make test` in CI at commit 47b3b24 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.76% lines, 99.29% branches; mutants 28 of 30 (93.3%) and 20 of 20 (100%), survivors 19 and 23 (runs/mutants.rst) | signoff `--only coverage` and `make test` in CI at commit 47b3b24 |
| Own checks | reset four-state simulation, latency, scan shift, SRAM reset paths, placed design, clock report, views | pass, pass, pass on run14's tree, pass; placed design 75 of 75 on run17's tree; clock report **fail** (0.664 ns register skew on run17's tree, 0.500 ns on run14's, against 0.30 ns); views not made for a routed design | `make xcheck`, `make test` and `make reset-paths` in CI; `make scan-sim`, `make check` and `make clock-report` on the tree databases |
| Global route | no overflow, then detailed routing | no overflow after the clock tree: run14 after 17 extra iterations (5 min), run15 and run17 after 9 with the adjustments 0.4, 0.25 and 0.0, and run17 again with 0.5, 0.4 and 0.1 (5.6 min); the antenna repair left run14's and run17's global routes without overflow | runs/route_run14.rst |
| Detailed routing, GDS, DRC, LVS, IR drop, antennas, full sign-off | as the specification | run14's detailed route had not ended when this was written; no GDS, DRC, LVS, drop analysis or full sign-off run. Gate-level simulation (sign-off `gatesim`) passed 24 of 24 with run13's tree netlist as the final one | runs/route_run14.rst |

## RTL freeze

The RTL is frozen at commit b5f5401, the sources of run7d and run9. From
there on CI also runs the sign-off command's coverage, and an RTL change must
name the report line, review finding or failing test that asks for it.

## What is open

- Detailed routing. Run14's detailed route (8 threads, from the antenna
  stage's database) spent 84 min on its first pass, which ended with 142,573
  violations, and was at 90% of its second pass with 122,683 after a further
  89 min when this was written. The global-route adjustments that it had
  (0.4, 0.25 and 0.0) left the detailed router too little of Metal2 and
  Metal3; run17, with the strips reserved and 0.5, 0.4 and 0.1, had 27,879
  violations at 60% of its first pass where run14 had 64,141, and had not
  ended either (runs/route_run14.rst). No routed database, GDS, DRC, LVS,
  antenna check on detailed routes, drop analysis, hand-off views of a
  routed design or full sign-off run exist.
- Setup: -1.472 ns after run14's tree stage and -2.296 ns on its global
  routes, over many path classes: the host port and the DMEM
  read-modify-write into the SRAM inputs, the cores' fetch counters into the
  EX operands and the fetch buffer, the multiplier's partial products, and
  the resync controller's copies into the register files
  (runs/route_run14.rst). Hold is -0.156 ns at the fast corner on the global
  routes. The route stage starts from -2.5 ns for this first routed pass.
- Register skew of `clk`: 0.500 ns (run14) and 0.664 ns (run17) after the
  tree against the clock report's 0.30 ns limit, and 0.9 to 1.3 ns on the
  global routes.
- Runs 14 and 15 carry the synthesis before commit 2350c60, in which
  Yosys's FSM pass recoded `ex_csr_index_q`, so the sign-off's `rtl` check
  fails on them; run17 has the new synthesis.
- The cell count is about 1.97 times the planned 34,000.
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
`final.odb` and `final.gds` (the detailed route has not ended in any run and
the finish stage has not run on a routed design, runs/route_run14.rst); `make clock-report` gives skew and
insertion delay of each clock; `make check` holds
the placed design to the floorplan and scan targets and `make check-bad` shows
the check failing on a moved SRAM; `make early` runs the early sign-off on the
placed database; `make timing` and `make image` write the timing report and
the layout picture. `.ci/run` runs the test command, the four-state reset
simulation, the flow through scan stitching, the placed-design check and the
early sign-off.

Two project simulations cover what the sign-off command does not check,
and both run in Icarus Verilog with the kit's SRAM model read from `$PDK_ROOT`.

| Command | What it checks | Time |
|---|---|---|
| `make xcheck` | Four-state simulation of the RTL. Both resets are held low for 8 `clk` cycles with every other input defined, then released. It fails if `west_ready`, `east_valid`, `ahb_hreadyout`, `ahb_hresp`, `irq_err`, `irq_evt`, any `scan_out` bit, or `A_MEN`, `A_WEN` or `A_REN` of any of the eight SRAM banks is X or Z in the 64 cycles that follow. | 2 s |
| `make scan-sim` | Shift simulation of the netlist after chain stitching (`build/flow/3_3_stitch.odb` from `make stitch`, or `SCAN_DB=...`) with the kit's cell models. In shift mode at 40 ns on both clocks it sends a pseudo-random sequence into all eight `scan_in` pins and fails unless each `scan_out` returns it exactly its chain's length later, as `reports/scan_chains.rpt` gives it. | 40 to 90 s |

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
extraction rules have a single RC model, so every corner reads the same SPEF.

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
`make scan-sim` and `make check` (both on `3_3_stitch.odb`), `make
clock-report` (on `4_1_cts.odb`) and `make views-check`. A failed step does not
stop the ones after it, and a check whose database is missing counts as failed.
Each step's result is written to `build/signoff_summary.txt` and printed at the
end with the sign-off verdict. The target fails unless every step passed, and
`SIGNOFF OPEN` counts as a pass, since the command exits 0 then. The run takes
hours and has not been run in full. `make -n signoff` prints its commands in
order. The own checks after the build took 4.4 minutes on run8's databases.

The bench measures the three latency bounds on their own and prints a
`LATENCY PASS` or `LATENCY FAIL` line for each. `make latency-bad` builds it on
a copy of `kdsp_west.sv`, `kdsp_east.sv` or `kdsp_resync.sv` made late by a sed
script in `tests/cases`, and each measurement must fail (about 3 minutes).
`make check` also holds the spare flops to the chains and, on a database after
the clock tree (`CHECK_DB=build/flow/4_1_cts.odb`), to the tree leaves, and it
checks the utilization of `2_1_floorplan.odb` beside the database against 52%.
`make check-cores-bad` moves a cell of `u_core_a` to 10 um from the fence of
`u_core_b`, `make check-spares-bad` hangs a spare flop on its clock's root net
in `4_1_cts.odb`, and `make check-start-bad` reads the placed database as the
floorplan. `make cells` fails the cell count against 34,000 within 10%, and
ends without an error only while `signoff/pending` lists that miss.

Test programs are assembled from `tests/cases/*.S` by `make -C tests/cases`;
their images are committed beside them.

## Tools

- `signoff` 1.6 (the project's sign-off; `signoff help`)
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), in
  `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`
- Verilator 5 (the bench, through `signoff`)
- KLayout (layout pictures)
- Debian's `binutils-riscv64-unknown-elf` (test programs) and GNU make
