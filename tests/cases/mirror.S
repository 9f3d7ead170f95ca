# Copy MAILBOX1 into MAILBOX0 while the cores run

.include "kdsp.inc"

.text
.globl _start
_start:
  li gp, REGS
1:
  lw t0, MAILBOX1(gp)
  sw t0, MAILBOX0(gp)
  j 1b
