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

![Placed layout](runs/placement_lanes1_small.png)

The user documents are `doc/specification.rst` (function, pipeline, voting,
memories, floorplan and clocking, with the sizes derived),
`doc/interface.rst` (ports, registers, instruction encodings, colliding
requests, resets) and `doc/design_review.rst` (the review findings and what
covers them). Run records are in `runs/`.

## Status

The design is **not signed off**. The RTL at full size passes 15 of the 16
bench items, the miss being `test=load_faults` (an instruction behind two
back-to-back uncorrectable loads runs twice), and the placed design misses
the core clock by 5.8 ns. `signoff/pending` lists every open item.
The table gives each target against the latest measurement.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.407 ns, slack >= 0 (trial: >= -0.37 ns at placement) | -5.787 ns setup (TNS -16,169 ns, 4,604 endpoints); hold +0.007 ns at the fast corner | runs/placement_record.rst (commit b460e25, after timing repair) |
| Fabric clock | 20 ns | +7.260 ns setup, +0.051 ns hold | runs/placement_record.rst (commit b460e25, after timing repair) |
| Cell count | about 34,000 | 64,019 with `MAC_LANES = 1` (71,769 with two), buffers and ties aside | runs/synthesis.rst (commit b460e25) |
| MACs per lane per cycle | >= 0.95 | 0.996 (`FIGURE mac_per_cycle 0.9961`, one lane) | bench run test=workload, commit 25becf1 |
| West words per cycle | >= 0.99 | 1.000 | bench run test=workload |
| East words per cycle | >= 0.99 | 1.000 | bench run test=workload |
| Outline | 1.6:1, long side east-west, 52% start utilization | die 2,266.56 x 1,417.50 um (1.599:1), core 2,226.24 x 1,372.14 um, 52% at the floorplan | runs/placement_record.rst (commit b460e25, after timing repair) |
| Core regions apart | >= 20 um | 28 um | placed-design check on the trial placement, runs/placement_lanes1.rst |
| Spare cells | 2 to 3% of cell area, a gate within 75 um of every register | 2.75% of cell area with 20 spare flops on both clocks (runs/placement_record.rst); every register within 56 um of a spare gate on the trial placement (runs/placement_lanes1.rst) | |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | placed-design check |
| Resync | within 40 cycles of the last mismatch | 28 to 32 cycles (count from the RTL) | doc/specification.rst, Resync sequence |
| West latency, east first word | 3 and 5 cycles | 2 and 4 cycles (traced in the RTL, not yet measured by a test) | doc/specification.rst |
| Bench | every run passes | 15 of 16 items; `test=load_faults` fails | `make test` on commit 49ca69b |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.6% lines, 99.0% branches; 27 of 30 and 18 of 20 mutants, measured before `test=load_faults` was listed (mutants are not judged while a run fails) | signoff `--only coverage,mutants` on commit 25becf1 |
| Routing, IR drop, DRC, LVS, gate-level simulation | as the specification | not run | |

## What is open

- Placed timing on `clk` misses by 5.8 ns. Every path between a core and a
  memory misses by 4 to 6 ns (fetch and load words into decode and the
  register files, the EX-stage request into the DMEM voter and arbiter, the
  sub-word read-modify-write), and paths inside a core by about 3 ns. The
  analysis and the pipeline changes it calls for are in
  `runs/placement_record.rst`; they need a design review before they are made.
- Detailed placement of the record database failed (DPL-0036): 187 shared-logic
  cells left inside the core fences could not be legalized out. The clock
  tree and everything after it have not been run.
- The first synthesis is about 1.85 times the planned 34,000 cells, so the
  block is larger than the plan at either `MAC_LANES` value.
- Gate-level simulation, clock tree, routing, GDS and the full sign-off have
  not been run.

## Running it

The test command is

    make test

which runs `signoff run signoff/kozhikode_dsp.toml --only lock,design,bench,mutants`.
`make synth`, `make floorplan`, `make place`, `make repair` and `make detail`
build the stages into `build/flow`, each saving a database; `make check` holds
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
than a minute once the chains shift data, so CI does not run it. The scan
simulation fails on the current database, because the 20 spare flops sit in the
chains with their scan enable tied low (`runs/own_checks.rst`).

Test programs are assembled from `tests/cases/*.S` by `make -C tests/cases`;
their images are committed beside them.

## Tools

- `signoff` 1.6 (the project's sign-off; `signoff help`)
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), in
  `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`
- Verilator 5 (the bench, through `signoff`)
- KLayout (layout pictures)
- Debian's `binutils-riscv64-unknown-elf` (test programs) and GNU make
