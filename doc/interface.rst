=====================================
Kozhikode-DSP interface specification
=====================================

Kozhikode-DSP meets the payload processor on four edges. Samples enter on the
west stream and leave on the east stream, both on the core clock ``clk``. A host
on the fabric clock ``fab_clk`` reaches the memories and the control registers
over AHB-Lite on the north edge. Clocks, resets, scan and the two interrupts are
on the south edge. The function behind these ports is given in the
Kozhikode-DSP specification.

Ports
=====

The budget is the external input or output delay against the named clock. All
ports also have a minimum delay of 0 ns.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 19 6 7 11 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 135 MHz (7.407 ns)
   * - ``fab_clk``
     - in
     - 1
     -
     -
     - Fabric clock, 50 MHz (20 ns), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 3.7 ns
     - Core-domain reset, active low, sampled on ``clk``
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - 3.7 ns
     - Fabric-domain reset, active low, asserted asynchronously
   * - ``scan_mode``
     - in
     - 1
     - ``clk``
     - 3.7 ns
     - High in the ``capture`` and ``shift`` modes, bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 3.7 ns
     - Scan shift enable, test enable of the clock gates, holds all SRAMs
       disabled
   * - ``scan_in[7:0]``
     - in
     - 8
     - chain
     - 3.7 ns
     - Scan chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``fab_clk``
   * - ``scan_out[7:0]``
     - out
     - 8
     - chain
     - 3.7 ns
     - Scan chain outputs, without function in the ``func`` mode
   * - ``irq_err``
     - out
     - 1
     - ``fab_clk``
     - 3.7 ns
     - Error interrupt, high while an enabled error bit of STATUS is set
   * - ``irq_evt``
     - out
     - 1
     - ``fab_clk``
     - 3.7 ns
     - Event interrupt, high while an enabled event bit of STATUS is set
   * - ``west_valid``
     - in
     - 1
     - ``clk``
     - 3.0 ns
     - West word offered
   * - ``west_data[31:0]``
     - in
     - 32
     - ``clk``
     - 3.0 ns
     - West I/Q word
   * - ``west_ready``
     - out
     - 1
     - ``clk``
     - 3.0 ns
     - West word taken at an edge where ``west_valid`` is also high
   * - ``east_valid``
     - out
     - 1
     - ``clk``
     - 3.3 ns
     - East word offered
   * - ``east_data[31:0]``
     - out
     - 32
     - ``clk``
     - 3.3 ns
     - East I/Q word
   * - ``east_ready``
     - in
     - 1
     - ``clk``
     - 3.3 ns
     - East word taken at an edge where ``east_valid`` is also high
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - 10 ns
     - AHB-Lite slave select
   * - ``ahb_haddr[13:0]``
     - in
     - 14
     - ``fab_clk``
     - 10 ns
     - Byte address in the block's memory map
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - ``fab_clk``
     - 10 ns
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - 10 ns
     - High for a write
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - ``fab_clk``
     - 10 ns
     - Transfer size, only 2 (word) is served
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - ``fab_clk``
     - 10 ns
     - Write data, held by the master through the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - 10 ns
     - Bus ready, the previous transfer has ended
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - ``fab_clk``
     - 10 ns
     - Read data, valid in the cycle where ``ahb_hreadyout`` is high
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - 10 ns
     - Low while the slave inserts wait states
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - 10 ns
     - High for ERROR

The drivers and loads assumed at the pins are ``sg13g2_buf_2`` and 5 fF on the
west stream, ``sg13g2_buf_4`` and 30 fF on the east stream, ``sg13g2_buf_4``
and 20 fF on AHB-Lite, ``sg13g2_buf_4`` and 15 fF on the south edge, and
``sg13g2_buf_8`` on the clock pins.

Streams
-------

Both streams are valid/ready ports on ``clk``. A word moves at an edge where
valid and ready are both high. ``west_ready``, ``east_valid`` and ``east_data``
come straight from flops. Once ``east_valid`` is high it stays high with the
same ``east_data`` until the word is taken, unless the core domain is reset.
The west source may withdraw a word before it is taken.

``west_ready`` is low while the core domain is in reset, while CTRL.WEST_EN is
low, while WEST_LENGTH is outside 2 to 1,024, and while the west FIFO or the
ring could not take another word. It falls one cycle before the last place is
used, so that a word offered in any cycle with ``west_ready`` high is always
taken. ``east_valid`` is low while the core domain is in reset. While
CTRL.EAST_EN is low no new word is offered, and a word that was already offered
when it was cleared stays valid until it is taken.

AHB-Lite
--------

The host port is an AHB-Lite slave. A transfer starts at a ``fab_clk`` edge
where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY
transfers get a zero-wait OKAY response. The slave then inserts wait states
until the core domain has served the transfer, and ends it with OKAY. Read data
are corrected by the host port's decoder.

A transfer ends with the two-cycle ERROR response, and a write changes nothing,
when any of these holds:

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0.
* The address is at or above 0x2100.
* The fabric side sees the core domain in reset.

Memory map
==========

The cores and the host see the same map. The host's address is
``ahb_haddr[13:0]``.

.. list-table:: Memory map
   :header-rows: 1
   :widths: 18 18 36 28

   * - Range
     - Target
     - Core
     - Host
   * - 0x0000 to 0x0FFF
     - IMEM
     - Fetch only, a load or store is an access fault
     - Word read and write
   * - 0x1000 to 0x1FFF
     - DMEM
     - Load and store of bytes, halfwords and words
     - Word read and write
   * - 0x2000 to 0x20FF
     - Control registers
     - Word load and store only, a sub-word access is an access fault
     - Word read and write
   * - 0x2100 and above
     - none
     - Access fault
     - ERROR

In both memories, address bits 11:10 select the bank and bits 9:2 the word. A
memory word holds the data in bits 31:0 and the check bits in bits 38:32. The
check bits are a Hsiao (39,32) code. Check bit i is the even parity of the data
bits selected by row i below. A zero word has zero check bits.

.. list-table:: Check-bit rows
   :header-rows: 1
   :widths: 30 70

   * - Check bit
     - Data mask
   * - 0 (bit 32)
     - 0x0000_1FFF
   * - 1 (bit 33)
     - 0x007F_E007
   * - 2 (bit 34)
     - 0x1F81_E078
   * - 3 (bit 35)
     - 0xE38E_2388
   * - 4 (bit 36)
     - 0x6CB2_4C91
   * - 5 (bit 37)
     - 0xB554_9522
   * - 6 (bit 38)
     - 0xDA69_1A44

Each data bit is in three rows, and no two data bits share all three. A
syndrome of weight one is a check-bit error, and a syndrome equal to a data
bit's column flips that bit. Any other nonzero syndrome is uncorrectable, and
the raw data are then passed on.

Control registers
=================

The registers are at offsets from 0x2000. Both the cores and the host reach
them with word accesses. Offsets in the range that no register uses read 0, and
writes to them are ignored without an error. Fields not listed read 0 and
ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 16 17 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - RO
     - 0x4B44_0101
     - Identification and ``MAC_LANES``
   * - 0x04
     - CTRL
     - RW
     - 0
     - Run, scrub and stream enables
   * - 0x08
     - STATUS
     - RW1C
     - 0
     - Events, errors and failed cores
   * - 0x0C
     - IRQ_EN
     - RW
     - 0
     - Enables of STATUS onto the interrupt pins
   * - 0x10
     - CORE_IRQ_EN
     - RW
     - 0
     - Enables of STATUS onto the cores' external interrupt
   * - 0x14
     - ERR_IMEM
     - RO, write clears
     - 0
     - IMEM error counters
   * - 0x18
     - ERR_DMEM
     - RO, write clears
     - 0
     - DMEM error counters
   * - 0x1C
     - ERR_RESYNC
     - RO, write clears
     - 0
     - Resync and failed-core counters
   * - 0x20
     - FAULT_CORE
     - RW
     - 0
     - Register fault injection
   * - 0x24
     - INJECT_ADDR
     - RW
     - 0
     - Address of a memory word to inject
   * - 0x28
     - INJECT_DATA
     - RW
     - 0
     - Data of that word
   * - 0x2C
     - INJECT_FLIP
     - RW
     - 0
     - Data bits to invert
   * - 0x30
     - INJECT_CHECK
     - RW, write starts
     - 0
     - Check bits to invert, starts the injection
   * - 0x34
     - MEM_CLEAR
     - WO, reads busy
     - 0
     - Memory clear and its busy flags
   * - 0x40
     - WEST_BASE
     - RW
     - 0
     - First DMEM word of the west ring
   * - 0x44
     - WEST_LENGTH
     - RW
     - 0
     - Length of the west ring
   * - 0x48
     - WEST_WRITE
     - RO
     - 0
     - Next ring index the engine writes
   * - 0x4C
     - WEST_READ
     - RW
     - 0
     - Next ring index software reads
   * - 0x50
     - EAST_START
     - RW, write starts
     - 0
     - Starts or queues an east burst
   * - 0x54
     - EAST_STATUS
     - RO
     - 0
     - East engine state
   * - 0x58
     - MAILBOX0
     - RW
     - 0
     - Scratch, a core write sets STATUS.MAILBOX
   * - 0x5C
     - MAILBOX1
     - RW
     - 0
     - Scratch

ID reads 0x4B44_0102 when the block is built with
``MAC_LANES`` set to 2. The respin reads REVISION 0x02, as given in
`Respin`_.

A core store to a register takes effect one edge after the store's request is
sampled.

ID (0x00)
---------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Value
     - Meaning
   * - 31:16
     - MAGIC
     - 0x4B44
     - Fixed
   * - 15:8
     - REVISION
     - 0x01
     - Revision of the register map
   * - 3:0
     - MAC_LANES
     - 1
     - MAC lanes in each core

CTRL (0x04)
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bit
     - Field
     - Reset
     - Meaning
   * - 0
     - RUN
     - 0
     - High runs the three cores, from PC 0x0000 after it rises. Low holds
       them with PC 0, CSRs at their reset values and accumulators 0, and
       keeps the register files.
   * - 1
     - IMEM_SCRUB_EN
     - 0
     - Enables the IMEM scrubber
   * - 2
     - DMEM_SCRUB_EN
     - 0
     - Enables the DMEM scrubber
   * - 3
     - WEST_EN
     - 0
     - Enables the west engine's input
   * - 4
     - EAST_EN
     - 0
     - Enables the east port

The cores follow voted run registers in the resync controller, not the CTRL
flop of bit 0. A write of CTRL loads bit 0 into them, and between writes they
hold their majority. Bit 0 reads the CTRL flop, so an upset of that flop changes
only the readback. To avoid copying such an upset into the run registers, write
bit 0 with the intended run state rather than the value read back.

STATUS, IRQ_EN and CORE_IRQ_EN (0x08, 0x0C, 0x10)
-------------------------------------------------

STATUS bits other than 1 to 3 are sticky. Hardware sets them and you clear them
by writing 1. A bit that is set and cleared in the same cycle stays set. Bits 1
to 3 show the resync controller's failed marks, and writing 1 to one of them
clears that mark. The controller marks a core that its voters keep blaming,
whether or not instructions retire between the resyncs, by the rules of the
Kozhikode-DSP specification, section Failed core. IRQ_EN and CORE_IRQ_EN use the
same bit positions and reset to 0.

``irq_err`` is the OR of STATUS and IRQ_EN over the error bits, and ``irq_evt``
over the event bits. The cores' external interrupt (``mip.MEIP``) is the OR of
STATUS and CORE_IRQ_EN over all bits. The interrupt pins follow a change of
STATUS or IRQ_EN within one ``clk`` cycle and four ``fab_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 7 15 9 69

   * - Bit
     - Field
     - Kind
     - Set when
   * - 0
     - RESYNC
     - event
     - A resync restarted the cores
   * - 1
     - FAIL_A
     - error
     - The resync controller marked core A failed
   * - 2
     - FAIL_B
     - error
     - The resync controller marked core B failed
   * - 3
     - FAIL_C
     - error
     - The resync controller marked core C failed
   * - 4
     - IMEM_CE
     - event
     - An IMEM word was corrected by a fetch (majority of the three cores'
       checkers), a host read or the scrubber
   * - 5
     - IMEM_UE
     - error
     - An IMEM word was uncorrectable, from the same sources
   * - 6
     - DMEM_CE
     - event
     - A DMEM word was corrected by a load (majority of the three cores'
       checkers), the read of a sub-word store, an east read, a host read or
       the scrubber
   * - 7
     - DMEM_UE
     - error
     - A DMEM word was uncorrectable, from the same sources
   * - 8
     - EAST_DONE
     - event
     - An east burst sent its last word
   * - 9
     - WEST_FULL
     - event
     - The west ring became full
   * - 10
     - EAST_OVERRUN
     - error
     - An EAST_START write was dropped
   * - 11
     - reserved
     - error
     - Reads 0 and ignores writes in the base. In the respin it is SCRUB_UE,
       as given in `Scrubber uncorrectable flag`_.
   * - 12
     - MAILBOX
     - event
     - A core wrote MAILBOX0 (a host write does not set it)

Error counters (0x14, 0x18, 0x1C)
---------------------------------

Each counter saturates at 0xFFFF. A write of any value to the register clears
both of its counters, and events in the cycle of the clear are kept. Events from
different sources in one cycle add. A word that a host read finds corrected or
uncorrectable is counted, and its STATUS bit set, two ``clk`` edges after the
host port registers the read data, which is before the read's AHB-Lite transfer
ends.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Counts
   * - ERR_IMEM
     - 15:0
     - Corrected IMEM words, from the sources of STATUS.IMEM_CE
   * - ERR_IMEM
     - 31:16
     - Uncorrectable IMEM words
   * - ERR_DMEM
     - 15:0
     - Corrected DMEM words, from the sources of STATUS.DMEM_CE
   * - ERR_DMEM
     - 31:16
     - Uncorrectable DMEM words
   * - ERR_RESYNC
     - 15:0
     - Resyncs started, restarted ones not included
   * - ERR_RESYNC
     - 31:16
     - Failed-core marks

A scrubber counts an uncorrectable word again on each pass over the memory. A
fetch counts its word when ID corrects or rejects it, also for an instruction
that a branch, a trap or a load fault then cancels, and again when the
instruction is fetched anew. A load counts its word in WB, except a load that
an older load's fault cancels.
Only the word in ID is checked, and later words on the wrong path are not.

FAULT_CORE (0x20)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 4:0
     - BIT
     - 0
     - Bit to flip
   * - 11:8
     - INDEX
     - 0
     - Register x1 to x15. Index 0 injects nothing.
   * - 17:16
     - CORE
     - 0
     - 0 for A, 1 for B, 2 for C, 3 for none
   * - 24
     - HOLD
     - 0
     - Flip the bit on every write of the register, resync writes included
   * - 31
     - ONCE
     - 0
     - Write 1 to flip the bit once. Reads 0.

A one-time flip reaches the core at the fourth ``clk`` edge after FAULT_CORE is
written, while no resync runs. It then rewrites the register with the bit
inverted in the first cycle in which the core writes no other register, or
flips the bit of a write to that register in the same cycle. The fields, HOLD
and ONCE take effect only while no resync runs. A write during a resync is held
and applied when fetch restarts.

Memory injection (0x24 to 0x30)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Meaning
   * - INJECT_ADDR
     - 12:2
     - Byte address of the word. Bit 12 high selects DMEM, low IMEM.
   * - INJECT_DATA
     - 31:0
     - Data of the word, before the flip
   * - INJECT_FLIP
     - 31:0
     - Data bits to invert after encoding
   * - INJECT_CHECK
     - 6:0
     - Check bits to invert. A write starts the injection.

A write to INJECT_CHECK stores the word {check(INJECT_DATA) ^ INJECT_CHECK[6:0],
INJECT_DATA ^ INJECT_FLIP} at INJECT_ADDR. The word is written through the host
path after the register write has ended, and ahead of the host's next memory
access.

MEM_CLEAR (0x34)
----------------

Writing bit 0 high clears IMEM and writing bit 1 high clears DMEM. A clear writes
zero words with valid check bits into all four banks of the memory in 256
cycles. Reading bits 0 and 1 gives the busy flag of each memory. While a memory
is cleared, all requesters of that memory wait, fetch included.

West stream registers (0x40 to 0x4C)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Register
     - Bits
     - Reset
     - Meaning
   * - WEST_BASE
     - 9:0
     - 0
     - DMEM word index (0 to 1023) of ring index 0
   * - WEST_LENGTH
     - 10:0
     - 0
     - Ring length in words, 2 to 1024
   * - WEST_WRITE
     - 10:0
     - 0
     - Ring index of the next word the engine writes
   * - WEST_READ
     - 10:0
     - 0
     - Ring index of the next word software reads

Ring index i is at DMEM word (WEST_BASE + i) mod 1024, at byte address
0x1000 + 4 x that word. Software reads the words from WEST_READ up to
WEST_WRITE and then writes the new WEST_READ. A word is counted in WEST_WRITE
only once it is in the bank. The ring holds at most WEST_LENGTH - 1 words,
counting the words still inside the engine, and STATUS.WEST_FULL is set when
that limit is reached.

A write to WEST_BASE or WEST_LENGTH sets WEST_WRITE and WEST_READ to 0 and drops
any word still inside the engine. Write them while WEST_EN is low. The engine
refuses words (``west_ready`` low) while WEST_LENGTH is outside 2 to 1,024.
WEST_LENGTH resets to 0, so you must set WEST_BASE and WEST_LENGTH before you
set WEST_EN.

East stream registers (0x50, 0x54)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Register
     - Bits
     - Reset
     - Meaning
   * - EAST_START
     - 9:0
     - 0
     - DMEM word index of the first word
   * - EAST_START
     - 26:16
     - 0
     - Word count, 1 to 1024
   * - EAST_STATUS
     - 0
     - 0
     - A burst is running (words remain to be sent)
   * - EAST_STATUS
     - 1
     - 0
     - A start is queued
   * - EAST_STATUS
     - 26:16
     - 0
     - Words still to send of the running burst

A write to EAST_START with a nonzero count starts a burst, or queues it while
one runs. A write while a burst runs and one is queued is dropped and sets
STATUS.EAST_OVERRUN. A count of 0 is ignored. Reading EAST_START gives the last
value written, also one that was ignored or dropped. Words wrap within DMEM
(word index mod 1024). An uncorrectable word is sent as read and counted.

While EAST_EN is low, a burst reads ahead until its five places are full, and
no new word is offered. A word that was offered when EAST_EN was cleared stays
on the port until it is taken.

Instruction set
===============

The cores implement RV32E with Zmmul (MUL, MULH, MULHSU, MULHU) in machine mode
only. A register field that names x16 to x31 makes an instruction illegal.
FENCE, FENCE.I and WFI execute as no-ops. ECALL, EBREAK and MRET are supported.

Traps
-----

Traps go to ``mtvec``, in direct mode only. ``mtvec[1:0]`` read 0, and
``mtvec`` resets to 0.

.. list-table:: Trap causes
   :header-rows: 1
   :widths: 16 84

   * - ``mcause``
     - Cause
   * - 0
     - Instruction address misaligned (a taken branch or jump target not
       4-aligned)
   * - 1
     - Instruction access fault (fetch at 0x1000 or above, or an uncorrectable
       fetch word)
   * - 2
     - Illegal instruction
   * - 3
     - Breakpoint
   * - 4
     - Load address misaligned
   * - 5
     - Load access fault (outside DMEM and the registers, a sub-word register
       access, a load from IMEM, or an uncorrectable load word)
   * - 6
     - Store address misaligned
   * - 7
     - Store access fault
   * - 11
     - Environment call
   * - 0x8000_000B
     - Machine external interrupt (``mip.MEIP``, enabled by ``mstatus.MIE``
       and ``mie.MEIE``)

A misaligned access is reported as misaligned even where it is also outside the
map. ``mtval`` holds the faulting address, the fetch address for an instruction
access fault, or 0 for an illegal instruction, an ECALL or an EBREAK.

A load that reads an uncorrectable word takes a precise load access fault in
the cycle after it reaches WB. ``mepc`` holds the PC of the load, ``mcause`` 5
and ``mtval`` the load address. The load writes no register and does not
retire. No younger store, CSR write, MRET, accumulator write or trap has taken
effect, and no younger register has been written. You can repair the word and return to ``mepc`` to run the load
again, or return to ``mepc`` + 4 to skip it. The cycle cost of this rule is
given in the Kozhikode-DSP specification.

CSRs
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - CSR
     - Contents
   * - ``mstatus``
     - MIE (bit 3), MPIE (bit 7), MPP (bits 12:11) reads 11
   * - ``misa``
     - Reads 0x4000_0010
   * - ``mie``
     - MEIE (bit 11) only
   * - ``mip``
     - MEIP (bit 11)
   * - ``mtvec``, ``mscratch``, ``mepc``, ``mcause``, ``mtval``
     - Read and write
   * - ``mcycle``, ``mcycleh``
     - Cycles with CTRL.RUN high and no resync halting the cores
   * - ``minstret``, ``minstreth``
     - Retired instructions, where a write gives the value that the next
       instruction reads
   * - ``mvendorid``, ``marchid``, ``mimpid``, ``mhartid``
     - Read-only 0

Any other CSR number, or a write to a read-only CSR number, is an illegal
instruction. A write to ``misa`` or ``mip`` is ignored. The read-only numbers
are those of ``mvendorid``, ``marchid``, ``mimpid`` and ``mhartid``.

MAC instructions
----------------

The MAC instructions use the custom-0 opcode (0b0001011, 0x0B). Lane l works on
bits 16l+15 to 16l of its operands, and ``mac`` works on all lanes at once.

.. list-table:: MAC instruction encoding
   :header-rows: 1
   :widths: 17 13 9 9 9 9 34

   * - Instruction
     - 31:25
     - 24:20
     - 19:15
     - 14:12
     - 11:7
     - Operation
   * - ``mac rs1, rs2``
     - 0000000
     - rs2
     - rs1
     - 000
     - ignored
     - For each lane l, acc[l] += rs1 half l x rs2 half l, both signed,
       wrapping at 40 bits
   * - ``macrd rd, lane, shift``
     - 000000 lane
     - shift
     - ignored
     - 001
     - rd
     - rd = acc[lane] shifted right arithmetically by shift, saturated to 32
       bits
   * - ``macwr lane, rs1``
     - 000000 lane
     - ignored
     - rs1
     - 010
     - ignored
     - acc[lane] = rs1 sign-extended to 40 bits
   * - ``macclr lane``
     - 000000 lane
     - ignored
     - ignored
     - 011
     - ignored
     - acc[lane] = 0

Bit 25 is the lane in the I-type forms and bits 24:20 the shift of ``macrd``.
Write 0 into the fields marked ignored. The cores do not check them. Other
funct3 values, a nonzero funct7 on ``mac``, or any nonzero bit in 31:26 of the
I-type forms are illegal. A lane at or above ``MAC_LANES`` reads 0 and ignores
writes. The accumulators are 0 while CTRL.RUN is low.

.. list-table:: Encoding examples
   :header-rows: 1
   :widths: 35 40 25

   * - Instruction
     - Assembler form
     - Word
   * - ``mac a0, a1``
     - ``.insn r 0x0b, 0, 0, x0, a0, a1``
     - 0x00B5_000B
   * - ``macrd a0, 1, 8``
     - ``.insn i 0x0b, 1, a0, x0, 32+8``
     - 0x0280_150B
   * - ``macwr 0, a0``
     - ``.insn i 0x0b, 2, x0, a0, 0``
     - 0x0005_200B
   * - ``macclr 1``
     - ``.insn i 0x0b, 3, x0, x0, 32``
     - 0x0200_300B

The cycle cost of each instruction is given in the Kozhikode-DSP
specification. It is visible only as cycles, not as values.

Requests that meet
==================

Requests to one memory bank are served one a cycle in the priority order of the
Kozhikode-DSP specification. A request granted first sees or changes the word
first. The table gives the outcome wherever two requests can meet on one address
or resource.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - A core store and a host write to one DMEM word
     - The writes are done in grant order and the later one stays. In one
       cycle the core goes first, unless the host request has waited 8
       cycles. The host's arrival is asynchronous to the program, so the order
       is free. A sub-word store reads, merges and writes back with the bank
       reserved in between, so a host write lands either before its read, and
       the merge keeps the host's other bytes, or after its write-back, and
       the host's word stays whole.
   * - A core store and a host write to one register
     - The cores' register accesses go first. The host's write is done in the
       next cycle without a core register access. In one cycle the host's
       value stays. The order is otherwise free.
   * - A west write and a core load of one word
     - In one cycle the core load goes first and reads the old word. A load
       granted at a later edge reads the new word. A word is counted in
       WEST_WRITE only once it is in the bank, so a load of a ring word below
       WEST_WRITE always reads the new word.
   * - A scrubber write-back and a store
     - A store, host write, west write, sub-word write-back or clear to the
       word between the scrubber's read and its write-back cancels the
       write-back, and the newer word stays. This includes a sub-word store
       whose read comes after the scrubber's read, because its write-back
       three edges later is seen before the scrubber writes. A store granted
       after the write-back overwrites the corrected word.
   * - An east read and a sub-word write-back
     - The bank is reserved for the write-back, and the east read waits. An east
       read granted before the store's read sends the old word, and one granted
       after the write-back sends the merged word. The east stream does not see a
       partly merged word.
   * - A host access and a fetch from one IMEM bank
     - The fetch goes first unless the host request has waited 8 cycles. Then
       the host takes the bank and fetch is blocked for one cycle in all
       banks. A fetch granted before a host write gets the old instruction, so
       load code while CTRL.RUN is low, or into words that the program does not
       fetch meanwhile.
   * - A host request and the scrubber of one memory
     - They share one path. The host goes first unless the scrubber has aged
       and the host has not.
   * - Resync and a held core request
     - A held store has left MEM and retired, so the resync waits until DMEM
       has written it and does not repeat it. A held load is still in MEM.
       The resync drops its request, and the load runs again after the
       restart, as does a request that was ignored behind a held one. A
       request already granted completes, a sub-word write-back included, and
       is not repeated. So does every other instruction in MEM or WB, a
       granted load finishes its M2 and W1 cycles, and a ``mac`` adds its
       product exactly once.
   * - Load access fault and a held core request
     - A younger request behind a faulting load can only be a load, because
       a store waits in EX until the load is checked. Its request stays held
       in DMEM, and the fault waits until it is granted. The load is
       cancelled, its data are dropped, and ``mepc`` names the faulting load.
       A resync in the meantime drops the request, and the fault is taken
       during the drain.
   * - Resync and a host request
     - The host request is unaffected. The cores make no requests during the
       resync, and only the streams and the scrubber compete with it.
   * - A host request copied to the core side before a fabric reset, and the
       first transfer after it
     - The copied request completes without an acknowledge. The new transfer
       is taken only after that and gets its own response, as given in
       `Resets`_.
   * - Fault injection and resync
     - A FAULT_CORE write during a resync is accepted at once, and the
       injection waits until fetch restarts. A held flip that was active before
       the resync stays active and also flips the resync's write of that
       register. A memory injection is a host write and is not delayed.
   * - Memory clear and any request to that memory
     - All requesters wait until the clear has ended, 256 cycles after it
       started.

Waits and bounds
================

Host wait
---------

A host transfer to a memory word waits for the crossing in both directions and
for its bank. Each synchronizer takes two edges of its clock, and one more where
the level changes too close to an edge. The worst case of a DMEM read is built up
as follows, from an address phase sampled at time 0 with the crossing idle:

.. list-table:: Worst-case DMEM read
   :header-rows: 1
   :widths: 60 18 22

   * - Step
     - ``clk`` edges
     - Time
   * - Request level set at the address phase (a write sets it one
       ``fab_clk`` cycle later, with its data)
     -
     - 0
   * - Request through the synchronizer into the core domain
     - 3
     - 22.2 ns
   * - Request taken up by the core side and presented to DMEM
     - 1
     - 29.6 ns
   * - 8 cycles lost to fetch, core or stream requests
     - 8
     - 88.9 ns
   * - A sub-word store that read the bank at the last of them, with its two
       reserved cycles and its write-back
     - 3
     - 111.1 ns
   * - Grant, word captured, corrected data and acknowledge registered
     - 3
     - 133.3 ns
   * - Acknowledge through the synchronizer into the fabric domain
     - ``fab_clk`` edges at 160 and 180 ns
     - 180 ns
   * - Response registered, ``ahb_hreadyout`` high
     - ``fab_clk`` edge
     - 200 ns
   * - Transfer ends
     - ``fab_clk`` edge
     - 220 ns

.. list-table:: Worst-case wait states by access
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Wait states
     - Transfer ends after
   * - Register read
     - 5
     - 120 ns
   * - Register write
     - 6
     - 140 ns
   * - IMEM read
     - 9
     - 200 ns
   * - IMEM write
     - 10
     - 220 ns
   * - DMEM read
     - 10
     - 220 ns
   * - DMEM write
     - 11
     - 240 ns

The acknowledge is registered 6.7 ns before the ``fab_clk`` edge at 140 ns, and
the bound counts the extra synchronizer edge, so the third cycle of the
sub-word store leaves the wait states unchanged. IMEM has no sub-word
write-back, and its grant comes three cycles earlier. Without a bank conflict a
memory read takes 4 to 6 wait states. Three cases add to the bound:

* The handshake returns to idle before the next request can be raised. A
  transfer whose address phase comes less than four ``fab_clk`` cycles after
  the end of the previous one waits up to four more.
* The memory write of a memory injection goes ahead of the host's next memory
  access and can add up to 13 ``clk`` cycles (96 ns).
* A memory clear holds all requests to that memory for up to 256 ``clk``
  cycles.

A register access waits for a cycle in which the cores make no register access.
The cores leave such cycles at each taken branch, load-use stall and
non-register instruction, and in the two extra MEM cycles of every load, so the
wait is bounded by the longest run of back-to-back register stores in the
program.

In a simulation, where no level changes too close to an edge, a register
access from an idle crossing is sampled in the core domain at the third
``clk`` edge after the ``fab_clk`` edge that raises the request level, unless
the cores make a register access in that cycle. A read raises the level at its
address phase and a write one ``fab_clk`` cycle later. The testbench takes this
edge as edge 0 when it measures the west and east bounds below.

West stream
-----------

A word that finds the FIFO empty and meets no bank conflict is in the bank two
edges after its transfer and counted in WEST_WRITE one edge later, so a core
load sampled three edges after the transfer reads it. Each cycle that the west
engine loses its bank leaves one more word in the FIFO. That backlog persists
until ``west_valid`` drops, and the bound does not hold for a word behind it.

East stream in the base
-----------------------

Without a bank conflict, the first word of a burst is offered four edges after
the EAST_START access is sampled and taken at the fifth, and the burst then
sends one word a cycle while ``east_ready`` is high. A queued start follows
without a gap.

The first word of a fresh burst passes through the FIFO. When it is offered, the
second word waits behind it as a reserve of one word. A single-port bank gives
the east engine at most one word a cycle, so the reserve grows only in cycles
with ``east_ready`` low, by one word a cycle up to four. In the base, a core
load or word store to the streamed bank wins the conflict and costs the east
engine one read. A byte or halfword store to that bank costs it four reads (the
store's read, two reserved cycles and the write-back).
Each such loss uses up a reserve word, or leaves a one-cycle gap in
``east_valid`` when the reserve is empty. With ``east_ready`` held high, n
conflicting loads in one burst leave n - 1 gaps, for example 15 gaps for 16
loads in a 256-word burst. A queued burst continues with the reserve left by the
burst before it.

East stream in the respin
-------------------------

The first word keeps the bound of the base. In the respin the east stream goes
ahead of every core load, so these bounds hold during a burst:

* ``east_valid`` has no gap caused by a core load.
* A load to the streamed bank waits until the burst moves off that bank, the
  burst ends, or the east engine has its five places full. Each cycle that it
  waits stalls the three cores for one cycle.
* A core store, a host request that has waited 8 cycles, a scrubber that has
  waited 1,024 cycles, a sub-word store with its write-back and a memory clear
  still take cycles from the east stream. Each such cycle uses up a reserve
  word, or leaves a one-cycle gap in ``east_valid`` when the reserve is empty.
* Resync drops a core load still waiting for its grant, and a held store
  goes ahead of the stream, so the resync bound of 40 cycles holds during a
  burst.

Resets
======

Each domain's reset can be asserted alone. The fabric domain enters reset when
``fab_rst_n`` falls and leaves it at the second rising ``fab_clk`` edge after
the pin rises. The core domain enters reset at the fourth rising ``clk`` edge
after ``rst_n`` falls and leaves it at the third rising edge after ``rst_n``
rises. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for
at least four ``clk`` cycles.

After power-up the outputs are undefined until the core domain's first reset
has taken effect, so you must ignore ``east_valid``, ``west_ready`` and the
interrupts up to and including the fourth rising ``clk`` edge with ``rst_n``
low.

A core-domain reset returns all registers to their reset values and keeps every
word of IMEM and DMEM. The banks complete each access that they sample up to
the third ``clk`` edge after ``rst_n`` falls, and they sample none from the
fourth edge until the core domain has left reset. A word is therefore either
written whole or not at all. A host write that ends with ERROR because of a
core-domain reset may already have been done if the core side had taken it. The
scan ports have no function in the ``func`` mode under either reset.

.. list-table:: Core-domain reset (``rst_n``) alone
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - While the core domain is in reset
     - After it leaves reset
   * - ``west_ready``
     - Low from the fourth ``clk`` edge after ``rst_n`` falls. ``west_valid``
       and ``west_data`` are then ignored.
     - Low until WEST_LENGTH and WEST_EN are written
   * - ``east_valid``, ``east_data``
     - ``east_valid`` low from the fourth ``clk`` edge after ``rst_n``
       falls, and an offered word is withdrawn. ``east_ready`` is then
       ignored.
     - Low until EAST_EN is set and a burst starts
   * - AHB-Lite
     - A waiting transfer and all new ones end with ERROR once the fabric
       side has seen the reset, within four ``fab_clk`` edges after
       ``rst_n`` falls
     - An address phase sampled at the fifth ``fab_clk`` edge after
       ``rst_n`` rises, or later, is accepted. Depending on the phase of the
       two clocks, one sampled at the third or fourth edge can be accepted as
       well. Earlier ones end with ERROR. An accepted transfer waits until the core
       side reports ready, 13 ``clk`` edges after the core domain leaves
       reset, and then ends with OKAY.
   * - ``irq_err``, ``irq_evt``
     - Fall within five ``fab_clk`` edges after ``rst_n`` falls, because
       STATUS and the enables are 0
     - Follow STATUS and IRQ_EN
   * - Cores
     - Held in reset
     - Held until CTRL.RUN is set

.. list-table:: Fabric-domain reset (``fab_rst_n``) alone
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - While the fabric domain is in reset
     - After it leaves reset
   * - AHB-Lite
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``ahb_hrdata`` 0 from
       the assertion, and no transfer is accepted. A waiting transfer is
       abandoned. If the core side had already copied its request, the request
       completes there, a write or fault injection takes effect, and no
       acknowledge is sent.
     - The first address phase that is accepted is sampled at the third
       ``fab_clk`` edge after ``fab_rst_n`` rises. The slave ignores the
       crossing's levels until the fourth edge while its synchronizers
       refill, so a transfer accepted at the third edge is passed to the core
       domain at the fifth and then ends with OKAY. The core side takes it
       only after a request copied before the reset has completed, and
       answers it with its own acknowledge, so a read returns its own data and
       a write takes effect. The transfer waits as long as that request still
       takes, which behind a memory clear can be 256 ``clk`` cycles. An
       address phase sampled earlier is ignored, as listed in
       `Known limitations`_.
   * - ``irq_err``, ``irq_evt``
     - Low
     - Follow STATUS and IRQ_EN within three ``fab_clk`` edges
   * - Streams and cores
     - Run on
     - Unaffected

The core domain leaves reset at the third ``clk`` edge after ``rst_n`` rises,
at most 22.2 ns later and so within two ``fab_clk`` periods. Its reset level
passes the fabric side's two-flop synchronizer at the second or third
``fab_clk`` edge after the release, and at the latest at the fourth ``fab_clk``
edge after ``rst_n`` rises. The fabric domain leaves reset at the second
``fab_clk`` edge after ``fab_rst_n`` rises, and the slave's state registers
take their first address phase at the edge after that.

Known limitations
=================

* While the fabric domain is in reset, and at the first two ``fab_clk`` edges
  after ``fab_rst_n`` rises, the slave ignores address phases. AHB-Lite
  requires ``ahb_hreadyout`` to be high during reset, so ``ahb_hreadyout``
  stays high and ``ahb_hresp`` OKAY. A master that starts a transfer then sees
  it end with OKAY although nothing was done, so a write is lost and a read
  returns 0. The fabric must release its master so that no address phase to
  the block is sampled before the third ``fab_clk`` edge after ``fab_rst_n``
  rises.

Respin
======

The block ships in two revisions, the base and a metal-only respin. The respin
keeps every port, budget and register of the base, and differs only where this
section says. Software tells the two apart by ID.

.. list-table:: Differences between the revisions
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base
     - Respin
   * - ID, one MAC lane
     - 0x4B44_0101
     - 0x4B44_0201
   * - ID, two MAC lanes
     - 0x4B44_0102
     - 0x4B44_0202
   * - East stream against a core load on one DMEM bank
     - The load goes first
     - The east stream goes first, and the cores stall
   * - STATUS bit 11
     - Reserved, reads 0
     - SCRUB_UE, the scrubbers' uncorrectable flag
   * - IRQ_EN bit 11
     - Reserved, reads 0
     - Enables SCRUB_UE onto ``irq_err``
   * - CORE_IRQ_EN bit 11
     - Reserved, reads 0
     - Reserved, reads 0

DMEM bank priority
------------------

Each DMEM bank grants one requester a cycle. In the respin the order is as
follows, highest first. In every pair the requester in the higher row is
granted, and the other loses the cycle as its row gives.

.. list-table:: DMEM bank priority in the respin
   :header-rows: 1
   :widths: 6 40 54

   * - Rank
     - Requester
     - On a lost cycle
   * - 1
     - Sub-word write-back and its two reserved cycles
     - Never loses
   * - 2
     - Memory clear
     - Waits only for a write-back in progress
   * - 3
     - Host or scrubber that has aged (8 or 1,024 lost cycles)
     - Never loses to ranks 4 to 9
   * - 4
     - Core store, new or held
     - A new store is held and requested again in the next cycle. The cores
       go on unless their next DMEM request comes while it is held.
   * - 5
     - East stream read
     - The FIFO's reserve absorbs it, or ``east_valid`` has a one-cycle gap
   * - 6
     - Core load, new or held
     - The load is held, and the three cores stall one cycle
   * - 7
     - West stream write
     - The FIFO absorbs it
   * - 8
     - Host
     - The request waits and ages
   * - 9
     - Scrubber
     - The request waits and ages

Some pairs never meet. A new core request is ignored while one is held, so a
held request and a new one are never requested together. The host and the
scrubber of one memory share one path and never request in the same cycle, so
only one of them can be aged. IMEM keeps the order of the base.

The pairs whose outcome differs from the base are these:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests on one bank
     - Outcome in the respin
   * - An east read and a core load
     - The east read is granted and the load is held. The load is granted in
       the first cycle in which the east engine does not request that bank,
       so it waits until the burst moves to another bank, the burst ends, or
       the engine's five places are full. The load reads the same word as in
       the base, because no write is granted in between.
   * - An east read and a held load
     - The same as a new load
   * - An east read and a core store, new or held
     - The store is granted, as in the base. An east read of that word granted
       in a later cycle sends the new word.
   * - A west write and a held load behind an east read
     - The east read is granted. The west write waits for a cycle in which
       neither the east stream nor the load requests the bank.

A core load that waits behind the east stream and a resync meet as in the
base: the resync drops the load, which runs again after the restart.

Scrubber uncorrectable flag
---------------------------

STATUS bit 11 (SCRUB_UE) is an error bit. It is set when the IMEM or the DMEM
scrubber reads an uncorrectable word, on every pass that finds it. The same
event also sets IMEM_UE or DMEM_UE and counts in ERR_IMEM or ERR_DMEM, as in the
base. An uncorrectable word found by a fetch, a core load, an east read, a host
read or the read of a sub-word store sets IMEM_UE or DMEM_UE only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Action
     - Effect on SCRUB_UE
   * - Scrubber finds an uncorrectable word
     - Set at the fifth ``clk`` edge after the bank samples the scrubber's
       read, together with IMEM_UE or DMEM_UE
   * - Write with bit 11 high to STATUS, from the host or a core
     - Cleared, unless a scrubber sets it in the same cycle, in which case it
       stays set
   * - Write with bit 11 low to STATUS
     - No change
   * - Core-domain reset
     - Cleared

IRQ_EN bit 11 is read and written like the other enables, and ``irq_err`` is
high while SCRUB_UE and IRQ_EN bit 11 are both set. The pin follows a change of
either within one ``clk`` cycle and four ``fab_clk`` cycles, as for the other
bits. CORE_IRQ_EN bit 11 stays reserved, so SCRUB_UE never reaches the cores'
``mip.MEIP``. Clear the flag only after the scrubber is disabled or the word is
rewritten, because the next pass finds the word again.
