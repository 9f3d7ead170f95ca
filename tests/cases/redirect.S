# Fetch words with errors at and behind taken branches and jumps

.include "kdsp.inc"

.set result_offset, 0
.set time_offset, 0

.macro keep reg
  sw \reg, result_offset(s0)
  .set result_offset, result_offset + 4
.endm

# a case runs between tbegin and tcase, its reference between tbegin and
# tref, which stores the extra cycles of the case and the stated figure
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
  la t0, trap_handler
  csrw mtvec, t0
  li a0, 0
  li a1, 0
  li a2, 0
  li a3, 0
  li t2, 0
  nop
  nop
  nop

  # The host makes every word on the wrong path uncorrectable. The first is
  # in ID while the branch is in EX, the next ones are in the receive
  # register, arriving and requested when the redirect flushes them.
  beq x0, x0, 1f
  addi a0, x0, 0x7A1
  addi a0, x0, 0x7A2
  addi a0, x0, 0x7A3
  addi a0, x0, 0x7A4
1:
  keep a0
  j 2f
  addi a1, x0, 0x7B1
  addi a1, x0, 0x7B2
  addi a1, x0, 0x7B3
2:
  keep a1
  la t0, 3f
  jalr x0, 0(t0)
  addi a2, x0, 0x7C1
  addi a2, x0, 0x7C2
3:
  keep a2

  # corrected word at a branch target costs one cycle
  tbegin
  beq x0, x0, 4f
  nop
4:
  addi a3, x0, 0x2D1
  tcase
  keep a3
  tbegin
  beq x0, x0, 5f
  nop
5:
  addi a3, x0, 0x2D2
  tref 1

  # corrected word on the wrong path costs nothing
  tbegin
  beq x0, x0, 6f
  addi a3, x0, 0x2E1
6:
  nop
  tcase
  tbegin
  beq x0, x0, 7f
  nop
7:
  nop
  tref 0

  # taken branch and jumps against a branch that is not taken
  tbegin
  beq x0, x0, 8f
8:
  nop
  tcase
  tbegin
  bne x0, x0, 9f
9:
  nop
  tref 4
  tbegin
  jal x0, 10f
10:
  nop
  tcase
  tbegin
  bne x0, x0, 11f
11:
  nop
  tref 4
  la t0, 12f
  tbegin
  jalr x0, 0(t0)
12:
  nop
  tcase
  tbegin
  bne x0, x0, 13f
13:
  nop
  tref 4

  # no trap may have been taken
  keep t2
  li t0, -1
  sw t0, time_offset(s1)
  finish

# count and log any trap, then skip the instruction
trap_handler:
  addi t2, t2, 1
  csrr t0, mcause
  keep t0
  csrr t0, mepc
  addi t0, t0, 4
  csrw mepc, t0
  mret
