============================
Kozhikode-DSP design review
============================

The plan of the design, which this repository keeps as the Kozhikode-DSP
specification, was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. The table keeps each fault they showed,
with its failing case, severity, the fix now in the design, and the test or run
that covers it. A bench run is named by its plusarg. Each cover gives the run
or check and its result. Every bench run named in the table passes on the
frozen RTL of commit b5f5401, which run18q was built from as well (16 of 16
items of the sign-off command's ``bench`` check). Timing figures come from
the full sign-off run on run18q (commit b63acac), with extracted wires at the
slow corner in the ``func`` mode. Run18q's detailed route was cut after two
passes, so these figures show where the paths stand, not what the final
layout will give. A figure is the worst slack among the endpoints of the row,
and the start of that worst path is named with it. A figure read alone comes
from a trial on the same layout for one group of starts, with the flow's
timing setup and the finish stage's extraction. It reads 0.25 ns more slack
than the sign-off run on the one path that both report.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A stuck PC bit in one core makes every resync end in the same mismatch,
       so nothing retires and resync never completes.
     - serious
     - A core that is the minority in two resyncs in a row with nothing
       retired is marked failed (status bit, ``irq_err``) and its mismatches
       start no resync. Fault injection gains a held mode.
     - In the bench (``test=stuck``), with a held bit in the jump register of
       a spin loop (mark, FAIL bit and interrupt) and a held bit in a data
       register (mark on the fourth resync, see DR-26)
   * - DR-2
     - A ``rst_n`` edge during a waiting host read completes it with OKAY and
       zero data. A ``fab_rst_n`` edge can clear held address and data inside
       a setup or hold window.
     - serious
     - Four-phase level handshake, no reset reaching the other clock's flops,
       resets crossing as synchronized levels, requests copied on arrival,
       held data without reset, ERROR while the core domain is in reset. The
       first transfer taken after each reset is stated in the Kozhikode-DSP
       interface specification, section Resets.
     - In the bench (``test=resets``), with each reset alone during a host
       read and a host write, and an access in the first cycle after each
       reset ends
   * - DR-3
     - A host read of the bank that a loop fetches from, or of the bank that
       a west burst fills, is never granted and hangs the fabric bus. That
       bank is not scrubbed either.
     - serious
     - A host request that has waited 8 cycles takes the next cycle, the
       scrubber after 1,024. The worst-case host wait is stated.
     - In the bench (``test=host_wait``), with host reads into the fetched
       bank and into a streamed bank against the bound
   * - DR-4
     - A sub-word store cannot merge and re-encode in one cycle, so ``sb``
       then ``lw`` reads the old word, two ``sb`` lose a byte, and a flipped
       bit gets valid check bits.
     - serious
     - DMEM corrects with its own decoder, registers the merged word, writes
       it back three edges after the read and grants nobody that bank in
       between. An uncorrectable old word stays uncorrectable and is counted.
     - In the bench (``test=ecc``), with ``sb`` then ``lw``, two ``sb`` to one
       word, two ``sb`` to one bank, ``sb`` into three banks back to back, the
       three-cycle stall behind an ``sb``, ``sb`` into words with a single and
       a double injected error, and an ``sb`` into a word that the scrubber
       holds for its write-back
   * - DR-5
     - A single-port bank does not let the east reserve grow, so the planned
       gapless respin stream would still gap for most conflicting loads.
     - serious
     - In the respin the east stream wins every conflict and the cores stall.
       Resync flushes an ungranted request. The east engine queues a start.
       Base reserve and respin bounds are stated.
     - Core loads into the streamed bank, in the bench
       (``test=east_conflict``) for the base: pass. The respin case has not
       run, because no respin has been built yet (a miss). A resync during a
       held load, in the bench (``test=resync``): pass
   * - DR-6
     - ``lbu``, one unrelated instruction, then a consumer took the raw word,
       a MUL consumer took carry-save terms, and ``macrd`` after a write read
       the old accumulator.
     - serious
     - Forward only from the first register holding the final value. Load-use
       stalls of two and one cycles, MUL consumers wait, one stall after an
       accumulator write.
     - In the bench (``test=hazards``), with each distance and kind against
       the reference model
   * - DR-7
     - The ID stall to fetch after correction needed about 7.7 ns against
       7.4 ns.
     - serious
     - ID works on the raw word. Fetch is issued from registered counts of
       the instruction buffer, so no stall reaches next-PC in its own cycle.
     - Stall rows on run18q: the enables of the ID/EX clock gates miss by
       up to 2.18 ns and the next-PC registers by up to 1.47 ns (open). The
       worst path into each starts at the fetch count register or the run
       control, not at the syndrome. Read alone, the fetch word reaches the
       gates at -0.69 ns, and no path from it into the next-PC registers has
       less than 6.19 ns. Hazard sequences in the bench (``test=hazards``):
       pass
   * - DR-8
     - The load write-back path left out the 0.9 mm fan-out and the 0.65 mm
       peer wire, about 7.1 to 7.5 ns.
     - serious
     - Loads and fetches use the raw word with the checker in parallel. A
       nonzero syndrome holds ID for a fetch. For a load it cancels the
       register write, and the corrected value is forwarded from a pending
       register and written in a later free cycle, without a refetch.
     - Load rows on run18q: the load word into the W1 register misses by up
       to 1.37 ns, from DMEM's bank select register (open). From the W1
       register, the pending corrected value has +0.47 ns and the fault flag
       +0.28 ns. The register-file rows miss by up to 1.81 ns, but from the
       resync halt. Read alone, the load word reaches them at -0.74 ns, from
       core C's W1 register through the write vote into core B. Loads and
       fetches of words with a single injected error in the bench
       (``test=ecc``): pass
   * - DR-9
     - The unit estimates added up to 29,200 cells against 5,000 more flops in
       the floorplan, so utilization was 49.5% and not 52%.
     - serious
     - Units re-estimated with pipeline registers and counters, about 34,700
       cells and 6,000 flops, and the core resized to 2.48 mm2. The first
       synthesis run then counted 62,811 cells with one lane and 69,933 with
       two, so the plan's estimate was not met. ``MAC_LANES`` is 1, and the
       floorplan is derived from the one-lane netlist.
     - First synthesis run and the floorplan derived from it, as given in the
       Kozhikode-DSP specification, section First synthesis
   * - DR-10
     - A second mismatch at cycle 20 of a resync ends it near cycle 44.
     - minor
     - The 40-cycle bound counts from the last mismatch.
     - In the bench (``test=resync``), with two upsets 20 cycles apart in
       different cores
   * - DR-11
     - A fault injection during a resync was undefined.
     - minor
     - The injection waits until fetch restarts.
     - In the bench (``test=resync``), with a second upset written while the
       first one's resync runs
   * - DR-12
     - The west latency bound was ambiguous with words in the FIFO.
     - minor
     - The bound holds for a word that finds the FIFO empty. A backlog
       persists until ``west_valid`` drops.
     - In the bench (``test=streams``), with the turnaround of single west
       words that find the FIFO empty
   * - DR-13
     - The SRAM enable setup, the data-in hold and the effect of an early SRAM
       clock were misread.
     - minor
     - Liberty figures stated, request rows end on ``A_MEN`` and ``A_WEN``,
       enables from low address bits and a range compare, SRAM clocks
       balanced.
     - Request and fetch-address rows on run18q: DMEM ``A_MEN`` and
       ``A_WEN`` miss by 2.11 and 2.22 ns, from the held request address and
       the read-modify-write register, and IMEM ``A_MEN`` by 1.99 ns, from
       the run control (open). Hold into all 400 SRAM input pins is met at
       the fast corner in ``func`` and ``capture``, by 0.027 ns at the least.
       The SRAM clock pins arrive 0.170 ns before to 0.030 ns after the
       register mean (finish stage of run18q)
   * - DR-14
     - The band between the memory blocks was miscounted.
     - minor
     - Recomputed from the first synthesis. The band is 765.74 um high and
       holds core regions of 720 x 741 um.
     - Placed-design check in CI (``scripts/check_placed.tcl``, core regions
       and their separation), and on run18q's final layout: pass, 75 of 75
   * - DR-15
     - An IR analysis fed from every strap shows almost no drop.
     - minor
     - Each rail is fed at the chip's TopMetal2 crossings every 75.6 um.
     - Sign-off ``ir`` check on run18q, fed at those crossings (570 points
       on VDD, 540 on VSS): 1.66 mV on VDD and 1.62 mV on VSS, 0.14% of the
       supply, pass
   * - DR-16
     - DMEM banks facing north cannot be placed unrotated.
     - minor
     - IMEM in R0, DMEM in MX.
     - Placed-design check of macro orientation in CI
       (``scripts/check_placed.tcl``), and on run18q's final layout: pass

Review of the later architecture changes
========================================

Two changes made after the plan was reviewed were reviewed the same way, by a
reviewer with no part in them: the correction of load words through a pending
register in each core, and the pipelined resync copy. The reviewer worked the
cases below through the specification and confirmed each in the RTL. All five
are fixed in the RTL. DR-18 to DR-21 need an internal state that the ports
cannot set at a chosen cycle, such as a flip that reaches a core in the WB
cycle of a corrected load, or an upset of one copy of a voted register. A
probe bound into the bench therefore sets that state in the cycle that the
case needs, checks the result inside the design, and puts the register back,
so that the bench run goes on to its own checks. You run the four cases, and
a fifth for the specification's residual risks, with ``make -C tests/review``.
With ``make -C tests/review bad`` each case runs on a copy of the RTL with its
fix undone and must fail there. Both pass on
the frozen RTL, as the run record Review cases and routed review figures
gives.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Two back-to-back loads of one word with two flipped bits
       (``lh x5,0(a0)`` then ``lh x6,2(a0)``). The second load counts as
       completed, writes nothing and becomes mepc, so the handler resumes
       after it and ``x6`` keeps stale data.
     - serious
     - Superseded by DR-23. Load faults are now precise: the faulting load
       cancels everything younger and becomes mepc, so the second load runs
       again after the handler returns.
     - Bench case in ``test=load_faults`` (two uncorrectable loads back to
       back, each trapping once with mepc at the load)
   * - DR-18
     - While a corrected value waits, every later load, clean ones too, goes
       to the pending register and is written without a vote.
     - minor
     - Only a load whose word has an error goes to the pending register.
       Clean loads write through the voted port.
     - Probe on ``test=ecc``: 903 clean and 195 corrected loads, and no
       clean load diverted, pass. The check fails on a copy that diverts
       every load. The failing case itself can no longer be built, so the fix
       is never exercised, and the row stands as a miss. A load holds MEM for
       M2 and W1 and leaves WB empty in those cycles, and the pending value is
       written there, before the next load reaches WB. No clean load met a
       waiting value in any of the twelve bench runs, and a copy with the fix
       undone passes as well.
   * - DR-19
     - A once-injection into a register in the WB cycle of a corrected load
       to that register is overwritten by the corrected value and lost.
     - minor
     - The injection waits and applies to the pending write.
     - Probe on ``test=ecc``: in each core, a one-time flip of the load's
       register reaches the register file in the WB cycle of a corrected
       load. The register holds the flip after the pending write, in all
       three rounds, pass. With the load term taken out of the injection's
       wait, the flip goes in first and the pending write erases it, fail.
   * - DR-20
     - The restart PC waits about 24 cycles in one unvoted register, so one
       upset restarts all three cores at the same wrong address.
     - serious
     - The restart PC is held in a voted state register.
     - Probe on ``test=resync``: one copy of the restart PC upset during the
       copy of three resyncs, a different copy each time. The restart PC
       stays the voted one and the bench run passes. With the PC in a single
       register, the cores restarted at 0x6c instead of 0x7c, fail. The bench
       run still passed there, because the restart repeated four instructions
       of a loop that leave the same result.
   * - DR-21
     - A once-injection still waiting when a resync starts is applied during
       the drain to the register that the resync read port selects, and is
       then erased by the copy.
     - minor
     - A waiting injection is held until fetch restarts.
     - Probe on ``test=resync``: a one-time flip left waiting in a core's
       register file as the halt reaches it, in three resyncs and each core.
       Every flip lands after fetch restarts, pass. With the halt taken out
       of the wait, each flip goes in during the resync, fail.

Second review of the plan
=========================

A second review worked cases through the plan and the requirements. The rows
below are the cases that held for the plan, each with a test or check that was
run on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The three copies of a resync-state or run-control bit share one next
       state, so synthesis merges them into one flop and the voter becomes a
       wire. One upset in that flop can then start a false resync, leave the
       controller in a wrong state or stop all three cores.
     - serious
     - Each voted register is a module of its own with its hierarchy kept
       through synthesis, and its copies carry the ``keep`` attribute. In the
       synthesized netlist every bit has three flops and a voter that reads
       all three. The netlist count of registers now covers every copy and
       fails on a bit with fewer than three flops or an output that does not
       depend on all three.
     - Voted register check of the cell count on the synthesized netlist
       (``scripts/count_cells.tcl``)
   * - DR-23
     - ``lw x5,0(x8)`` reads an uncorrectable word at P and ``sw x6,0(x8)``
       follows. The store's request is sampled in the load's WB cycle, before
       the syndrome is known, so P holds x6 with valid check bits when the
       fault is taken. A handler that repairs P and runs the load again reads
       x6. A store to EAST_START behind the load sends a block twice, and two
       such loads back to back run the instruction behind them twice.
     - serious
     - Load faults are precise. Stores, CSR writes and MRET wait in EX while a
       load is in MEM or WB, accumulator writes while a load is in MEM, and a
       trap found in EX behind a load is fetched again. The fault, taken from
       a registered flag, cancels the register write in WB and everything
       younger, and ``mepc`` is the load.
     - ``test=load_faults``: fourteen repaired loads, each with a store, east
       start, CSR, accumulator or register write or trap behind it. Before
       the fix the run failed (``load fault on 00001440: mepc 000000a4, the
       load is at 000000a0`` and 29 more failures), after it the run passes.
       ``test=hazards`` times the new stalls.
   * - DR-24
     - The host writes a fault injection during a resync, and ``fab_rst_n``
       is pulsed while the core side holds the copied request. The plan lets
       that request complete, so its acknowledge can arrive after the fabric
       side has raised a new request for a status read, which then ends with
       OKAY and the old response. A write in its place is lost.
     - serious
     - Already in the design. The core side marks a request as abandoned when
       it sees the request level fall or the fabric reset level, completes it
       without an acknowledge, and only then takes the next request. The
       fabric side raises a request only while the acknowledge is low.
     - In the bench (``test=resets``), with 20 ns pulses swept across a
       fault-injection write during a resync and across a DMEM read held by
       a memory clear, each followed by a STATUS read or a write at the first
       edge that the slave takes
   * - DR-25
     - A resync halts the cores during a loop of ``mac`` with mac N in WB.
       If only instructions with a granted request complete, N is flushed
       and restarted after the voted accumulators already hold its product,
       so the product is counted twice in all three cores.
     - serious
     - Every instruction in WB, and every instruction in MEM except a request
       still waiting for its grant, completes, and the restart PC is the
       oldest flushed instruction. The RTL already did this, and the
       specification now states it.
     - ``test=resync``: three upsets during a mac loop, each halting the cores
       with macs in MEM and WB, and the accumulators compared with the model.
       The run passed before and after the specification change. Restarting
       at the MEM instruction instead makes it fail.
   * - DR-26
     - A stuck ALU result bit in one core trips a voter soon after every
       restart, but the tripping instruction retires with the voted result.
       The two-in-a-row rule of DR-1 never marks the core, and the block spends
       most of its time in resync without the failed-core status or its
       interrupt.
     - serious
     - A core is also marked when it is in the minority of four resyncs within
       a window of 1,024 cycles, whether or not instructions retire between
       them. The window and the counts are voted state registers.
     - In the bench (``test=stuck``), with a held bit in a data register that
       a loop reads, so that instructions retire between the resyncs as behind
       a stuck ALU bit (mark on the fourth resync, FAIL bit, interrupt, no
       resync after the mark, correct end of the program). A stuck ALU bit
       cannot be set from the ports.
   * - DR-27
     - ``rst_n`` is asserted asynchronously while a core stores to DMEM. The
       registers that drive a bank's enable, write enable, address and data
       clear at any point of the cycle and reach the bank with different
       delays, so the bank can write a valid word to a partly changed
       address. RTL simulation and normal timing analysis do not show it.
     - serious
     - ``rst_n`` is sampled on ``clk`` through a two-flop synchronizer. The
       request holds ``A_MEN`` of all banks low from a flop without reset,
       and the core-domain reset is asserted one cycle later, at the fourth
       ``clk`` edge, and released at the third edge after ``rst_n`` rises.
       Memory contents are kept, and ``clk`` must run during the reset.
     - Timing check ``scripts/reset_paths.tcl`` on the synthesized netlist,
       with clear arcs traced in the ``func`` mode: 400 paths from ``rst_n``
       into bank inputs before the fix, none after (make reset-paths, also in CI). The
       reset timing at the ports in the bench (``test=resets``)

Pipeline registers at the memory boundaries
===========================================

Placed timing missed the core clock wherever a word crosses between a memory
and a core in the same cycle as a vote, a multiplexer or a syndrome. The
design therefore registers the fetch word in each core (IR), the data-memory
request in EX/MEM, the load word in each core (W1), and the resync item and
write command in each core. The change was reviewed before it was made, on the
specification alone. The review found no fault in the fetch part but could
not settle the points in rows F-1 to F-6, which give each point as the case
that the bench runs. Rows R-1 to R-7 are the faults that the review showed,
each with the fix in the design and the bench run that covers it, with its
result on the RTL of this change. Where a row names a failing variant, that
variant is the fixed RTL with the fix taken out again, run outside the
repository to show that the case detects it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - Buffer size and fetch rule with one more word in flight. Straight-line
       code must still issue one instruction a cycle, and a stall must never
       find a word without a place. With the old limit of two words in the
       buffer and in flight before a fetch, now counting the receive
       register, a block of 256 independent ALU instructions takes 341
       cycles (0.75 a cycle).
     - serious
     - Four entries. A fetch is issued while the buffer, the receive
       register, the arriving word and the requested word number at most
       three, from registered counts only.
     - In the bench (``test=isa``), with 256 independent ALU instructions
       between two ``mcycle`` and ``minstret`` reads (``FIGURE
       issue_per_cycle``, at least 0.99), and ``test=workload`` (``FIGURE
       mac_per_cycle``)
   * - F-2
     - Interrupt taken while words are requested, arriving and in the receive
       register. ``mepc`` must be the first instruction that has not run, in a
       straight-line block and in a block of jumps to the next word, where the
       interrupt meets a redirect in flight.
     - serious
     - The interrupt enters in place of the word in ID and saves its PC. The
       trap redirect cancels the requested and arriving words and the
       receive register.
     - In the bench (``test=isa``), with a handler that checks ``mepc``
       against the count of block instructions that ran, and the count after
       the return
   * - F-3
     - Uncorrectable words on the wrong path of a taken ``beq``, ``jal`` and
       ``jalr``: the word in ID while the branch is in EX, the word in the
       receive register, the arriving word and the requested one. None may
       trap.
     - serious
     - The redirect cancels the trap operation of the word in ID and every
       later word. Only the word in ID is checked, and it is counted in
       ERR_IMEM, as the interface specification states.
     - In the bench (``test=ecc``), with no trap taken and three
       uncorrectable words counted
   * - F-4
     - Correctable word at the target of a taken branch, and on its wrong
       path.
     - minor
     - The target costs one cycle on top of the branch, the wrong-path word
       costs nothing and is counted.
     - In the bench (``test=ecc``), with both cycle counts against the stated
       figures
   * - F-5
     - Cost of a taken branch or jump with the extra stage.
     - minor
     - Four cycles, stated in the specification's cycle costs.
     - In the bench (``test=ecc``), with ``beq``, ``jal`` and ``jalr``
       against a branch that is not taken
   * - F-6
     - Resync halt while words are requested, arriving and in the receive
       register, in straight-line code. A word kept across the halt would run
       at the wrong PC after the restart.
     - serious
     - Halt, restart and stop cancel the requested and arriving words and
       the receive register, and the restart PC comes from the oldest
       flushed instruction as before.
     - In the bench (``test=resync``), with the program flipping a register
       of core B through FAULT_CORE inside a 120-instruction block and
       checking that each block instruction ran once
   * - R-1
     - ``addi a0,a0,4``, ``lw t1,0(a1)``, ``lw t0,0(a0)``. The second load
       waits in EX while the first holds MEM for M2 and W1. The ``addi``
       retires meanwhile, its MEM/WB forward goes away, and a held EX stage
       falls back to the old ``a0``, in all three cores alike. The same holds
       for store data, store addresses, ``mac`` operands, and the pending
       corrected value of ``lw t0`` (correctable), ``lw t1``, ``add ..,t0``.
     - serious
     - An instruction held in EX reloads its operand registers from the
       forward multiplexer in every held cycle, for every instruction kind,
       and the hold from a busy MEM is part of that hold. The pending
       corrected value is also kept in its register until the next
       correction.
     - ``test=hazards`` (load address, store data, store address, ``mac`` and
       ALU operand behind a load) and ``test=ecc`` (add and store of a
       corrected value behind a second load): both pass. With the reload
       taken out, both runs fail on these cases.
   * - R-2
     - ``sb`` then ``sw`` to one bank. The word store misses the bank behind
       the byte store's reservation, and with the bank sampling at the end of
       MEM the miss is known one cycle later, after the store has left MEM
       and retired. A resync that flushes held requests then loses the store.
     - serious
     - The cores stall from the registered wait flag. A store leaves MEM
       after its cycle, DMEM completes a held store, also through a resync,
       and a resync drops only a held load, whose instruction is still in MEM
       and runs again.
     - ``test=resync``: a resync that halts the cores while the word store
       of ``sb``, ``sw`` is held, and the same behind an uncorrectable load
       that traps first and is repaired. The run passes. With held stores
       dropped like loads, the two stored words are missing and the run
       fails.
   * - R-3
     - Host, west and east grant registers loaded one cycle after the bank
       sample make a west word countable only at edge 4, let an east word
       overtake one that a core load delayed, and grant a host request twice.
     - serious
     - The grant registers stay loaded at the edge that samples the bank.
       Their cone now starts at the request register, like ``A_MEN``.
     - ``test=streams`` (west latency and turnaround) and
       ``test=east_conflict`` (order and count of east words with 16 core
       loads in a burst): both pass.
   * - R-4
     - A scrubber write-back granted in the cycle after a store to its word
       writes the old corrected word over the store when the memory reports
       the write one cycle late.
     - serious
     - The memory reports each write one edge after it from registered
       copies, and the scrubber uses that report in the cycle of its
       write-back request. This change leaves it as it was.
     - ``test=ecc``, byte store into a word held by the scrubber: passes.
   * - R-5
     - A load presents its request in all three of its MEM cycles, so it is
       granted three times and costs an east burst three reads.
     - minor
     - Each core presents a request for one cycle, from a registered flag.
       A request that is ignored behind a held one is presented again, and a
       missed one is kept by DMEM.
     - ``test=east_conflict``: 16 loads into the streamed bank leave 15 gaps
       in 256 east words (14 or 15 expected), so each load costs one read.
       With the request presented through M2 the run counts 31 gaps and
       fails.
   * - R-6
     - The request path (request register, wire, voter, hold multiplexer,
       bank decode, priority, ``A_MEN``) misses at the slow end of the gate
       range.
     - minor
     - The held request is a requester of its own with a registered valid,
       ahead of a new request, with no multiplexer behind the voter. The row
       is in the specification's timing budget.
     - Synthesis and a timing run without wires (ideal clocks, no scan
       flops), before and after the change. The worst slack into DMEM
       ``A_MEN`` and ``A_WEN`` went from 1.43 and 0.75 ns, from the EX
       forward, to 4.42 and 4.47 ns from the request register. The paths
       have not been placed yet.
   * - R-7
     - The resync length was understated (22 to 26 cycles).
     - minor
     - The specification gives 31 to 37 cycles from the mismatch to the
       first fetch: 3 for the flag registers and the halt register in each
       core, 3 to 9 for the drain with a granted load finishing M2 and W1,
       24 for the copy with the item register in each core, and 1 to
       restart.
     - ``test=resync``, including resyncs that halt the cores with a granted
       load in M2 and in W1: passes. The bench bounds the time from an
       injection to the resync event (77 cycles for a single upset, seen
       after 41) and does not count the resync alone.

Placed timing changes
=====================

After timing repair and before legalization, the placed design missed the
core clock at the slow corner in groups where a signal crosses the block in the
same cycle as logic, and in the EX half of the multiplier. The rows below give
each group with its worst placed slack in run6 (commit a00573d), the change in
the design or the reason for none, and the result. Latency and results stay as
the specification gives them unless a row says otherwise. Slack without wires
is taken from the synthesized netlist after ``repair_design`` with no wire
length, ideal clocks and plain flops in place of scan flops, before and after
the change. Those figures are far above placed figures, so only the difference
between two netlists counts. A count of cells after the wire is the number of
cells between the far unit's boundary and the end register on the worst path.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - A host read's error flags miss by 0.593 ns (DMEM_CE), 0.492 ns
       (IMEM_CE), 0.370 ns (DMEM_UE) and 0.355 ns (IMEM_UE). The path is the
       side-path bank select in the memory, the wire to the host corner, and
       the syndrome and flag decode of the host port's decoder into the event
       registers.
     - minor
     - The host port registers the read's syndrome with an IMEM and a DMEM
       read flag (9 flops) and decodes the flags from that register in the
       next cycle. The count and STATUS bit change two ``clk`` edges after the
       read data register, before the transfer ends. Without wires, 19 cells
       after the wire at 3.21 ns of slack became 7 cells at 4.32 ns, and the
       flag decode has 5.61 ns.
     - ``test=registers`` (counts read right after a corrected host read)
       and ``test=ecc`` (counts after host reads of scrubbed words): pass.
   * - P-2
     - ``dmem_wait`` is one flop that feeds the three cores, the DMEM
       arbiters (and through them the east and west grant registers) and
       the hold registers. It misses by 0.554 ns into the east grant, 0.491
       and 0.456 ns into ``return_pc`` and ``mtval`` of a core, 0.434 ns into
       DMEM data-in and 0.376 ns into itself, after 1.2 to 1.6 ns of fan-out
       buffers and wire.
     - minor
     - DMEM keeps five kept copies of the flag with one next state and one
       reset: one for the arbiters, one for the hold registers and one for
       each core. An upset of a core's copy reaches that core alone. Without
       wires the arbiter copy gives 4.99 ns into the east grant (was 4.58),
       5.11 ns into the west grant (4.29), 5.25 ns into the copies (4.74) and
       5.85 ns into data-in (5.38). The core paths keep 20 to 21 cells in the
       core (4.16 and 3.94 ns, were 4.13 and 3.96), because the copies remove
       wire and fan-out that a run without wires does not see.
     - All twelve bench runs pass. The synthesized netlist has the five
       flops.
   * - P-3
     - The injection index misses by 0.420 ns at 473 register-file flops. The
       path is the wire from the resync controller to the far core (1.2 ns)
       and 26 cells of read port C, row decode and bit flip.
     - minor
     - Each core registers ONCE, HOLD, the register index and the bit (11
       flops) and decodes its own copy, so the wire ends at a flop (6.71 ns
       without wires) and the 25 cells behind it start in the core (3.18 ns,
       was 3.22 ns with the wire in front). A flip takes effect one cycle
       later. The interface specification states no cycle count for it, so
       its text is unchanged.
     - ``test=stuck`` and ``test=resync`` (held and one-time flips): pass.
   * - P-4
     - The sub-word store merge misses by 0.442 ns. The path is the bank
       select of the capture flops, the wire, syndrome, correction, byte
       merge, encoder and poison into the merged-word register.
     - minor
     - The raw merge is encoded beside the syndrome, and the correction is
       applied afterwards. A corrected bit in a kept byte is inverted, and
       the syndrome is added to the check bits, which gives the same word
       because the code is linear. Without wires 2.95 ns became 3.12 ns. The
       select fan-out and the wire are unchanged.
     - A Yosys equivalence check (``equiv_make``, ``equiv_simple``,
       ``equiv_induct``) of the old and new module proved all 239 matched
       signals equal. It failed with 7 unproven signals on a copy that also
       adds the syndrome for a corrected bit in a replaced byte. The check
       ran in the build folder and is not part of the repository.
       ``test=ecc`` and ``test=hazards``: pass.
   * - P-5
     - A redirect misses by 0.438 ns into IMEM ``A_WEN`` (``A_MEN`` 0.289
       ns). ``redirect_q`` drives the fetch flush, the EX cancel and the PC
       load, and its fan-out tree (2.5 ns placed) lies before the fetch
       request and address, the fetch voter, the bank decode and the host
       and scrubber selects of IMEM.
     - minor
     - Each core keeps a second redirect flop with the same next state and
       reset, and both carry the keep attribute. The copy drives only the
       fetch request and address bits 11:10. Without wires ``A_WEN`` went
       from 3.84 to 4.30 ns and ``A_MEN`` from 3.79 to 4.03 ns, with 11 and
       13 cells in IMEM. A copy that also drove the other 28 address bits
       gave 3.47 ns, because their selects need the same fan-out tree.
     - All twelve bench runs pass. The two mutants that the sign-off check
       drew in the copy's next state are caught by ``test=load_faults``.
   * - P-6
     - A load word misses by 0.419 ns into ``load_ue`` and 0.376 ns into the
       pending corrected value. The path is the W1 receive register, five
       XOR levels of the syndrome, and then 36 ``sg13g2_buf_1`` in series
       (3.3 ns, fan-out 1 each) that timing repair inserted on one syndrome
       net.
     - minor
     - None in the RTL. Without wires both paths have 3.75 and 3.04 ns of
       slack with 20 and 24 cells, so the logic depth is not the cause. The
       buffer chain has to be removed by the repair step of the flow.
     - On run18q the pending corrected value and the fault flag, both now
       read from the W1 register, have +0.47 and +0.28 ns, so the paths
       pass. Read alone, the worst path into the pending value has 20 cells,
       among them three ``sg13g2_buf_1`` fan-out buffers in series (0.89 ns),
       so the long chain has not come back.
   * - P-7
     - ``rst_n`` misses by 0.409 ns into host registers (MAILBOX0,
       INJECT_DATA, among others) and 0.384 ns into the fetch PC of a core.
       The flow leaves ``scan_mode`` free, so the pin reaches the reset pins
       through the capture bypass of ``kdsp_core_reset`` (two ``nand2``)
       and about ten buffers of the core reset tree, within the bound of one
       core period from the pin after its 3.7 ns input delay.
     - minor
     - None in the RTL. In the functional mode the path starts at the
       reset register of ``kdsp_core_reset``. In the capture mode the bypass
       must carry the pin straight to the reset pins, so that test patterns
       control every reset, and a register in that path would remove this
       control. The path is real in the capture mode, and whether it needs
       the one-period bound there is a question for the constraints.
     - The constraints now hold ``rst_n`` and ``fab_rst_n`` high in
       ``capture`` and ``shift``, as the tester does, so the path is not
       timed in those modes. On run18q all 1,306 recovery checks in ``func``
       pass, the worst by 0.658 ns from the reset register of
       ``kdsp_core_reset``.
   * - P-8
     - Run6 (commit a00573d), after timing repair: a peer's forwarded result
       through the forward vote, the operand multiplexer, Booth selection and
       four 3:2 levels into the MAC lane's product registers misses by
       0.622 ns (33 endpoints). The MEM half has 1.2 ns of slack.
     - serious
     - The product registers hold three carry-save rows after the third
       level, and the last level moves into MEM. The accumulator addend
       still enters one level ahead of the bias correction, and the multiply
       result assembly reads the pair after the moved level. The cost is 17
       flops in each core (80 instead of 63 after constant bits are removed)
       and 0.2% of the synthesized cell area. A split after the second level
       (four rows, 32 flops more than before in each core) gained another
       0.06 ns in EX but lost 0.19 ns into the accumulator and 0.24 ns into
       the product registers, so three rows are used.
     - ``make test`` at commit e3838ca passes. The bench gives the same
       figures as at 835590f (``mac_per_cycle`` 0.9961, ``cycles`` 9122), and
       the mutants check catches 27 of 30 and 20 of 20 with the known
       survivors 17, 19 and 23. The timing without wires is in the table
       below. On run18q the product registers miss by up to 1.57 ns, from
       the multiply step counter, and the accumulators by up to 1.84 ns,
       from ``mem_valid_q`` (open).

.. list-table:: Worst slack without wires (ns), netlists of commits 835590f and e3838ca
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Four levels in EX
     - Three levels in EX
   * - Any register to the product registers (EX half)
     - 2.580
     - 2.953
   * - ``fwd_memwb`` to the product registers
     - 2.739
     - 2.953
   * - ``fwd_exmem`` to the product registers
     - 2.580
     - 2.995
   * - Product registers to the accumulator (MEM half)
     - 3.164
     - 3.085
   * - ``mem_valid_q`` to the accumulator
     - 2.859
     - 2.929
   * - ``mem_valid_q`` to ``u_product`` ``high_q``
     - 2.921
     - 2.895
   * - Product registers to ``u_product`` ``high_q``
     - 3.135
     - 3.113
   * - Product registers to ``fwd_memwb`` (multiply result)
     - 3.158
     - 3.078
