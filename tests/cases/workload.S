# Sustained workload of west burst, MAC kernel and east burst

.include "kdsp.inc"

.text
.globl _start
_start:
  li gp, REGS
  li s1, 1 << 16

  # take the 1,024-word west burst into the whole of DMEM
1:
  lw t0, WEST_WRITE(gp)
  li t1, 512
  bltu t0, t1, 1b
  sw t1, WEST_READ(gp)
2:
  lw t0, WEST_WRITE(gp)
  li t1, 512
  bgeu t0, t1, 2b

  # operands from the first west words
  li tp, 0x1000
  lw a0, 0(tp)
  lw a1, 4(tp)
  lw a2, 8(tp)
  lw a3, 12(tp)
  lw a4, 16(tp)
  lw a5, 20(tp)
  lw t0, 24(tp)
  lw t1, 28(tp)
  macclr 0
  macclr 1
  nop
  nop

  # kernel between two one-word east bursts that mark its start and end
  sw s1, EAST_START(gp)
  .rept 64
  mac a0, a1
  mac a2, a3
  mac a4, a5
  mac t0, t1
  .endr
  sw s1, EAST_START(gp)

  # results
  macrd s0, 0, 0
  macrd ra, 1, 0
  macrd t2, 0, 12
  macrd sp, 1, 12

  # send all 1,024 words east and wait for the last one
  li t0, 1 << 8
  sw t0, STATUS(gp)
  li t0, 1024 << 16
  sw t0, EAST_START(gp)
3:
  lw t0, STATUS(gp)
  andi t0, t0, 1 << 8
  beqz t0, 3b

  sw s0, 0(tp)
  sw ra, 4(tp)
  sw t2, 8(tp)
  sw sp, 12(tp)
  sw s0, MAILBOX1(gp)
  finish
