# Register upset copied into mscratch ahead of its resync

.include "kdsp.inc"

.equ GO_TOKEN, 0x0C52

.text
.globl _start
_start:
  li gp, REGS
  li s0, 0x1800
  li t0, -1
  csrw mscratch, t0

  # the host flips a bit of t0 in one core while the loop polls
  wait_host GO_TOKEN

  # Copy t0 into mscratch, which no voter sees, then read it back into a
  # voted register write. The nops let the copy retire before the resync.
  csrw mscratch, t0
  nop
  nop
  nop
  csrr a0, mscratch
  nop
  nop
  nop
  nop
  csrr a1, mscratch

  # Read mscratch again once the resync has surely ended. The first two
  # reads can both fall before the halt and are then repaired as registers,
  # so only this read shows an item copy that left mscratch wrong.
  li a2, 64
1:
  addi a2, a2, -1
  bnez a2, 1b
  csrr a2, mscratch
  put a0
  put a1
  put t0
  put a2
  finish
