# Fetch loop that keeps the west ring empty

.include "kdsp.inc"

.equ STOP_TOKEN, 0x5709

.text
.globl _start
_start:
  li gp, REGS
  li t2, STOP_TOKEN
1:
  lw t0, WEST_WRITE(gp)
  sw t0, WEST_READ(gp)
  lw t1, MAILBOX1(gp)
  bne t1, t2, 1b
  lw t0, WEST_WRITE(gp)
  li t1, 0x1FF0
  sw t0, 0(t1)
  finish
