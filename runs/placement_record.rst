=====================================
Placement at commit b460e25, one lane
=====================================

The run took the RTL of commit b460e25 (the load correction, the pipelined
resync copy and the review fixes in) through synthesis, floorplan, scan
replacement, grid, global placement with one site of padding, spare cells,
chain stitching and timing repair, with eight threads
(``make detail BUILD=build/rec MAC_LANES=1 THREADS=8 CORE_STRIP=10``).
The figures are from ``scripts/report_timing.tcl`` on the repaired database
(``3_4_repair.odb``), with wires estimated from placement, so they are before
legalization.

Detailed placement of this database failed after about 20 minutes::

  [INFO DPL-0034] Detailed placement failed on the following 187 instances:
  [ERROR DPL-0036] Detailed placement failed.

Of the 187 cells, 150 belong to ``u_host``, 29 to ``u_resync`` and 4 to
``u_imem``, mostly repair buffers and flops of the shared logic. The shared
logic has no fence of its own in the band between the memory blocks, the three
exclusive core fences fill that band but for the 28 um gaps, and the cells that
the global placer left inside a core fence cannot be legalized out within the
displacement limit. The flow needs either room for shared logic in the band
(narrower core fences or wider gaps) or a move of such cells out of the fences
before repair. This was not done in this run.

Floorplan::

  cells with scan flops 1020428 um2 (7152 flops), macros 566799 um2, utilization 0.52
  core 2226.24 x 1372.14 um, die 2266.56 x 1417.50 um (1.599:1)
  spare area 28029 um2, 2.75% of 1020428 um2, 20 spare flops

.. list-table:: Slack after timing repair
   :header-rows: 1

   * - Clock
     - Check
     - Corner
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - clk
     - setup
     - slow
     - -5.787
     - -16,169
     - 4,604 of 14,687
   * - clk
     - hold
     - fast
     - 0.007
     - 0
     - 0
   * - fab_clk
     - setup
     - slow
     - 7.260
     - 0
     - 0
   * - fab_clk
     - hold
     - fast
     - 0.051
     - 0
     - 0

The target for the trial netlist is a worst slack on ``clk`` no worse than
-0.37 ns. It is missed by 5.4 ns.

Congestion at placement is the placer's own routability estimate, since
global routing was not run::

  [INFO GPL-0041] Total routing overflow: 1438.7442
  [INFO GPL-0042] Number of overflowed tiles: 10841 (17.62%)
  [INFO GPL-1005] Routability final weighted congestion: 1.6023

That is far from routable as it stands, and it comes before the 13,514 repair
buffers. The cores' fences hold most of the demand, so the pipeline changes
below, which shorten the cross-die nets, are also the first step for
congestion.

.. list-table:: The plan's timing-budget rows as measured
   :header-rows: 1

   * - Path
     - Plan (slack, ns)
     - Measured (slack, ns)
   * - EX/MEM result, peer vote, forward, ALU, EX/MEM
     - 2.5
     - -2.903
   * - Forward, Booth selection and carry-save tree
     - 1.1
     - -3.240
   * - Carry-save product, 40-bit accumulate
     - 1.1
     - 0.938
   * - PC, next PC, fetch voter, bank select, IMEM ``A_MEN``
     - 2.6
     - -3.320
   * - IMEM clock to read data, capture flop
     - 1.0
     - 0.102
   * - Capture, fan-out, decode, register read, ID bypass
     - 3.5
     - -5.449
   * - Capture, syndrome, stall to the ID/EX clock gates
     - 2.1
     - -4.370
   * - Forward, address, request voter, arbitration, DMEM ``A_MEN`` and ``A_WEN``
     - 1.5
     - -4.374
   * - DMEM clock to read data, capture flop
     -
     - 0.483
   * - Load capture, fan-out, alignment, WB vote, register write
     - 2.4
     - -5.677
   * - Load capture, syndrome, cancel of the register-file row enables
     - 1.5
     - -4.001
   * - Read-modify-write: capture, correction, merge, encode, data-in
     - 0.5
     - -5.763

Every path that crosses between a core and a memory misses by 4 to 6 ns, and
the paths inside a core by about 3 ns. The worst groups, by endpoint count:
1,440 register-file rows fed from the DMEM load capture, 234 fetch-buffer
entries and 183 EX operands fed from the IMEM capture, the scrubber's write
watch and the read-modify-write registers fed from the core's EX stage, and
the resync controller's read registers fed from its state through the cores'
item multiplexers. Three causes combine. The memories sit on the north and
south edges and the cores in a 2.2 mm band, so a word crosses 0.6 to 1.2 mm,
against the plan's 0.65 to 0.9 mm. The cores are twice the planned size, so
their logic is deeper and the wires inside them longer. And each of these
paths puts a vote, a multiplexer or a syndrome on the same cycle as the wire.

The fixes that follow are RTL changes to the pipeline: register the fetch and
load words inside each core before decode and alignment (ID and WB each gain a
stage), register the DMEM request at the end of EX before the voter, move the
read-modify-write back one edge, take the scrubber's write watch from the
registered grant, and register the cores' resync item outputs. They change the
hazard and stall rules, so they need the design review that the requirements
ask for before any architecture change. None of them was made in this run.
