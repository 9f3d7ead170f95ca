# Straight-line loop that fetches from bank 0 in nearly every cycle

.include "kdsp.inc"

.text
.globl _start
_start:
  li t0, 0
1:
  .rept 64
  addi t0, t0, 1
  .endr
  j 1b
