# Resync started in straight-line code, with words in IF and the receive register

.include "kdsp.inc"

.equ FAULT_CORE, 0x20

.text
.globl _start
_start:
  li gp, REGS
  li s0, 0x1800
  li t0, 0x0F0F0F0F
  li t1, 0x12345678
  li a1, 0

  # Flip bit 3 of x6 in core B once. The flip lands in a cycle without a
  # register write, and the next add that reads x6 mismatches at the vote.
  li t2, 0x80010603
  sw t2, FAULT_CORE(gp)
  .rept 40
  addi a1, a1, 1
  add a0, t1, t0
  nop
  .endr

  sw a0, 0(s0)
  sw a1, 4(s0)
  sw t1, 8(s0)
  finish
