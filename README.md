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

![Placed layout, run6 after detailed placement](runs/placement_run6_small.png)

The user documents are `doc/specification.rst` (function, pipeline, voting,
memories, floorplan and clocking, with the sizes derived),
`doc/interface.rst` (ports, registers, instruction encodings, colliding
requests, resets) and `doc/design_review.rst` (the review findings and what
covers them). Run records are in `runs/`.

## Status

The design is **not signed off**. The RTL passes all 16 bench items and its
mutants, and placed timing on the core clock misses the trial netlist's target
(-0.37 ns) after timing repair and by more after legalization. `signoff/pending`
lists every open item. The table gives each target against the latest
measurement.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.407 ns, slack >= 0 (trial: >= -0.37 ns at placement) | -0.622 ns setup after timing repair, before legalization (TNS -225 ns, 1,455 of 16,396 endpoints); hold -0.133 ns at the fast corner with ideal clocks; after detailed placement -3.439 ns (TNS -820 ns, 2,173 endpoints), hold -0.134 ns | runs/timing_pipeline.rst, run6 (commit a00573d) |
| Fabric clock | 20 ns | +7.779 ns setup, +0.051 ns hold after detailed placement | runs/timing_pipeline.rst, run6 |
| Cell count | about 34,000 | 66,258 (cores 17,213 / 16,915 / 17,035) with `MAC_LANES = 1`, buffers and ties aside | `make cells`, run6 (commit a00573d) |
| MACs per lane per cycle | >= 0.95 | 0.996 (`FIGURE mac_per_cycle 0.9961`, one lane) | `make test`, commit f17f899 |
| West words per cycle | >= 0.99 | 1.000 | `make test`, commit f17f899 |
| East words per cycle | >= 0.99 | 1.000 | `make test`, commit f17f899 |
| Outline | 1.6:1, long side east-west, 52% start utilization | die 2,315.52 x 1,447.74 um (1.599:1, 3.352 mm2), core 2,275.20 x 1,402.38 um, 52% of cells and macros at the floorplan | floorplan log of run6 |
| Core regions apart | >= 20 um | 28 um | placed-design check |
| Spare cells | 2 to 3% of cell area, a gate within 75 um of every register | 2.44% of cell area, 20 spare flops on both clocks in the chains | spare-cell report of run6 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | placed-design check |
| Resync | within 40 cycles of the last mismatch | 31 to 37 cycles (counted in the RTL), the bench bounds it from the injection | doc/specification.rst, Resync sequence |
| West latency, east first word | 3 and 5 cycles | 3 and 5 cycles in the RTL; the bench measures the west-to-east turnaround (16 to 22 cycles, bound 23), not each bound alone | doc/specification.rst, Latency bounds |
| Bench | every run passes | 16 of 16 items | `make test`, commit f17f899 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.76% lines, 99.42% branches (commit fceddec); mutants 27 of 30 (90%) and 20 of 20 (100%), survivors 17, 19 and 23 (runs/mutants.rst) | signoff `--only coverage`; `make test` |
| Own checks | reset four-state simulation, scan shift, SRAM reset paths | pass, pass, pass | `make xcheck` and `make reset-paths` in CI on commit d4b16de; `make scan-sim` on the stitched database of the commit af39c97 netlist rebuilt with the spare-flop fix of 20c51ba, not yet on run6 (runs/own_checks.rst) |
| Routing, IR drop, DRC, LVS, gate-level simulation | as the specification | not run | |

## What is open

- Placed timing on `clk`. Registering the words that cross between the
  memories and the cores (fetch word, data-memory request, load word, resync
  item, write command and halt, the voters' flags) took the repaired placement
  from -5.8 ns to -0.62 ns, and the worst paths now lie inside a core
  and in the DMEM arbitration. Legalization moves a few thousand shared cells
  that the global placer left in the gaps between the core fences, which costs
  several nanoseconds again (runs/timing_pipeline.rst).
- The cell count is about 1.9 times the planned 34,000 at either `MAC_LANES`
  value.
- Mutant 17 (a core's count in the resync window not cleared on a mark or a
  FAIL clear) changes what the ports show but has no test that catches it yet
  (runs/mutants.rst). Mutants 19 and 23 cannot change anything at the ports,
  as runs/mutants.rst explains.
- Clock tree, routing, GDS, full sign-off and gate-level simulation have not
  been run.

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
than a minute once the chains shift data, so CI does not run it. `make
reset-paths` runs after synthesis (also in CI) and fails if a reset pin reaches
an SRAM bank's enable, write enable, address or data through a flop's clear
arc.

Test programs are assembled from `tests/cases/*.S` by `make -C tests/cases`;
their images are committed beside them.

## Tools

- `signoff` 1.6 (the project's sign-off; `signoff help`)
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), in
  `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`
- Verilator 5 (the bench, through `signoff`)
- KLayout (layout pictures)
- Debian's `binutils-riscv64-unknown-elf` (test programs) and GNU make
