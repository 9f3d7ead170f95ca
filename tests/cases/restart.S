# Resync between two runs of CTRL stores, timed at west_ready

.include "kdsp.inc"

.equ FAULT_CORE, 0x20

.text
.globl _start
_start:
  li gp, REGS
  li s0, 0x1800
  li t0, 0x01
  li t1, 0x09
  li a0, 0x09

  # Flip bit 20 of x10 in core B once, in a run of cycles without register writes
  li t2, 0x80010A14
  sw t2, FAULT_CORE(gp)
  .rept 12
  nop
  .endr

  # The store of x10 mismatches at the request vote. Each later store
  # toggles WEST_EN, so west_ready shows where the halt and the restart fall.
  sw a0, CTRL(gp)
  .rept 8
  sw t0, CTRL(gp)
  sw t1, CTRL(gp)
  .endr
  sw t0, CTRL(gp)

  sw a0, 0(s0)
  sw t1, 4(s0)
  finish
