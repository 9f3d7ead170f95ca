# Core loads behind east bursts of two lengths, each between two CTRL stores

.include "kdsp.inc"

.equ RUN_EAST,      0x11
.equ RUN_EAST_WEST, 0x19

# start a burst, load one word between two CTRL stores that toggle WEST_EN, keep the word and wait for the burst
.macro burst_load start, address
  li t0, \start
  li tp, \address
  sw t0, EAST_START(gp)
  nop
  nop
  nop
  nop
  sw s1, CTRL(gp)
  lw t1, 0(tp)
  sw a0, CTRL(gp)
  put t1
2:
  lw t0, EAST_STATUS(gp)
  bnez t0, 2b
.endm

.text
.globl _start
_start:
  li gp, REGS

  # fill banks 1 and 2 with a known pattern
  li tp, 0x1400
  li t0, 0x2468ACE1
  li t1, 0x01030507
  li t2, 512
1:
  sw t0, 0(tp)
  add t0, t0, t1
  addi tp, tp, 4
  addi t2, t2, -1
  bnez t2, 1b

  li s0, 0x1C00
  li s1, RUN_EAST_WEST
  li a0, RUN_EAST

  # a load into bank 2 beside a burst in bank 1, then loads into bank 1 behind bursts of 64 and 96 words
  burst_load (64 << 16) | 256, 0x1840
  burst_load (64 << 16) | 256, 0x1440
  burst_load (96 << 16) | 256, 0x1440
  finish
