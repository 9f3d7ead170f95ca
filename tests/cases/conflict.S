# Core loads into the bank that the east stream reads

.include "kdsp.inc"

.text
.globl _start
_start:
  li gp, REGS

  # fill bank 1 with a known pattern
  li tp, 0x1400
  li t0, 0x13579BDF
  li t1, 0x01010101
  li t2, 256
1:
  sw t0, 0(tp)
  add t0, t0, t1
  xori t0, t0, 0x5A
  addi tp, tp, 4
  addi t2, t2, -1
  bnez t2, 1b

  # stream the whole bank, then load from it while the burst runs
  li t0, 1 << 8
  sw t0, STATUS(gp)
  li t0, (256 << 16) | 256
  sw t0, EAST_START(gp)
  li tp, 0x1400
  li s0, 0
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  .set offset, 0
  .rept 16
  lw t1, offset(tp)
  nop
  nop
  add s0, s0, t1
  nop
  nop
  nop
  .set offset, offset + 52
  .endr

  # wait for the burst, keep the sum
2:
  lw t0, STATUS(gp)
  andi t0, t0, 1 << 8
  beqz t0, 2b
  li t0, 0x1C00
  sw s0, 0(t0)

  # starts that meet the last word of a running burst
  li t1, (1 << 16) | 300
  li t2, (2 << 16) | 310
  .irp gap, 0, 1, 2, 3, 4, 5, 6
  sw t1, EAST_START(gp)
  .rept \gap
  nop
  .endr
  sw t2, EAST_START(gp)
3:
  lw t0, EAST_STATUS(gp)
  bnez t0, 3b
  .endr
  finish
