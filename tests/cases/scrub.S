# Sub-word store into a DMEM word that the scrubber holds for its write-back

.include "kdsp.inc"

.equ READY_TOKEN, 0x5C0B
.equ BURST,       (240 << 16) | 0x010

.text
.globl _start
_start:
  li gp, REGS
  li tp, 0x1000
  li t0, BURST

  # keep bank 0 busy with east bursts over words 16 to 255
  sw t0, EAST_START(gp)
  sw t0, EAST_START(gp)
  li t1, READY_TOKEN
  sw t1, MAILBOX0(gp)

  # the host enables the scrubber now, which waits 1,024 cycles for word 0
  li a5, 6
1:
  lw t1, EAST_STATUS(gp)
  andi t1, t1, 2
  bnez t1, 1b
  sw t0, EAST_START(gp)
  addi a5, a5, -1
  bnez a5, 1b

  # store a byte while the scrubber waits to write word 0 back
  li t1, 0xA5
  sb t1, 1(tp)

  # hold the bank until the scrubber has aged again
  li a5, 4
2:
  lw t1, EAST_STATUS(gp)
  andi t1, t1, 2
  bnez t1, 2b
  sw t0, EAST_START(gp)
  addi a5, a5, -1
  bnez a5, 2b
3:
  lw t1, EAST_STATUS(gp)
  andi t1, t1, 1
  bnez t1, 3b

  lw t1, 0(tp)
  sw t1, 4(tp)
  finish
