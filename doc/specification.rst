===========================
Kozhikode-DSP specification
===========================

Kozhikode-DSP is the fixed-point DSP partition of a satellite payload
processor. Three RV32E cores with the Zmmul extension run one program in
lockstep, and majority voters between them mask an upset in any one core. A
mismatch at a voter starts a resync controller, which rewrites the state of all
three cores with voted values and restarts them. The cores share one
instruction memory (IMEM) and one data memory (DMEM), each built from four
256 x 48 SRAM banks that hold a 32-bit word and seven SEC-DED check bits. I/Q
samples arrive on a west stream port, are processed by the cores and leave on an
east stream port. A host on the fabric clock loads code and reads status over an
AHB-Lite port.

The block is built in IHP SG13G2 for 135 MHz at the slow corner (1.08 V, 125 C).
It is one flat level named ``kozhikode_dsp`` with eight SRAM macros, and the
chip has one instance of it. The requirements give a size of about 34,000
cells. The planned size, corrected after the first synthesis, is 67,000 cells
at one MAC lane, as derived in `Planned size`_. A metal-only respin follows the
base, as described in `Respin`_. The ports, registers and instruction set, and
the outcome of requests that meet, are given in the Kozhikode-DSP interface
specification.

Units
=====

.. list-table:: Units and planned size
   :header-rows: 1
   :widths: 28 34 38

   * - Unit
     - Instance (module)
     - Planned cells
   * - Core
     - ``u_core_a``, ``u_core_b``, ``u_core_c`` (``dsp_core``)
     - 9,100 each
   * - Instruction memory
     - ``u_imem`` (``kdsp_imem``)
     - 800, its scrubber 300, four SRAM macros
   * - Data memory
     - ``u_dmem`` (``kdsp_dmem``)
     - 1,600, its scrubber 300, four SRAM macros
   * - Resync controller
     - ``u_resync`` (``kdsp_resync``)
     - 800, planned before the item copy was registered
   * - West stream engine
     - ``u_west`` (``kdsp_west``)
     - 800
   * - East stream engine
     - ``u_east`` (``kdsp_east``)
     - 800
   * - Host port
     - ``u_host`` (``kdsp_host``), with ``u_ahb`` on ``fab_clk`` and
       ``u_regs`` on ``clk``
     - 2,000

Inside a core the estimate is made up of the register file (15 x 32 bits with
one clock gate a row) at 2,200 cells, each MAC lane at 1,300, the ALU, shifter
and branch unit at 900, the CSRs with their 64-bit counters at 900, the
pipeline registers and instruction buffer at 600, decode and hazard logic at
500, the two SEC-DED checkers at 500, the voters at 400, fetch and next-PC at
400, and load alignment at 200. Cell counts include flops.

The plan adds up to about 34,700 cells with two MAC lanes and 30,800 with one,
of which about 6,000 are flops. The parameter ``MAC_LANES`` (1 or 2) sets the
number of lanes. It is fixed after the first synthesis to the value whose cell
count, buffers and tie cells aside, is nearest 34,000. Two lanes were planned.
The first synthesis counted about twice the plan with either value, and the top
level defaults to one lane, as given in `First synthesis`_.

The three cores are instances of one module, and their hierarchy is kept
through synthesis. A flat optimisation would merge equal registers of the three
lockstep copies and remove the redundancy. A project check counts the registers
of each core in the netlist.

The block combines hardware redundancy (three cores and their voters) with
information redundancy (the SEC-DED code on each memory word), in the terms of
*Research on High-Dependability Processor Architecture*, Chapter 1,
Section 1.1.3.

Core pipeline
=============

Each core is a six-stage in-order pipeline.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - IF
     - The three next-PC values are voted in IMEM, and the voted address is
       sampled by the bank at the edge that starts IF. The raw 39-bit word is
       captured beside its bank at the end of IF.
   * - IR
     - The captured word is selected by bank, crosses to each core and is
       registered there at the end of IR, in the core's receive register. No
       logic sits in front of that register.
   * - ID
     - Each core decodes its copy of the raw word, from the receive register or
       from the head of its instruction buffer, and reads its register file.
       Its SEC-DED checker and the hazard compare work on the same word in
       parallel.
   * - EX
     - ALU, branch resolution, address generation and access check, and the
       first half of the multiplier (Booth selection and three 3:2 levels,
       which leave three carry-save rows). The data-memory request is
       registered in EX/MEM.
   * - MEM
     - The request is presented from EX/MEM for one cycle, voted and
       arbitrated in DMEM and sampled by the bank at the end of that cycle.
       The second half of the multiplier (the last 3:2 level of the array)
       and the 40-bit accumulate are done here.
   * - M2, W1
     - A load stays in MEM for two more cycles. In M2 the bank reads the word,
       which is captured beside the bank at the end of M2. In W1 the word,
       selected by bank in DMEM, is registered in each core with no logic
       ahead of the register.
   * - WB
     - Each core aligns its copy of the registered load word while its
       checker works in parallel. The result is voted per core and written
       into the register file.

IMEM and DMEM carry the bank of each read beside it until the captured word
is selected, in the second cycle as a one-hot code, so that each select flop
drives the 39 gates of one bank's word.

Each core has a four-entry instruction buffer behind its receive register. A
word in the receive register goes to ID if the buffer is empty and ID takes it,
and into the buffer otherwise. A core issues a fetch only while the words in
the buffer, in the receive register, arriving from IMEM and requested in the
previous cycle number at most three, so that the new word still has a place if
ID takes nothing more. The decision uses registered counts alone, and a hazard
stall in ID therefore does not reach the next-PC logic or the fetch voter in
the same cycle. In straight-line code the buffer stays empty and one
instruction issues each cycle.

The buffer's fill is held twice: as a binary count (``count_q``) for the fetch
decision and as a thermometer code (``filled_q``, one flag an entry) for the
buffer itself. An entry takes its successor while that is filled and the
received word otherwise, so the shift selects do not depend on whether ID takes
a word in that cycle. The choice between the receive register and the buffer
head is made by three further copies of the first flag, each driving a third of
the 39-bit word. All seven flops carry the ``keep`` attribute, and the copies
are separate variables, because synthesis merges equal bits of one vector.

The fetch request and the bank bits of the fetch address (11:10) decide the
IMEM bank enables late in the cycle. Each core therefore selects them with a
second copy of its redirect flag, which has the same next state and reset as
the first and drives nothing else. Both copies carry the ``keep`` attribute.
The request is enabled by a flop in each core (``fetch_run_q``), which the
resync controller loads with the next cycle's run and restart condition
(``fetch_run_next``). It equals CTRL.RUN with no restart in every cycle, and
it keeps the controller's vote and the wire from the die center out of the
cycle that ends at the IMEM bank enables.

A redirect, a resync halt, a restart and a stop of the cores cancel the
requested word, the arriving word and the word in the receive register, and
they empty the buffer. The word in ID when a taken branch, jump, trap
or MRET is in EX is checked, so an error in it is counted, but the redirect
cancels it before it can trap. No later word on the wrong path reaches the
checker.

Fetch and load data are used raw, with each checker beside the path rather
than in series with it. A fetched word with a correctable error holds ID for
one cycle while the buffer entry is replaced by the corrected word.

A load holds MEM for its M2 and W1 cycles like a memory wait. The instructions
behind it stay in ID and EX, older ones go on, and the forward network keeps its
two voted inputs (EX/MEM and MEM/WB). An instruction held in EX reloads its
operand registers from the forward multiplexer in every held cycle, for every
instruction kind, so it keeps a MEM/WB or pending corrected value that retires
while it waits. A load therefore costs three cycles.

A load word with a correctable error costs no cycle. The syndrome cancels the
raw register write, and the corrected value is kept in a pending register in
each core. It is written through the path that the resync controller uses into
the register file, in the next cycle in which WB writes no other register.
Until then ID bypasses the pending value to the instructions that read that
register. An instruction that reads the register and leaves ID while the load is
in WB would have taken the raw value from the write bypass, so it takes the
corrected value in EX from a fourth input of the forward multiplexer. A younger
write to the same register drops the pending value. Nothing is fetched again,
so no granted request behind the load is executed twice.

An uncorrectable fetch word gives an instruction access fault. An uncorrectable
load word gives a precise load access fault, with ``mepc`` at the load. The
syndrome arrives too late in WB to steer anything in that cycle, so it is
registered, and the fault is taken in the cycle after WB. Whatever the fault
cancels or holds is driven from that register (``fault_q``), never from the
syndrome itself. The register-file write enable and the corrected-load divert
take a copy of it (``fault_write_q``), a second flop with the same next state,
so that the write enable does not wait on the buffer tree of ``fault_q``'s
other loads. The rules in `Precise load faults`_ make sure that no younger
instruction has taken effect outside the register file by then.

Hazards and forwarding
----------------------

A value is forwarded only from the first pipeline register that holds it in
final form. The EX/MEM and MEM/WB results are voted per core before the forward
multiplexer, so a dependent ALU instruction can issue right behind its producer.
Loads are final only in WB, and products only in MEM/WB. Their consumers wait,
and take the value later from the MEM/WB voter or from the voted register write
in ID. The fourth input of the forward multiplexer carries the pending corrected
load value described above.

.. list-table:: Cycle costs seen by software
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Cost
   * - ALU result used by the next instruction
     - none
   * - Load (DMEM or control register)
     - 2 cycles more than an ALU instruction (M2 and W1)
   * - Load result used by the next instruction
     - 2 more stall cycles
   * - Load result used two instructions later
     - 1 more stall cycle
   * - MUL, MULH, MULHSU or MULHU
     - 2 EX cycles with two lanes, 4 with one
   * - MUL-family result used by the next instruction
     - 1 more stall cycle
   * - ``mac`` followed directly by ``macrd`` of either lane, or ``macwr`` or
       ``macclr`` followed directly by ``macrd`` of the same lane
     - 1 stall cycle
   * - ``mac`` back to back
     - none (one MAC a lane a cycle)
   * - Taken branch or jump
     - 4 cycles more than an ALU instruction, 5 in all (predicted not taken,
       resolved in EX)
   * - Access to ``minstret`` or ``minstreth``
     - waits in ID until EX, MEM and WB are empty
   * - Store, CSR write or MRET directly behind a load, or with one
       instruction between
     - 2 or 1 cycles
   * - ``mac``, ``macwr`` or ``macclr`` directly behind a load
     - 1 cycle
   * - Trap found in EX directly behind a load, or with one instruction
       between
     - 5 cycles on top of the load's own (fetched again)
   * - Fetched word with a correctable error
     - 1 cycle
   * - Load word with a correctable error
     - none
   * - Fetch request or core load that loses its bank
     - 1 stall cycle for each lost cycle
   * - Core store that loses its bank
     - none, but the next data-memory access waits until the store is
       granted
   * - Core load to the bank of a byte or halfword store directly ahead of
       it
     - 3 stall cycles

The multiplier arrays of the MAC lanes are 17 x 17 signed, so that they also
serve the unsigned halves of MULHU and MULHSU. A 32 x 32 product takes four
partial products, which two lanes form in two cycles and one lane in four.
Each lane registers three carry-save rows of its array at the end of EX. In MEM
the last 3:2 level reduces them to one carry-save pair, which both the
accumulate and the assembly of a multiply result read.

With one lane, the halves of the operands that each step feeds to the array
are chosen by two flops (``multiplicand_high_q`` and ``multiplier_high_q``)
that are loaded with the decode of the next step, not by a decode of
``ex_step_q``. The accumulator enters the MEM half's sum only for a valid MAC.
That condition is registered a cycle ahead in two flops
(``mem_accumulate_low_q`` and ``mem_accumulate_high_q``), one for each 20-bit
half of the accumulator. These four flops carry the ``keep`` attribute, and so
does ``ex_step_q``, whose bit 0 synthesis otherwise merges with
``multiplier_high_q``.

``minstret`` counts a retirement one cycle after WB, so an access to it waits
until WB is empty as well.

Each core has machine-mode CSRs only. ``mhartid`` reads 0 in all three cores,
because any value that differs between the copies breaks lockstep.

Precise load faults
-------------------

The load fault register holds a fault from the cycle after the load's WB.
Until then an instruction that would take effect outside the register file
waits in EX, or does not take effect at all.

.. list-table:: Instructions behind a load
   :header-rows: 1
   :widths: 36 30 34

   * - Instruction
     - Takes effect
     - Behind a load
   * - Store (to DMEM or a control register)
     - at the end of its MEM cycle, where the request is sampled
     - waits in EX while a load is in MEM (M2 and W1 included) or WB
   * - CSR write, MRET
     - as it leaves EX
     - waits in EX while a load is in MEM or WB
   * - ``mac``, ``macwr``, ``macclr``
     - at the end of MEM
     - waits in EX while a load is in MEM
   * - Instruction that traps in EX, or an interrupt
     - as it leaves EX
     - not entered while a load is in MEM or WB, fetched again
   * - Load (DMEM or control register), ALU, branch, jump, MUL, CSR read
     - register write in WB only
     - goes on

A store leaves EX at the earliest in the cycle after the load's WB, in which the
registered fault cancels it before its request is registered. A ``mac`` leaves
EX at the earliest in the load's WB cycle, so it is in MEM together with the
registered fault, which cancels its accumulate. A trap found in EX behind a load
in MEM or WB is not entered. The instruction is sent back to fetch like a taken
branch, and it returns to EX five cycles after it left, when the older load has
either retired or taken its fault. Holding it in EX would make the hold depend
on the address adder, which already drives the data-memory request. A load of a
control register has no side effect, so it does not wait.

When the fault is taken, the instruction in WB writes no register and does not
retire, and the instructions in MEM and EX are cancelled. A younger load in MEM
may have presented its request in the load's WB cycle. If that request missed
its bank, DMEM keeps it, and the fault waits until the request is granted (the
read data are then dropped) or a resync flushes it. A store is never held behind
a faulting load, because it waits in EX for the load's check. ``mepc`` is the
load's PC, ``mcause`` 5 and ``mtval`` the load address. A handler can repair the
word and return to ``mepc`` to run the load again, or return to ``mepc`` + 4 to
skip it.

Voting and resync
=================

.. list-table:: Voted points
   :header-rows: 1
   :widths: 45 35 20

   * - Voted value
     - Place
     - Voters
   * - Register-file write (enable, index, data)
     - Each core, at WB
     - one a core
   * - Forwarded results (EX/MEM and MEM/WB)
     - Each core, before the forward multiplexer
     - one a core
   * - Fetch request and address
     - IMEM
     - one
   * - Data-memory request (valid, write, address, byte enables, write data)
     - DMEM
     - one

Each voter gives the bitwise majority and a mismatch flag, and reports which
copy disagreed. A voter raises its flag only where the voted value is used, so
bubbles with undefined data do not count. A DMEM request is voted once, in the
cycle in which DMEM takes it. A request that the cores present while DMEM holds
an older one is ignored and voted when it is presented again. Each voter
registers its own mismatch flag and minority vector. Its group (the three
voters of a core, the fields of the fetch request or of the DMEM request) ORs
the registered flags into one flag register in the next cycle, and the resync
controller merges the groups' flags in the cycle after that. The compare, the
OR within a group and the wire to the controller therefore each have a cycle of
their own, and the delay is harmless because the voted values are already
correct. This is the error-flag register of the simple self-recovering
structure in *The Study on Self-Recovering Fault-Tolerant Controller Design
Based on Hardening Token*, Section 2.4.

Accumulators and CSRs are not voted on each write, and neither is the write of
a pending corrected load value, which each core corrects from its own copy of
the same word. An upset there is caught when the value reaches a voted point,
and the resync then repairs it.

Resync sequence
---------------

Any registered mismatch starts the resync controller while CTRL.RUN is high. The
controller runs these steps:

#. It halts the cores. Each core registers the halt, which therefore takes
   effect one cycle after the controller enters the drain, and DMEM takes its
   flush from a voted register of the halt in the same cycle as the cores.
   Fetch stops, and the words in flight, the receive registers and the
   instruction buffers are emptied.
   Every instruction that has reached WB runs to completion, and so does every
   instruction in MEM except one whose request still waits for its grant or
   was ignored behind a held request. A load granted before the halt finishes
   its M2 and W1 cycles and retires. A ``mac`` in MEM adds its product in that
   cycle, so a product is counted once, before the copy. A store held in DMEM
   has already retired, and DMEM completes it. A sub-word write-back completes
   inside DMEM, a pending corrected load value is written, and a pending load
   access fault is taken. The instruction in EX and a waiting load are
   flushed, and DMEM drops a held load. A flushed instruction has changed
   nothing, because EX writes no state while the cores are halted and the
   flushed MEM instruction writes no accumulator. The oldest flushed
   instruction's PC becomes the restart PC.
#. Once each core that is not marked failed reports an empty pipeline under
   this halt, it votes the three restart PCs. It then copies 22 state items:
   x1 to x15, the two accumulators, and the CSRs in five packed items. One item a cycle is
   read at ``state_index`` into an item register in each core, and the three
   copies are registered beside the controller in the next cycle. They are
   voted in the cycle after that into one register for each core. The write
   command (``state_write`` and ``state_write_index``) leaves the controller in
   the same cycle and is registered in each core, so the voted item is written
   three cycles after its read. No wire between the cores and the controller
   then shares a cycle with the vote or with the decode of the controller's
   state, and an upset of one voted copy reaches only one core.
#. It restarts all three cores at the voted restart PC. The last item is
   written in this restart cycle, in which the cores fetch nothing. The cores
   still see their registered halt in this cycle, and DMEM its flush, which
   change nothing because the pipelines are empty.

Each core registers the halt in two flops with the same next state:
``halt_q`` for the pipeline and ``halt_read_q`` for the index select of read
port C, which starts the item read. The write strobe is held in two flops as
well: ``state_write_q`` for the register file and the accumulators and
``state_write_csr_q`` for the CSRs. All four carry the ``keep`` attribute.

A mismatch during the drain or the copy starts the sequence again from the
drain. The halt stays asserted, so the cores report their empty pipelines at
once. A drained report counts only once the halt has been seen by the cores,
because a core still reports the previous resync's empty pipeline in the cycle
after a restart. Interrupts wait until fetch restarts, and so do register fault
injections, as described in `Fault injection`_.

.. list-table:: Resync length in cycles
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Voter flag registered, OR of the group registered, then merged into
       the controller's state
     - 3
   * - Halt registered in the cores, then the drain, in which MEM and WB
       instructions retire, a granted load finishes M2 and W1, a held store
       is written and a pending corrected load value is written, until the
       empty pipeline is reported and seen
     - 3 to 9
   * - 22 state items read one a cycle, each written three cycles after its
       read
     - 24
   * - Restart cycle
     - 1
   * - Total, from the mismatch to the first cycle of fetch
     - 31 to 37

The specification's bound is 40 cycles, counted from the last mismatch, which
leaves a margin of 3 cycles. A mismatch during the copy restarts the sequence
with an empty pipeline, and fetch restarts 29 cycles after it. A store held
behind a sub-word write-back or an aged host request adds at most 4 cycles to
the drain, within the figure above. A memory clear can hold it longer, and the
bound is stated without bank conflicts.

Failed core
-----------

A permanent fault in one core makes the voters blame that core again soon after
each resync. The controller marks a core failed when it is in the minority of
either of these:

* two resyncs in a row, with no voted retirement seen while the controller is
  idle between them (a stuck PC bit gives this case)
* four resyncs that start within a window of 1,024 cycles, whether or not
  instructions retire between them (a stuck ALU result bit gives this case,
  because the instruction that trips the voter retires with the voted result)

The window opens with a resync that blames a core while no window is open, and
it closes 1,024 cycles after that resync starts. A resync that starts up to
1,023 cycles after the opening one is inside the window. Until the window closes
the controller counts, for each core, the resyncs that blame it. A mismatch
during the drain or the copy adds no count. The counts of all three cores clear
when the window closes, and the count of one core clears when that core is
marked or its mark is cleared.

When a core is marked, its status bit is set, ``irq_err`` can be raised, and the
mark is counted. The controller then ignores the voters of that core and any
flag that blames only a failed core, and it no longer waits for that core to
drain. The block runs on the two other copies, which still outvote the failed
one but can no longer correct a second upset. The host clears the mark through
STATUS, or resets the core domain.

The count and the window follow from the resync length. A resync repairs the
upset that started it, so independent upsets would have to hit one core four
times within 7.6 us to mark it. Four rather than two leaves a margin for two or
three upsets that happen to fall close together. A fault that trips at least
once in 341 cycles is marked within one window, since three intervals then fit
into 1,024 cycles. At that rate its resyncs of at least 31 cycles already take
at least 9% of the cycles. A rarer intermittent fault is repaired each time at a
lower cost, and ERR_RESYNC shows its rate. A fault that trips in every pass of a
short loop starts a resync every 42 to 52 cycles, so it is marked within about
200 cycles, after which the loop runs at full speed.

The resync controller keeps its sequence state, its failed marks, its history,
the window and the counts in voted state registers, which are three copies each
loaded from the majority of all three. This follows the triplicated token
register of the TMR-token structure in *The Study on Self-Recovering
Fault-Tolerant Controller Design Based on Hardening Token*, Chapter 3. The run
control of the cores is such a register as well. It loads CTRL.RUN only when
CTRL is written and otherwise holds its own majority.

The three copies of a voted register share one next state, so synthesis would
merge them into one flop and reduce the voter to a wire. Each voted register is
therefore a module of its own (``kdsp_tmr_reg``) whose hierarchy is kept
through synthesis, and its copies carry the ``keep`` attribute. The project's
cell count checks the synthesized netlist. It fails when a bit of a voted
register has fewer than three flops or when a voted output does not depend on
all three copies of its bit.

Fault injection
---------------

The host can flip a chosen bit of a chosen register (x1 to x15) in one core,
either once or on every write of that register, which models a stuck bit. A held
flip also applies to the voted writes of a resync, and the faulty copy is wrong
again after each resync. Where the restart instruction uses the register as a
load address, the core is marked on the second resync. Where the instruction
that uses it retires first, as an ALU instruction does, the core is marked on
the fourth resync within the window. The same holds where the program retires
instructions between two uses, because each use then starts a resync that
completes. The host can also write a memory word with chosen data and check bits
inverted. These commands exist so that voting, resync, failed-core marking,
scrubbing and error counting can be tested at the block's ports. Their register
fields are given in the Kozhikode-DSP interface specification.

The resync controller drives the injection command (ONCE, HOLD, register index
and bit) across the block to all three cores. Each core registers the command
beside its register file and decodes it from there, so a flip takes effect one
cycle after the controller issues it.

Residual risks
--------------

The shared memory datapath after the request voter is one copy. It contains the
held request, the bank arbiters, the SEC-DED encoders and the read-modify-write
merge of DMEM. An upset there that ends in a written word with valid check bits
is neither voted nor detected by the code, and the wrong word is later read as
good data. If your software must survive this case, keep checksums over
critical data.

The control registers, the stream engines and the host port are also one copy.
An upset in a stream engine corrupts or misplaces stream words. An upset of a
scrub or stream enable in CTRL holds until CTRL is next written. An upset of the
CTRL.RUN flop changes only what CTRL reads back, because the cores follow the
voted run control.

A core marked failed leaves the block unable to correct a second upset until
the host clears the mark or resets the core domain.

The resync controller keeps its sequence, failed marks, history, window, run
control and restart PC in voted registers. The flops in the table below are
single, and none of them is voted. The injection flops carry the command that
the host writes to FAULT_CORE, and the register file ignores a command whose
register index is 0. While FAULT_CORE.INDEX is 0, as after a reset, an upset of
any one injection flop therefore changes no register. After a fault-injection
test, write FAULT_CORE with INDEX 0 and CORE 3 to return the block to that
state. The review probe (``make -C tests/review``, case INJECT-IDLE) upsets
eight of these flops in turn while the workload runs with INDEX 0, and the
three cores stay alike with no resync. INDEX, BIT and CORE in the table are
the fields of FAULT_CORE.

.. list-table:: Single flops of the resync controller and of its host registers
   :header-rows: 1
   :widths: 22 16 44 18

   * - Flops
     - Output
     - Effect of one upset
     - Repair
   * - ``once_pending_q``
     - ``inject_once_a`` to ``inject_once_c``
     - Set: a one-time flip of BIT in register INDEX of core CORE, issued in
       the next cycle in which the controller is idle. Cleared: a flip that
       the host wrote during a resync is lost.
     - As an upset of that register, which a voter sees at its next use and
       the resync then rewrites
   * - ``once_q``, one for each core
     - ``inject_once_a`` to ``inject_once_c``, for one cycle
     - Set: the same one-time flip, in that core. Cleared: a flip that the
       host wrote is lost.
     - As above
   * - ``hold_q``, one for each core
     - ``inject_hold_a`` to ``inject_hold_c``
     - Set while the controller is idle: for one cycle, a write of register
       INDEX in that core has BIT inverted. Set during a resync: the bit stays
       set until the controller is idle again, so the copy can write register
       INDEX wrong in that core, and a second resync follows its first use.
       Cleared during a held-flip test: the stuck bit is absent for up to one
       resync.
     - The next resync. Because the second resync blames that core, the core
       is marked failed if the first one blamed it as well and nothing
       retired in between. The host then clears the mark.
   * - ``index_field_q``, ``bit_field_q``
     - ``inject_index``, ``inject_bit``
     - None while no flip is active. During a held flip, the flip moves to
       another register or bit for one cycle, or for the rest of a resync.
     - Loaded again from FAULT_CORE in every idle cycle
   * - ``start_q``
     - ``resync_start``
     - ERR_RESYNC bits 15:0 count one resync more, or miss one. Nothing else
       changes.
     - None. The count stays wrong until the host clears ERR_RESYNC.
   * - ``fail_set_q``
     - ``fail_set``
     - ERR_RESYNC bits 31:16 count one mark more, or miss one. STATUS and
       ``irq_err`` follow the voted marks and do not change.
     - None, as above
   * - ``read_a_q``, ``read_b_q``, ``read_c_q``
     - The item vote
     - During the copy, one copy of one item is wrong and is outvoted.
       Otherwise none.
     - The item vote
   * - ``write_a_q``, ``write_b_q``, ``write_c_q``
     - ``state_wdata_a`` to ``state_wdata_c``
     - During the copy, between the vote and the write, one core is given a
       wrong item. Otherwise none, because each is loaded again before it is
       written.
     - As an upset of that item in that core
   * - Host registers: INDEX, BIT, CORE and HOLD of FAULT_CORE
     - ``fault_index``, ``fault_bit``, ``fault_core``, and HOLD through
       ``fault_hold_q``
     - HOLD set while INDEX is not 0: a stuck bit in one core from then on,
       which marks that core failed after two to four resyncs, and the block
       runs on two copies. Any other field alone: none, but FAULT_CORE reads
       back the upset value.
     - A host write of FAULT_CORE
   * - Host registers: ``fault_once_pending_q``, ``fault_once_q``,
       ``fault_hold_q``
     - ``fault_once``, ``fault_hold``
     - As ``once_pending_q`` and ``hold_q``
     - As above
   * - Host registers: ``fail_clear_q``, one for each core
     - ``fail_clear``
     - Set: the core's mark, history and window count are cleared, as by a
       host clear through STATUS. A marked core that is still faulty is
       marked again after two to four resyncs and counted again, and
       ``irq_err`` can fall and rise again. For a core without a mark, only its
       count starts again.
     - The controller marks the core again
   * - Host registers: ``resync_start_q``, ``fail_set_q``
     - ERR_RESYNC counts
     - As ``start_q`` and ``fail_set_q``
     - As above

Each core registers the injection command beside its register file, and each
voter registers its mismatch flag and minority vector. These are single flops
too, but every core and every voter has its own. An upset of a core's copy of
the command acts on that core alone, like any other upset in it. A mismatch
flag that an upset sets starts a resync, which rewrites the same values and
costs its 31 to 37 cycles and one count in ERR_RESYNC. It blames a core only if
the minority vector beside it blames one too.

The item registers share one clock gate, whose enable comes from the voted
state. An upset of the gate's latch can only end a pulse early, or add an edge
in the first half of a cycle that follows one with the gate closed. No item
is waiting to be written in such a cycle, so no core is changed.

Memories
========

IMEM and DMEM are each four ``RM_IHPSG13_1P_256x48_c2_bm_bist`` banks behind the
wrapper ``kdsp_sram_bank``. Bits 31:0 of a bank word hold data and bits 38:32 a
Hsiao (39,32) SEC-DED code. Bits 47:39 are written 0 and masked. Address bits
11:10 select the bank and bits 9:2 the word. Each bank holds one contiguous
kilobyte. You can then keep the stream buffers and the cores' working data in
different banks. The BIST ports of the macros are tied off and ``A_DLY`` is
tied high. While ``scan_en`` is high, and around a core-domain reset as given
in `Clocks, resets and modes`_, ``A_MEN`` of all banks is held low.

Each bank's read word is captured at the end of the access cycle into flops
beside the bank, clocked through a clock gate that opens only after a read. The
gate replaces a load multiplexer after the macro's slow read.

Arbitration
-----------

Arbitration is done for each bank, one request a cycle. The host and the
scrubber of a memory share one side path and never request in the same
cycle. The host goes first on that path unless only the scrubber has aged.

.. list-table:: Bank priority, highest first
   :header-rows: 1
   :widths: 15 85

   * - Memory
     - Requesters
   * - IMEM
     - memory clear, an aged host or scrubber, fetch, host, scrubber
   * - DMEM
     - sub-word write-back and its two reserved cycles, memory clear, an aged
       host or scrubber, held core request, core, east stream, west stream,
       host, scrubber

A host request that has lost the bank for 8 cycles takes the next cycle ahead
of everything but a memory clear or a sub-word write-back, and the scrubber does
the same after 1,024 cycles, so neither can starve behind a loop or a stream.
In IMEM such a cycle blocks fetch for all banks. A fetch or core load that
loses a cycle stalls the three cores for one cycle. A stream engine absorbs a
lost cycle in its FIFO. Control-register accesses from the cores do not meet a
bank, and they go ahead of host register accesses.

Sub-word stores
---------------

A store of a byte or halfword is a read-modify-write. The bank reads the word at
the edge that ends the store's MEM cycle (edge E). DMEM captures it at E+1,
merges the new bytes into the raw word and registers the merged word at E+2. The
merge is encoded while a separate decoder finds the old word's syndrome. Because
the code is linear, a corrected bit in a kept byte is then inverted in the data,
and the syndrome is added to the check bits. The result equals the encoded merge
of the corrected word. The word is written back from that register at edge E+3,
so the bank's data-in and write enable come from flops through the bank's input
multiplexer alone. No other requester is granted that bank at E+1, E+2 or E+3. A
core load to that bank right behind the store therefore stalls the cores for
three cycles. A store to that bank is held, as a store that loses its bank, and
a store to another bank goes ahead without a stall. Two sub-word stores to
different banks can overlap, one stage apart. A correction of the old word is
counted. If the old word is uncorrectable, the merged word is written with check
bits 0 and 1 inverted. That pattern has even weight and keeps the word
uncorrectable, and the error is counted.

The read stage takes the store from the request voter's hold registers, which
hold the request that the banks sampled at the last edge, and from a registered
copy of the core grant. No register of the read-modify-write is loaded through
the arbiter in the cycle of the request.

A core request that is not granted is held in DMEM. The held request is a
requester of its own, ahead of a new core request, with a registered valid, so
no multiplexer lies between the request voter and the arbiter. DMEM ignores a
new core request while it holds one, and the cores see this from the
registered wait flag (``dmem_wait``) and present the request again. DMEM keeps
five copies of the wait flag: one for the arbiters, one for the hold registers
and one for each core. The copies share one next state and one reset, so they
are equal in every cycle, and they carry the ``keep`` attribute so that
synthesis does not merge them. An upset of a core's copy reaches only that
core and is overwritten at the next edge. A load
waits in M2 until it is granted. A store leaves MEM after its cycle whether or
not it is granted, and DMEM completes it. The respin's east-stream priority
uses this grant path, so the path exists and is tested in the base.

The core decides the range and the bank of a request from the low 14 bits of
the address sum and from a carry-free compare of the upper base bits, chosen by
the offset sign and the low carry. Neither waits for the full 32-bit add.

Scrubbers
---------

Each memory has a scrubber, which is off after reset. You enable it over the
host port once the memory holds valid words. A scrubber walks the 1,024 words of
its memory in order. It reads a word when the bank has no other requester, or
after waiting 1,024 cycles, and checks a local copy of it. A word with a
correctable error is written back corrected, unless another write to that word
was seen between the read and the write-back. A scrubber counts a corrected word
once and an uncorrectable word again on each pass.

The scrubber registers its grant and acts on it one edge later, and its request
drops in the cycle after a grant. On an idle memory a scrubber reads one word
every four ``clk`` cycles, so a pass takes 4,096 cycles, and each write-back
adds two. Its wait count also runs one edge behind, and the aged flag is masked
in the cycle after a grant, so the request still ages after exactly 1,024 lost
cycles.

The memory tells the scrubber, one edge after each write, whether its word was
written. It builds this from registered copies of the writers (the sampled core
request with the registered core grant, the read-modify-write stage after the
write-back, the registered west grant and address, the host's grant flop with
its held address, and any clear write). The scrubber reads a word at edge G and
can write it back at the earliest at G+4, and a write at any edge from G+1 to
one edge before the write-back is seen in time to cancel it. A clear write of
any index cancels the write-back, because a clear that starts after the read
covers every word before the scrubber gets the bank again.

A memory clear writes zero words with valid check bits into all four banks of
one memory, one word index a cycle, in 256 cycles. A DMEM clear waits for a
sub-word write-back in progress. All other requesters of the memory wait
during the clear.

SRAM timing
-----------

The slow Liberty gives read data 5.26 to 5.57 ns after the macro clock. Address
and data-in setup is negative (about -0.7 and -0.9 ns at middle slews), but
``A_MEN`` and ``A_WEN`` need about +0.3 ns, and up to +0.85 ns at slow slews.
Hold is about 0.85 ns on the address and 1.02 ns on data-in and mask at middle
slews (up to 1.25 ns), and about 0.4 ns at the fast corner. These figures rest
on the kit's Liberty models of the macro.

Streams
=======

West stream
-----------

The west engine registers each accepted word, encodes it on its way into a
four-entry FIFO and writes it into a ring buffer in DMEM set by base and length
registers. ``west_ready`` comes from a flop. It falls one cycle ahead of need,
because ``west_valid`` arrives too late in the cycle to be counted. It is low
while the FIFO or the ring, counting the words still in the engine, could not
take another word. Software reads the ring behind the engine's write index and
advances the read index.

A word that finds the FIFO empty and meets no bank conflict is written into the
bank two edges after its transfer, and the write index counts it one edge
later. A backlog left by earlier conflicts persists until ``west_valid`` drops,
and a word behind it waits for the words ahead of it.

A grant only sets a flag (``granted_q``), and the FIFO's read pointer catches
up with it in the next cycle by choosing between the pointer and its increment,
which is registered a cycle ahead.

East stream
-----------

The east engine starts a burst on a write to its start register, which gives a
first word and a count. It reads DMEM one word a cycle, corrects each word and
passes it through a four-entry FIFO to a port register, or straight to the port
register once the FIFO has run empty. ``east_valid`` and ``east_data`` come from
flops. The engine accepts the next start while a burst runs, so back-to-back
blocks leave without idle cycles. It issues a read only when the word is sure of
a place, counting the port register, the FIFO and the two words in flight
against five places.

A grant reaches the engine late in the cycle, so it only sets a flag
(``granted_q``), and the read address and the count of words left catch up in
the next cycle. The incremented address and the test of the count for zero are
registered beside them a cycle ahead, so that the flag selects the next
address, and the read request, through a multiplexer.

The sampled write of EAST_START raises ``east_start`` in the next cycle, one
cycle ahead of the stored copy of the register. The engine uses that cycle to
pass the first word of a fresh burst through the FIFO rather than the bypass.
The second word then stays behind it as a one-word reserve, and the first word
is still on the port four cycles after the edge that samples the store. A
single-port bank gives the east stream at most one word a cycle, so the reserve
grows only while ``east_ready`` is low. In the base, a core load that wins the
streamed bank costs the east stream one read. The reserve covers the first such
loss of a burst, and each later one leaves a one-cycle gap in ``east_valid``.

Latency bounds
--------------

The bounds hold without a bank conflict. Edge 0 is the edge at which the
transfer or the start register access is sampled.

.. list-table:: Latency bounds
   :header-rows: 1
   :widths: 24 56 10 10

   * - Bound
     - Path in the RTL
     - Limit
     - RTL
   * - West word readable by the cores
     - Input register at edge 0, FIFO at edge 1, bank write at edge 2, write
       index at edge 3. A load sampled at edge 3 reads the word.
     - 3
     - 3
   * - First east word leaves
     - Register access at edge 0, bank read at edge 1, word captured at edge
       2, FIFO at edge 3, port register at edge 4, taken at edge 5
     - 5
     - 5
   * - Resync completes
     - From the last mismatch, as in `Resync sequence`_
     - 40
     - 31 to 37

The testbench measures each bound at the ports. The west and east bounds are
timed from the edge at which a host access to WEST_WRITE or EAST_START is
sampled, as given in the Kozhikode-DSP interface specification, section Host
wait. The resync is timed between two core stores to CTRL, the first of which mismatches at the
request vote. Each store changes WEST_EN, so ``west_ready`` shows when the first
store and the first store after the restart reach MEM.

Host port
=========

The host port is an AHB-Lite slave on ``fab_clk``. Each transfer crosses into
the core domain as a request level through a two-flop synchronizer, with its
address and data held until acknowledged. The response returns the same way, so
the slave inserts wait states. The registers live in the core domain.

The crossing is a four-phase request and acknowledge handshake on levels, so
that either side returns to idle on its own reset. No reset reaches a flop on
the other clock. Each domain's synchronized reset crosses to the other side as
a level through a two-flop synchronizer, and the core side also reports when it
is ready to take a request. The core side copies each request into local
registers on arrival and completes it, and the held address and data carry no
reset. A request whose level falls before it completes, on a fabric reset,
still completes but is not acknowledged, and the core side takes the next
request only after that. ``irq_err`` and ``irq_evt`` are synchronized and
registered on ``fab_clk``.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 12 22 12 42

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Scan shift
     - Registers
   * - ``clk``
     - 7.407 ns
     - 0.22 and 0.05 ns
     - 40 ns
     - cores, memories, streams, resync, registers
   * - ``fab_clk``
     - 20 ns
     - 0.5 and 0.05 ns
     - 40 ns
     - AHB-Lite slave and its side of the crossing

In the ``shift`` mode both clocks have 0.5 ns of setup uncertainty. The two
clocks are asynchronous, and the host port's crossing is the only path between
them. Each maximum-delay constraint on the crossing is at most
7.407 ns. There is no divided or generated clock.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.407 ns, ``fab_clk`` 20 ns
   * - ``capture``
     - 1
     - 0
     - as in ``func``
   * - ``shift``
     - 1
     - 1
     - 40 ns on both clock pins

In ``capture`` and ``shift`` the tester holds ``rst_n`` and ``fab_rst_n`` high
and changes them only between patterns. The synchronizer bypass then carries
the pins to every register's reset at the speed of a static signal, and the
constraints time no path from them in those modes.

``fab_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. The fabric domain leaves reset at the second rising ``fab_clk``
edge after the pin rises.

``rst_n`` is sampled on ``clk`` through a two-flop synchronizer, when it falls
as well as when it rises. An asynchronous assertion would clear the registers
that drive the SRAM banks at any point of a cycle, and their outputs reach the
bank pins through the adders, voters and arbiters with different delays. A bank
could then sample a write enable that is still active with a partly cleared
address, and write a valid word with valid check bits to the wrong place. The
sampled request therefore first holds ``A_MEN`` of all eight banks low from a
flop without reset, and the core-domain reset follows one cycle later
(``kdsp_core_reset``). Once the banks are held, the reset is always asserted,
even if ``rst_n`` has risen again.

.. list-table:: Core-domain reset in ``clk`` edges
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Rising ``clk`` edge
   * - Last access sampled by a bank
     - third after ``rst_n`` falls
   * - Core domain enters reset, no bank access sampled
     - fourth after ``rst_n`` falls
   * - Core domain leaves reset, banks free again
     - third after ``rst_n`` rises

A core-domain reset therefore keeps every word of IMEM and DMEM. An access that
a bank samples up to the third edge completes, and a store, stream word or host
write that has not reached its bank by then is not done. ``clk`` must run while
``rst_n`` is low, and ``rst_n`` must stay low for at least four ``clk`` cycles,
so that the fabric side sees the reset. At power-up the core domain is in an
unknown state until the fourth ``clk`` edge, so the memory contents are
undefined until they are cleared or loaded.

With ``scan_mode`` high both synchronizers are bypassed and each reset comes
straight from its pin. What each reset alone does at the ports is given in the
Kozhikode-DSP interface specification.

All scan chains are full scan with mux flops. Chains 0 to 6 are on ``clk`` and
chain 7 on ``fab_clk``, so no chain changes clock and no lockup latch is
needed. Spare flops are in the chains, and no chain ends on the first stage of a
synchronizer. The chains are stitched in the flow, and the RTL ties
``scan_out`` to 0. Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper
``kdsp_clock_gate``, with the test enable on ``scan_en``. SRAMs, clock gates,
synchronizers (``kdsp_sync``) and reset synchronizers (``kdsp_reset_sync`` and
``kdsp_core_reset``) are each behind a wrapper module.

Floorplan
=========

First synthesis
---------------

The first synthesis run used OpenROAD-flow-scripts with the hierarchy kept and
the slow-corner library, once with ``MAC_LANES`` set to 2 and once with 1. Both
netlists are about twice the size of the plan. The one-lane count, 62,811
cells, is about 1.85 times the 34,000 cells that the plan aimed at, so the
plan's estimate was missed by that factor. One lane is the value nearest
34,000, and the floorplan is derived from the one-lane netlist. The planned
size was then corrected to the one-lane count, as given in `Planned size`_.

Most of the difference lies in the cores. The resync controller has also grown
beyond its planned 800 cells, because the registered item copy adds six 64-bit
registers (384 flops).

.. list-table:: Plan against the first synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan (estimate)
     - First synthesis
   * - Cells, buffers and ties aside, two lanes
     - 34,700
     - 69,933
   * - Cells with buffers and ties, two lanes
     - not estimated
     - 76,862
   * - Cells, buffers and ties aside, one lane
     - 30,800
     - 62,811
   * - Cells with buffers and ties, one lane
     - not estimated
     - 69,301
   * - Cells of one core with buffers and ties, one lane
     - 7,800 (9,100 with two lanes)
     - about 17,900 to 18,200
   * - Flops, one lane
     - about 6,000 (two lanes)
     - 6,989
   * - Cell area with scan flops, one lane
     - 725,400 um2 (two lanes)
     - 1,007,342 um2
   * - Core at 52% utilization
     - 2.49 mm2
     - 3.03 mm2

Planned size
------------

The first estimate is corrected to 67,000 cells at ``MAC_LANES = 1``, buffers
and tie cells aside. The figure is the unit-by-unit count of the one-lane
netlist that the outline was sized from (run18, commit b63acac), rounded to
hundreds, so it describes the design as written rather than a new estimate.
`make cells` holds every netlist to 67,000 within 10% (60,300 to 73,700).

.. list-table:: Planned size by unit, one lane
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - First estimate
     - Synthesized (run18)
     - Planned
   * - Each core (three)
     - 7,800
     - 17,247 to 17,341
     - 17,300
   * - Data memory with scrubber
     - 1,900
     - 5,605
     - 5,600
   * - Host port
     - 2,000
     - 3,003
     - 3,000
   * - Instruction memory with scrubber
     - 1,100
     - 2,042
     - 2,000
   * - West stream engine
     - 800
     - 1,579
     - 1,600
   * - East stream engine
     - 800
     - 1,458
     - 1,500
   * - Resync controller
     - 800
     - 1,457
     - 1,500
   * - Reset synchronizers and top level
     - not estimated
     - 24
     - 0
   * - Total
     - 30,800
     - 67,082
     - 67,000

A core is 2.2 times its estimate, and the cores hold 77% of the cells. Four
causes account for most of it:

- The kit has no full-adder or half-adder cell, so every adder bit of the
  multiplier's carry-save array, the accumulators, the ALU and the address
  adders is built from XOR, XNOR and AND-OR gates. One core holds 1,162 XOR
  and XNOR cells and 4,929 AND-OR-invert cells.
- The CSRs carry two 64-bit counters (``mcycle`` and ``minstret``), each with
  its incrementer and its own clock gate.
- Pipeline control was estimated at 600 cells for the registers alone. The
  stall, flush, forwarding and resync paths add the enables and selects of
  every pipeline register. Each core holds 1,873 flops.
- Synthesis maps for delay against the 7.407 ns period, which duplicates logic
  on critical cones (the area script of ABC, chosen because it gave faster
  logic on this kit).

The memories, streams and host port are larger for the same reasons, and the
resync controller's registered item copy adds six 64-bit registers (384
flops). Buffers (7,111 in run18's netlist) and tie cells are counted apart,
since the floorplan stage removes the synthesis buffers and the repairs add
their own.

Size
----

The outline was sized once, from the one-lane netlist of run18 (commit
b63acac), and is fixed in the flow settings (``DIE_WIDTH`` and
``DIE_HEIGHT``). A timing change to the RTL therefore does not move the outline.
The floorplan stage reports the starting utilization of the netlist that it is
given, and the placed-design check fails when it lies more than two points from
52%.

.. list-table:: Area at the floorplan, run18's netlist
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area
   * - Cells as synthesized, buffers removed
     - 984,265 um2
   * - Cells, with each of the 8,062 flops at its scan twin
     - 1,101,286 um2
   * - 8 SRAM macros at 596.48 x 118.78 um
     - 566,799 um2
   * - Cells and macros
     - 1,668,085 um2
   * - Core needed at 52% utilization
     - 3,207,857 um2

Utilization is counted as cells and macros over the core. The die is a 1.6:1
rectangle with its long side east-west. The core is 20 um inside it, rounded up
to whole sites and rows, which gives 20.16 um east-west and 22.68 um
north-south. With a die height H, the core is (1.6 H - 40.32) x (H - 45.36) um,
and setting this to 3,207,857 um2 gives the outline below once the core is
rounded up to whole sites (0.48 um) and rows (3.78 um).

.. list-table:: Outline
   :header-rows: 1
   :widths: 20 50 30

   * - Item
     - Width x height
     - Area
   * - Die
     - 2,322.24 x 1,451.52 um (1.600:1)
     - 3.371 mm2
   * - Core
     - 2,281.92 x 1,406.16 um
     - 3.209 mm2

Memory blocks
-------------

An SRAM macro is 596.48 um wide and 118.78 um high, with all its pins on one
long edge on Metal2. It blocks Metal1 to Metal4, and Metal5 runs east-west, so
no signal can cross a macro north-south. The macros therefore sit along the
north and south edges, never rotated, with their pins facing the core area.
IMEM banks are placed in R0 and DMEM banks in MX.

IMEM is a block of two rows of two banks, centered on the north edge. Both rows
face south. The row on the edge drives a 60 um channel between the rows, which
holds that row's capture flops and drivers, and the channel drains south
through a 160 um gap between the two banks of the inner row. An exclusive
placement region over the channel takes only the flops and tie cells on nets
of one outer bank alone. Without it the channel also held host-port, DMEM and
other IMEM logic, and the global route after the clock tree took nets across
the banks. With the gates in front of the banks' inputs in the region as
well, the logic ahead of them was strung along the channel's mouths. DMEM is the same
block mirrored on the south edge. A trial global route with an 80 um gap took
about 30 nets a column straight across the inner banks, where no layer is free
north-south, and left 2,223 overflows. The gap holds logic at 30% density at
most, so that routes keep their way through.

The global router divides the die into cells of 7.2 um (15 Metal2 pitches)
from its origin, and it takes a grid cell that a bank covers in part as
blocked. Each bank's pin edge therefore lies 0.8 um inside a grid cell, so that
the cell that holds the pins is mostly outside the bank. The banks move away
from the core's edge by up to one grid cell for this.

.. list-table:: Memory block size
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - Block width 1,352.96 um
     - 2 x 596.48 + 160 um gap
   * - DMEM rows at y = 26.02 and 206.02 um
     - Pin edges at 144.80 and 324.80 um (20 and 45 grid cells, + 0.8 um),
       60 um channel or more between the rows
   * - IMEM rows at y = 1,309.60 and 1,129.60 um
     - Pin edges 0.8 um below the grid lines at 1,310.40 and 1,130.40 um
   * - Band between the blocks 804.80 um
     - From the top of DMEM at y = 324.80 um to the bottom of IMEM at
       y = 1,129.60 um
   * - Corner beside a block, about 464 x 302 um
     - (2,281.44 - 1,352.96) / 2 wide

Core regions
------------

The band between the memory blocks spans the full core width. It holds the
three cores in exclusive placement regions, ``u_core_a``, ``u_core_b`` and
``u_core_c`` from west to east. The regions must be at least 20 um apart, so
that one particle strike or one local defect cannot reach two copies. The
floorplan spaces them 28 um apart to leave room for legalization at the region
edges, and closes those channels to the global placer with soft blockages. The
legalizer and timing repair can still use them.

A strip of 88 um between DMEM and the regions holds the request voter, the
arbiters, the read-modify-write logic and the scrubber. A strip of 100 um below
IMEM holds the fetch voter, IMEM's arbitration and the resync controller. With
strips of 50 um, the global placer packed these units into the strips and the
channels beyond their capacity, and legalization then moved about 4,000 cells
by more than 40 um. With strips of 80 and 60 um, the legalization after the
clock tree still moved strip cells up to 270 um along the strips. With a north
strip of 72 um, the global route after the tree overflowed most in that strip,
on the buses of the resync controller, IMEM and the fetch voters.

Timing repair buffers the buses between the memories and the three cores along
the strips. In run13 the middle of both strips held 55 to 70% of its area after
global placement and 90 to 110% after repair, and legalization after the tree
then moved the IMEM scrubber's gates 150 to 250 um to either side of the full
area. The placement stage therefore reserves 40% of each strip between the
ends of its memory block during global placement, with unconnected fixed
cells that it removes before anything else is placed (``STRIP_RESERVE``). The
strips' ends, the north-west corner and the gap stay open to the displaced
logic. A placement blockage cannot serve, since the global placer takes the
blocked area of every blockage off each fence's area as well. The global
placer's target density is 0.65: the fenced cores fill 57% of their regions at
global placement and 71% after the tree, and with a target of 0.70 the repairs
took 40 x 25 um bins inside the regions to 100 to 126%.

.. list-table:: Core regions
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - Region width 741.60 um
     - (2,281.44 - 2 x 28) / 3, rounded down to whole sites
   * - Space between regions 28.32 um
     - ``u_core_b`` centered in the core, the others at the core edges
   * - Region height 612.36 um
     - The band less 91.00 um above DMEM and 101.44 um below IMEM, at row
       boundaries
   * - Region area 454,126 um2
     - 741.60 x 612.36
   * - One core's cells, about 300,000 um2
     - With scan flops and ties, before timing repair
   * - Local utilization about 66%
     - 300,000 / 454,126, before timing repair

The shared logic sits outside the core regions. The host port is guided into
the north-east corner near its pins, the west engine into the south-west corner
and the east engine into the south-east corner. The global placer subtracts
the blocked part of every placement blockage (57,965 um2 for the channels and
the gaps) from each region's area, so each stream engine's region is sized to
its cells with scan flops at 60% density plus that area, on the die edge
beside its pins (348.48 x 302.40 um and 342.24 x 302.40 um). The rest of each
corner stays free for DMEM's logic. The memory units, with the fetch and
request voters, and the resync controller have no region of their own.

Pins
----

The AHB-Lite pins are on the north edge, east of the IMEM block. The west stream
pins are on the west edge and the east stream pins on the east edge, both in
the lower half near their engines. The clock, reset, scan and interrupt pins are
on the south edge beside the DMEM block. Signal pins use Metal3 on the west and
east edges and Metal2 or Metal4 on the north and south edges.

.. list-table:: Pin count by edge
   :header-rows: 1
   :widths: 15 70 15

   * - Edge
     - Ports
     - Pins
   * - North
     - AHB-Lite, 54 inputs and 34 outputs
     - 88
   * - West
     - ``west_valid``, ``west_data``, ``west_ready``
     - 34
   * - East
     - ``east_valid``, ``east_data``, ``east_ready``
     - 34
   * - South
     - 2 clocks, 2 resets, 2 scan controls, 16 scan data, 2 interrupts
     - 24

The north pins are placed on the 432 um of the north edge east of the IMEM
block, which holds the 88 pins even at a pitch of 4 um.

Power grid
----------

The grid has Metal1 followpins, Metal5 horizontal straps and TopMetal1 vertical
straps. Over the SRAMs, the Metal5 straps cross the macros' Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) in a macro grid. The block's supply pins
are the TopMetal1 straps. Signals route on Metal1 to Metal5 only.

The static drop must stay within 3% of the supply on each rail. The sign-off
analysis feeds each rail only where the chip's TopMetal2 straps cross the
block's TopMetal1 straps, taken at a pitch of 75.6 um, because feeding all
straps along its length shows almost no drop. The block is one flat level, so
the specification's 3% is not shared out further inside it.

Spare cells
-----------

The base carries spare cells of 2 to 3% of the cell area, which is about 20,100
to 30,200 um2 at the 1,007,342 um2 of the one-lane netlist. They are a mix of
small gates, placed after global placement so that every register has one within
75 um, with inputs tied, and flops on ``clk`` and on ``fab_clk`` that sit on
clock-tree leaves and in the scan chains.

Clocking
========

The clock trees are built by ``flow/clock_tree.tcl`` from the floorplan, not by
the tree builder of the flow. ``clk`` has one root buffer at its south pin and a
trunk with three branches across the middle band (west, centre and east). Each
branch feeds one root for each region beside it: the three core fences, the
west and east stream corners, the host corner, the two memory channels, and the
logic north and south of the cores. Below the region roots, registers and SRAM
clock pins are grouped into leaf clusters of at most 8, because of the
library's fanout limit, and a cluster never holds cells of two fences. Every
region is planned to the same depth, and a clock gate stands at the level that
its own subtree gives it, so that every register of ``clk`` sees the same
number of stages (nine). Buffers are sized to their load, and each level is
then balanced by resizing on wire values of Metal4. There are no delay-buffer
chains.

The SRAM clock pins are balanced with the registers. An early SRAM clock would
help only the read path, which has slack, and would cost the request and
fetch-address paths that end on ``A_MEN`` and ``A_WEN``. Hold buffers go on the
SRAM inputs, on branches off the critical paths. ``fab_clk`` has a tree of its
own from its south pin to the host port at the north-east, whose region also
holds the fabric reset synchronizer. ``make clock-report`` reports insertion
and skew for registers, clock gates and SRAM pins apart, and the share of the
insertion that all registers have in common.

Timing budget
=============

The rows below are estimates at the slow corner with a 5% derate, 0.22 ns
uncertainty and scan flops (0.5 ns clock to output, 0.3 ns setup). Gates are
0.25 to 0.55 ns, buffered wire is 0.6 ns a millimetre, the peer wire between two
cores is 0.65 mm (0.39 ns) and the fan-out wire from a bank to the far core is
0.9 mm (0.54 ns). Each estimate includes uncertainty and setup, and the slack is
the 7.407 ns period minus the estimate.

.. list-table:: Timing budget of ``clk`` (estimate)
   :header-rows: 1
   :widths: 70 15 15

   * - Path
     - Estimate
     - Slack
   * - EX/MEM result, peer wire, vote, four-input forward multiplexer, 32-bit
       ALU, EX/MEM
     - 4.9 ns
     - 2.5 ns
   * - Forward, Booth selection and three carry-save levels (EX half of the
       multiplier)
     - 5.9 ns
     - 1.5 ns
   * - Three carry-save rows, last 3:2 level, 40-bit accumulate (MEM half)
     - 6.7 ns
     - 0.7 ns
   * - PC, increment, next-PC multiplexer, fetch voter, bank select, IMEM
       ``A_MEN``
     - 4.8 ns
     - 2.6 ns
   * - IMEM clock to read data, capture flop beside the bank
     - 6.4 ns
     - 1.0 ns
   * - Capture, bank select, fan-out to the far core, receive register
     - 2.5 ns
     - 4.9 ns
   * - Receive register or buffer head, decode of the raw word, register
       read, ID bypass
     - 2.5 ns
     - 4.9 ns
   * - Receive register or buffer head, syndrome, hold of ID and the buffer
       entry
     - 3.9 ns
     - 3.5 ns
   * - Raw ID fields, hazard compare, stall to ID/EX
     - 3.0 ns
     - 4.4 ns
   * - Forward, low address add and range compare, request register in
       EX/MEM
     - 4.1 ns
     - 3.3 ns
   * - Request register, wire to DMEM, request voter, bank decode,
       arbitration with the held request as a requester of its own, DMEM
       ``A_MEN`` and ``A_WEN`` (also the host, west and east grant registers)
     - 6.1 ns
     - 1.3 ns
   * - Load capture, bank select, wire to the far core, receive register (W1)
     - 3.1 ns
     - 4.3 ns
   * - Receive register, alignment, peer wire, WB vote, register write and ID
       bypass
     - 4.9 ns
     - 2.5 ns
   * - Receive register, syndrome, cancel of the register-file row enables
       and of the ID write bypass
     - 4.6 ns
     - 2.8 ns
   * - Receive register, correction into the pending register
     - 5.4 ns
     - 2.0 ns
   * - Resync item index, wire to the far core, register-file or CSR read,
       item select, item register in the core
     - 4.7 ns
     - 2.7 ns
   * - Item register in the core, wire to the controller, item register
       beside the controller
     - 1.9 ns
     - 5.5 ns
   * - Controller state, vote, write index and strobe, wire to the far core,
       command register in the core
     - 3.1 ns
     - 4.3 ns
   * - Command register and voted item, register-file write port and row
       enable
     - 4.0 ns
     - 3.4 ns
   * - Read-modify-write capture, wire to the merge logic, syndrome beside
       the encoder of the raw merge, correction of data and check bits,
       merged-word register
     - 5.0 ns
     - 2.4 ns
   * - Merged-word register, wire to the bank, input multiplexer, data-in
     - 0.8 ns
     - 6.6 ns

The receive register row holds only the bank select and the wire, so decode,
the checker and the hazard compare start from a register in the core. The
placed layout puts the far core up to 1.2 mm from a bank, which adds 0.2 ns to
that row.

The IMEM read row, for example, is 5.45 ns from the macro clock to read data,
0.27 ns of derate on it, 0.15 ns of local wire, 0.3 ns setup and 0.22 ns
uncertainty. The read-modify-write was first planned as one row from the
capture flops to data-in, with the write-back at E+2. Placed, the wires from
the capture flops to the shared merge logic and back to the far bank made it
miss by 5.8 ns, so the merged word is now registered and written one edge
later, and the wire is split across two cycles. Its two rows take the logic
from the synthesized netlist without wires (4.3 ns and 0.1 ns with setup and
uncertainty) and add 1.2 mm of wire, the width of two banks, to each.

The resync rows assume 0.9 mm of wire between the controller and the far core.
The vote of a resync item has a cycle of its own between two registers beside
the controller and needs no row. The rows of the request, receive and resync
registers take the request and load wires as 1.2 mm between a bank and the far
core, and the peer wire as 1.5 mm, as placed. The request row is 4.9 to 7.4 ns
over the gate range and is the tightest path at the memory boundary. It
closes at the slow end of the range only if the request voter and arbiter are
placed beside the DMEM banks.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 24 18 30

   * - Ports
     - External delay
     - Clock period
     - Left inside, after uncertainty
   * - West stream
     - 3.0 ns in and out
     - 7.407 ns
     - 4.19 ns
   * - East stream
     - 3.3 ns in and out
     - 7.407 ns
     - 3.89 ns
   * - AHB-Lite
     - 10 ns in and out
     - 20 ns
     - 9.5 ns
   * - South edge on ``clk``
     - 3.7 ns
     - 7.407 ns
     - 3.49 ns
   * - South edge on ``fab_clk``
     - 3.7 ns
     - 20 ns
     - 15.8 ns

``west_ready``, ``east_valid`` and ``east_data`` come from flops, and the west
inputs go into a plain input register. Each stream path is then a flop, a buffer
chain and the wire to its pin. ``east_ready`` is the exception, because it
also steers the load of the east port register in the same cycle.

Respin
======

The respin changes Metal1 and above only. No cell is added, moved or resized,
and new logic uses the spare cells. Each change is a script on the base's routed
database, proved equivalent and signed off at the same targets, and a layer
comparison shows the respin identical to the base below Metal1. Both revisions
ship.

The respin makes two changes:

#. The east stream wins every bank conflict with a core load, and each lost
   cycle stalls the three cores for one cycle. Gapless downlink framing awaits
   the customer's approval, so the base keeps core priority. The DMEM arbiter
   keeps its east-versus-core decision in a small, separate logic cone for this
   change.
#. A sticky flag for uncorrectable words found by a scrubber is added to STATUS
   bit 11, with IRQ_EN bit 11 enabling it onto ``irq_err``. Both bits are
   reserved and read 0 in the base.

The bounds of both revisions are given in the Kozhikode-DSP interface
specification.
