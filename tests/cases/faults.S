# Requests behind an uncorrectable load that is lost behind another

.include "kdsp.inc"

# data word that the host injects with two flipped bits
.equ W_UE_LOAD,   0x04
.equ TRAP_LOG,    0x1A00

.text
.globl _start
_start:
  li gp, REGS
  li s0, 0x1800
  li tp, 0x1400
  li ra, TRAP_LOG
  la t0, trap_handler
  csrw mtvec, t0
  li a3, 0x11
  li t0, 0x22
  csrw mscratch, t0

  # CSR swap behind two uncorrectable loads
  lw t1, W_UE_LOAD(tp)
  lw t2, W_UE_LOAD(tp)
  csrrw a3, mscratch, a3
  put a3
  csrr t0, mscratch
  put t0

  # east start behind two uncorrectable loads
  li t0, 0x1234
  sw t0, 0x100(tp)
  li a2, (1 << 16) | 0x140
  lw t1, W_UE_LOAD(tp)
  lw t2, W_UE_LOAD(tp)
  sw a2, EAST_START(gp)
  put a3
  finish

# log the trap and the registers the requests change
trap_handler:
  csrr t0, mcause
  sw t0, 0(ra)
  csrr t0, mtval
  sw t0, 4(ra)
  csrr t0, mepc
  sw t0, 8(ra)
  csrr t0, mscratch
  sw t0, 12(ra)
  sw a3, 16(ra)
  sw s0, 20(ra)
  addi ra, ra, 32
  csrr t0, mepc
  addi t0, t0, 4
  csrw mepc, t0
  mret
