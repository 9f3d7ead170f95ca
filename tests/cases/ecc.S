# Single and double errors on fetch, load, sub-word store and east paths

.include "kdsp.inc"

# data words that the host injects before the run
.equ W_CE_LOAD,   0x00
.equ W_UE_LOAD,   0x04
.equ W_CE_MERGE,  0x08
.equ W_UE_MERGE,  0x0C
.equ W_CE_CHECK,  0x10
.equ W_CLEAN,     0x40
.equ W_BYTES,     0x44
.equ W_PAIR,      0x48
.equ W_PROBE,     0x80
.equ TRAP_LOG,    0x1A00
.equ EAST_BLOCK,  0x100
.equ SWEEP_TABLE, 0x200
.equ SWEEP_WORDS, 39

.set result_offset, 0
.set time_offset, 0

.macro keep reg
  sw \reg, result_offset(s0)
  .set result_offset, result_offset + 4
.endm

.macro tbegin
  csrr a4, mcycle
.endm

.macro tcase
  csrr a5, mcycle
  sub sp, a5, a4
.endm

.macro tref cycles
  csrr a5, mcycle
  sub a5, a5, a4
  sub a5, sp, a5
  sw a5, time_offset(s1)
  li a5, \cycles
  sw a5, time_offset + 4(s1)
  .set time_offset, time_offset + 8
.endm

.text
.globl _start
_start:
  li gp, REGS
  li s0, 0x1800
  li s1, 0x1C00
  li tp, 0x1400
  li ra, TRAP_LOG
  la t0, trap_handler
  csrw mtvec, t0
  li a0, 0
  li a1, 0
  li a2, 0
  li a3, 0
  li t2, 0

  # fetch of words with a data-bit, a check-bit and a double error
  nop
  nop
  nop
  addi a0, x0, 0x123
  nop
  nop
  nop
  addi a1, x0, 0x456
  nop
  nop
  nop
  addi a2, x0, 0x789
  nop
  nop
  nop
  keep a0
  keep a1
  keep a2

  # fetch words with a single error at each of the 39 bit positions
  li a0, 0x5C3
  .rept SWEEP_WORDS
  addi a0, a0, 1
  .endr
  keep a0

  # one stall for a corrected fetch word
  tbegin
  addi a3, x0, 0x321
  tcase
  tbegin
  addi a3, x0, 0x322
  tref 1
  keep a3

  # loads of corrected and uncorrectable words
  li t0, 0x0BADF00D
  sw t0, W_CLEAN(tp)
  lw t1, W_CE_LOAD(tp)
  keep t1
  lw t1, W_CE_LOAD(tp)
  keep t1
  lw t1, W_CE_CHECK(tp)
  keep t1
  li t1, 0x5A5A5A5A
  lw t1, W_UE_LOAD(tp)
  keep t1

  # mix pending corrected values with clean loads, other writes and each other
  lw t1, W_CE_LOAD(tp)
  lw t2, W_CLEAN(tp)
  add a3, t1, t2
  keep a3
  lw t1, W_CE_LOAD(tp)
  lw t2, W_CE_CHECK(tp)
  add a3, t1, t2
  keep a3
  lw t1, W_CE_LOAD(tp)
  li t1, 5
  keep t1
  lw t1, W_CE_LOAD(tp)
  addi a3, t1, 1
  keep a3
  lw t2, W_CE_CHECK(tp)
  nop
  addi a3, t2, 3
  keep a3
  lw t1, W_CE_LOAD(tp)
  addi a3, a3, 1
  addi a3, a3, 1
  keep t1

  # take the corrected value in EX and keep it while a second load holds MEM
  lw t1, W_CE_LOAD(tp)
  lw t2, W_CLEAN(tp)
  add a3, a3, t1
  keep a3
  lw t1, W_CE_CHECK(tp)
  lw t2, W_CLEAN(tp)
  sw t1, W_PROBE + 4(tp)
  lw a3, W_PROBE + 4(tp)
  keep a3

  # no stall for a corrected load word
  tbegin
  lw t0, W_CE_LOAD(tp)
  tcase
  tbegin
  lw t0, W_CLEAN(tp)
  tref 0

  # younger instructions behind an uncorrectable load
  li a3, 0x100
  li t2, 0x200
  sw x0, W_PROBE(tp)
  csrw mscratch, x0
  macclr 0

  # complete a store behind the load
  lw t1, W_UE_LOAD(tp)
  sw a3, W_PROBE(tp)
  addi t2, t2, 1

  # complete an ALU result with the store behind it
  lw t1, W_UE_LOAD(tp)
  addi a3, a3, 0x10
  sw a3, W_PROBE(tp)

  # cancel two ALU results
  lw t1, W_UE_LOAD(tp)
  addi a3, a3, 0x20
  addi t2, t2, 0x20

  # complete a CSR write
  lw t1, W_UE_LOAD(tp)
  csrw mscratch, a3
  addi t2, t2, 0x40

  # complete an accumulator write
  lw t1, W_UE_LOAD(tp)
  macwr 0, t2
  addi a3, a3, 0x40

  # complete a clean load and cancel the store that waits for it
  lw t1, W_UE_LOAD(tp)
  lw t2, W_CLEAN(tp)
  sw t2, W_PROBE(tp)

  # cancel a store behind a taken branch
  lw t1, W_UE_LOAD(tp)
  beq x0, x0, 2f
2:
  sw a3, W_PROBE(tp)

  # cancel a store held behind a multiply
  lw t1, W_UE_LOAD(tp)
  mul t2, a3, a3
  sw a3, W_PROBE(tp)

  # run a second uncorrectable load again after the first
  li t2, 0x77
  lh t1, W_UE_LOAD(tp)
  lh t2, W_UE_LOAD + 2(tp)
  addi a3, a3, 1
  keep t2

  # complete a CSR read with the store behind it
  lw t1, W_UE_LOAD(tp)
  csrr t2, mscratch
  sw t2, W_PROBE(tp)
  addi a3, a3, 0x80
  sw a3, W_PROBE(tp)

  # sub-word stores into corrected, uncorrectable and clean words
  li t0, 0xAB
  sb t0, W_CE_MERGE + 1(tp)
  lw t1, W_CE_MERGE(tp)
  keep t1
  li t0, 0xCD
  sb t0, W_UE_MERGE + 2(tp)
  li t1, 0x5A5A5A5A
  lw t1, W_UE_MERGE(tp)
  keep t1
  li t0, 0x76543210
  sw t0, W_BYTES(tp)
  li t1, 0xEE
  sb t1, W_BYTES(tp)
  lw t2, W_BYTES(tp)
  keep t2
  li t1, 0x99
  sb t1, W_BYTES + 2(tp)
  li t1, 0x88
  sb t1, W_BYTES + 3(tp)
  lw t2, W_BYTES(tp)
  keep t2
  li t1, 0x1234
  sh t1, W_BYTES + 2(tp)
  lhu t2, W_BYTES + 2(tp)
  keep t2

  # sub-word stores into three banks back to back
  li t0, 0x11223344
  sw t0, -0x3F0(tp)
  sw t0, W_PAIR(tp)
  sw t0, 0x7E0(tp)
  sw t0, W_PAIR + 4(tp)
  li t1, 0x5E
  sb t1, -0x3F0 + 1(tp)
  sh t1, W_PAIR + 2(tp)
  sb t1, 0x7E0 + 3(tp)
  lw t2, -0x3F0(tp)
  keep t2
  lw t2, W_PAIR(tp)
  keep t2
  lw t2, 0x7E0(tp)
  keep t2

  # a second sub-word store into the same bank right behind the first
  li t1, 0x6F
  sb t1, W_PAIR(tp)
  sb t1, W_PAIR + 5(tp)
  lw t2, W_PAIR(tp)
  keep t2
  lw t2, W_PAIR + 4(tp)
  keep t2

  # three stall cycles for a request to the bank of the sub-word store ahead of it
  tbegin
  sb t1, W_PAIR + 3(tp)
  lw t2, W_PAIR + 4(tp)
  nop
  tcase
  tbegin
  sw t1, W_PAIR(tp)
  lw t2, W_PAIR + 4(tp)
  nop
  tref 3

  # east burst over a block with a corrected and an uncorrectable word
  li t0, 0xE0000000
  sw t0, EAST_BLOCK + 0(tp)
  addi t0, t0, 1
  sw t0, EAST_BLOCK + 4(tp)
  addi t0, t0, 1
  sw t0, EAST_BLOCK + 12(tp)
  addi t0, t0, 1
  sw t0, EAST_BLOCK + 16(tp)
  addi t0, t0, 1
  sw t0, EAST_BLOCK + 24(tp)
  addi t0, t0, 1
  sw t0, EAST_BLOCK + 28(tp)
  li t0, 1 << 8
  sw t0, STATUS(gp)
  li t0, (8 << 16) | 0x140
  sw t0, EAST_START(gp)
1:
  lw t0, STATUS(gp)
  andi t0, t0, 1 << 8
  beqz t0, 1b

  # load and send the table with a single error at each bit position
  addi t0, tp, SWEEP_TABLE
  li a1, 0
  li a2, 0
  li a5, SWEEP_WORDS
2:
  lw t1, 0(t0)
  add a1, a1, t1
  xor a2, a2, t1
  addi t0, t0, 4
  addi a5, a5, -1
  bnez a5, 2b
  keep a1
  keep a2
  li t0, 1 << 8
  sw t0, STATUS(gp)
  li t0, (SWEEP_WORDS << 16) | 0x180
  sw t0, EAST_START(gp)
3:
  lw t0, STATUS(gp)
  andi t0, t0, 1 << 8
  beqz t0, 3b

  li t0, -1
  sw t0, time_offset(s1)
  finish

# log the trap and the state that younger instructions change
trap_handler:
  csrr t0, mcause
  sw t0, 0(ra)
  csrr t0, mtval
  sw t0, 4(ra)
  csrr t0, mepc
  sw t0, 8(ra)
  csrr t0, mscratch
  sw t0, 12(ra)
  sw a3, 16(ra)
  sw t2, 20(ra)
  lw t0, W_PROBE(tp)
  sw t0, 24(ra)
  macrd t0, 0, 0
  sw t0, 28(ra)
  addi ra, ra, 32
  csrr t0, mepc
  addi t0, t0, 4
  csrw mepc, t0
  mret
