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
.equ EAST_BLOCK,  0x100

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
  la t0, trap_handler
  csrw mtvec, t0
  li a0, 0
  li a1, 0
  li a2, 0
  li a3, 0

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

  # one stall for a corrected load word
  tbegin
  lw t0, W_CE_LOAD(tp)
  tcase
  tbegin
  lw t0, W_CLEAN(tp)
  tref 1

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

  li t0, -1
  sw t0, time_offset(s1)
  finish

trap_handler:
  csrr t0, mcause
  keep t0
  csrr t0, mtval
  keep t0
  csrr t0, mepc
  keep t0
  addi t0, t0, 4
  csrw mepc, t0
  mret
