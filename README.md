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

![Layout of run22 after the detailed route: core fences across the middle band, IMEM banks at the top, DMEM banks at the bottom](runs/route_run22_final.png)

The user documents are `doc/specification.rst` (function, pipeline, voting,
memories, floorplan and clocking, with the sizes derived),
`doc/interface.rst` (ports, registers, instruction encodings, colliding
requests, resets) and `doc/design_review.rst` (the review findings and what
covers them). Run records are in `runs/`.

## Status

The design is **not signed off**. Run22 (runs/route_run22.rst) rebuilt
every stage from the RTL with Metal2 held back for pin access at global
route. Its detailed route ended with 0 violations after 55 minutes of main
passes at 14 threads, and the route stage, two antenna rounds included, took
86 minutes (run21b: 210). A full sign-off run on that route, before any ECO,
passed 26 checks, DRC (the kit's decks), LVS and hold in every mode and
corner among them, and left setup (-1.621 ns at the slow corner), slew (1,630
pins at the slow corner), 102 ports without a buffer and 14 antenna nets
open. The ECO stage on that route (port buffers, drive, setup by sizing,
hold) fixed the port buffers and most slew misses but lost 0.5 ns of setup
and added 54 antenna nets, so the finish stage still starts from the
detailed route.

Closure started at the causes. Run20 rebuilt every stage with RTL changes
for the high fan-out registers, the outline fixed at 2,322.24 x 1,451.52 um,
buffers in front of the SRAM outputs, clock trees built from the floorplan
by `flow/clock_tree.tcl` (one root at the pin, a trunk, equal stage counts,
about 2.2 ns of insertion against 3.6 to 4.3 ns) and a repair stage on the
global routes (runs/closure_run20.rst). Run21b held the floorplan's soft and
partial blockages by reserve cells during global placement and was the
first to route clean (runs/route_run21b.rst). The table gives each target
against the latest measurement.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.407 ns, slack >= 0 | run22 before the ECO, extracted (sign-off `slack`): setup -1.621 ns in `func` and `capture` (2,589 of 16,877 endpoints, TNS -1,540 ns), hold met in every mode and corner (worst +0.003 ns fast). After the ECO: -2.117 ns (TNS -1,074 ns), hold +0.030 ns. On the way: -0.880 ns at detailed placement, -1.069 ns at the end of the tree stage with hold met, -1.441 ns on the global routes, -0.588 ns (TNS -631) with hold met after their repair, -1.172 ns (TNS -801) on the flow's own extraction of the detailed route | runs/route_run22.rst (run22, flow of 92aa828; sign-off at 295986a) |
| Fabric clock | 20 ns | run22 extracted: +7.79 ns setup slow, hold +0.124 ns fast (finish stage's report); sign-off's `slack` fails on `clk` paths alone | runs/route_run22.rst |
| Cell count | about 34,000 in the requirements; planned 67,000 at one MAC lane (specification, Planned size), held to 67,000 within 10% | 66,355 with `MAC_LANES = 1`, buffers and ties aside, 8,156 flops, pass | `make cells` on run20's netlist and in CI at commit 44ab2ef (the same netlist) |
| MACs per lane per cycle | >= 0.95 | 0.996 (`FIGURE mac_per_cycle 0.9961`, one lane) | `make test`, commit b088800 |
| West words per cycle | >= 0.99 | 1.000 | `make test`, commit b088800 |
| East words per cycle | >= 0.99 | 1.000 | `make test`, commit b088800 |
| Outline | 1.6:1, long side east-west, 52% start utilization; die area at most 3,371,000 um2 | die fixed at 2,322.24 x 1,451.52 um (1.600:1, 3,370,778 um2); 51.90% of cells and macros at the floorplan of run20's netlist | `make check` in CI at commit 44ab2ef |
| Core regions apart | >= 20 um | 28.32 um | placed-design check, run9 |
| Spare cells | 2 to 3% of cell area, a gate within 75 um of every register, flops on both clocks on clock-tree leaves and in the chains | 2.75% of the other cells (28,954 um2), 24 spare flops; on run18q's `final.odb` a gate within 58.4 um of every register and all spare flops in the chains and on tree leaves | `make check` in CI at commit 44ab2ef; run18q's `final.odb` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | placed-design check |
| Resync | within 40 cycles of the last mismatch | 33 cycles measured for a mismatch at a store (`FIGURE resync_cycles 33`), 31 to 37 counted in the RTL | `make test`, commit a7d3705 |
| West latency, east first word | 3 and 5 cycles | 3 and 5 cycles, each measured on its own (`FIGURE west_readable_cycles 3`, `FIGURE east_first_word_cycles 5`) | `make test`, commit a7d3705 |
| Bench | every run passes | 16 of 16 items | `make test` in CI at commit 47b3b24 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.76% lines, 99.29% branches; mutants 28 of 30 (93.3%) and 20 of 20 (100%), survivors 19 and 23 (runs/mutants.rst) | signoff `--only coverage` and `make test` in CI at commit 47b3b24 |
| Own checks | reset four-state simulation, latency, scan shift, SRAM reset paths, placed design, clock report, views | pass, pass, pass on run18q's final netlist, pass; placed design 75 of 75 on run18q's `final.odb`; clock report **fail** (1.185 ns register skew slow and 0.503 ns fast on run18q's extracted wires, against 0.30 ns; the stage logs' clock arrivals give 0.409 ns at the end of run21b's tree stage and 0.371 ns on its global routes); review probe DR-19 to DR-21 and INJECT-IDLE pass, DR-18 a listed miss (runs/review_cases.rst); views of run18q written, VIEWS CHECK PASS | `make xcheck`, `make test` and `make reset-paths` in CI; `make scan-sim`, `make check`, `make clock-report` and `make views` on run18q (runs/route_run18.rst) |
| Global route | no overflow, then detailed routing | run22: no overflow with Metal2 at 0.65 (Metal2 demand 142,282 against 186,913 at 0.5), nor after the repair on the global routes and the antenna stage | runs/route_run22.rst |
| Detailed routing, GDS, DRC, LVS, IR drop, antennas, full sign-off | as the specification; 0 router violations within about 90 minutes | run22: 0 router violations, main passes 55.4 min and route stage 86 min at 14 threads; full sign-off before the ECO (`--record`, SIGNOFF OPEN): the kit's DRC decks found no marker (density not checked), LVS matched with the SRAMs as black boxes, routing, clocks, ir, power (37.80 mW), gatesim 24 of 24, equiv, bench, mutants and coverage pass; **open** antenna (14 nets, worst ratio 552.6 at IMEM bank 1's A_REN), electrical (slew 1,630 pins slow, 27 typical, 24 fast; 102 ports without a buffer), slack (above). After the ECO: 321 slew misses at slow, port buffers pass, 68 antenna nets. | runs/route_run22.rst, sign-off at 295986a |

## RTL freeze

The RTL was frozen at commit b5f5401, the sources of run7d and run9. From
there on CI also runs the sign-off command's coverage, and an RTL change must
name the report line, review finding or failing test that asks for it. The
changes merged in commit d8a9820 each name the timing report of run18 that
asked for them (runs/rtl_fanout.rst), and change no cycle that the interface
specification fixes.

## What is open

- Setup: -1.621 ns on run22's detailed route at sign-off, and -2.117 ns after the ECO. The
  largest classes cross the die in one cycle: the host's request registers
  into the DMEM banks' address and data pins, the loaded word of one core
  into the other cores' register files (up to 800 um between the outer
  cores), and the EX operand select into the MAC lane and the CSR gates
  (runs/route_run22.rst, runs/closure_run20.rst).
- Slew: sign-off's slow corner takes the extraction's capacitance times
  1.12, so the flow's repairs keep a 20% margin from run22's ECO on.
- Ports: run22 was the first run checked for port buffers (102 ports
  without one). The ECO stage and, from the next run, the repair stage insert
  them.
- Antennas: 14 nets after run22's route, most of them on the banks' inputs
  in the pin rows, where the diodes find no room. The ECO stage's own
  antenna rounds stopped with a segmentation fault in `repair_antennas`, so
  it runs none.
- Clock: register skew 0.396 ns on run22's repaired global routes against
  0.30 ns; `make clock-report` has not run on an extracted layout since
  run18q.
- Respin: the ECO scripts ran on run22's global routes, where the east
  change costs 0.89 ns of setup (1.63 ns on run21b); its routed run,
  extraction, views and sign-off on a routed base are open
  (runs/respin_eco.rst).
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
sizing and pin swaps) and hold on the extracted routes, and routes the
changed nets again, and `make finish FINISH_FROM=5_3_eco` finishes from it; `make skew-paths` lists the clock arrivals at both ends of
the failing setup paths; `make clock-report` gives skew and insertion delay of each clock,
from the extraction beside `final.odb` when given that database; `make check` holds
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
`make scan-sim` (on `3_3_stitch.odb`), `make check` and `make clock-report`
(both on `final.odb`, the clock report with `final.spef`) and `make
views-check`. A failed step does not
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
and `make signoff` signs off both revisions. The scripts have run on run21b's
global routes, and the east change on its detailed routes
(runs/respin_eco.rst).

Test programs are assembled from `tests/cases/*.S` by `make -C tests/cases`;
their images are committed beside them.

## Tools

- `signoff` 1.6 (the project's sign-off; `signoff help`)
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), in
  `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`
- Verilator 5 (the bench, through `signoff`)
- KLayout (layout pictures)
- Debian's `binutils-riscv64-unknown-elf` (test programs) and GNU make
