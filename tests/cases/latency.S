# West-to-east turnaround of single words

.include "kdsp.inc"

.equ SAMPLES, 16

.text
.globl _start
_start:
  li gp, REGS
  li s1, 0
  li s0, SAMPLES
  lw tp, WEST_BASE(gp)
  li a0, 1 << 16

  # wait for the next word, then send it east at once
next:
  add t2, tp, s1
  or t2, t2, a0
1:
  lw t0, WEST_WRITE(gp)
  beq t0, s1, 1b
  sw t2, EAST_START(gp)
  addi s1, s1, 1
  sw s1, WEST_READ(gp)
  addi s0, s0, -1
  bnez s0, next
  finish
