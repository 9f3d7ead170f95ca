# West to east pass-through in ring-sized chunks

.include "kdsp.inc"

.equ STOP_TOKEN, 0x5709

.text
.globl _start
_start:
  li gp, REGS
  li s1, 0
  li s0, 0
  lw tp, WEST_BASE(gp)
  lw sp, WEST_LENGTH(gp)

loop:
  lw t0, WEST_WRITE(gp)
  bne t0, s1, chunk
  lw t1, MAILBOX1(gp)
  li t2, STOP_TOKEN
  bne t1, t2, loop
  li t0, 0x1FF0
  sw s0, 0(t0)
  sw s0, MAILBOX1(gp)
  finish

  # send the words up to WEST_WRITE, or up to the ring end, in one burst
chunk:
  bgeu t0, s1, 1f
  mv t0, sp
1:
  sub t1, t0, s1
  add s0, s0, t1
  add t2, tp, s1
  slli t1, t1, 16
  or t2, t2, t1
  li t1, 1 << 8
  sw t1, STATUS(gp)
  sw t2, EAST_START(gp)
2:
  lw t1, STATUS(gp)
  andi t1, t1, 1 << 8
  beqz t1, 2b
  mv s1, t0
  bne s1, sp, 3f
  li s1, 0
3:
  sw s1, WEST_READ(gp)
  j loop
