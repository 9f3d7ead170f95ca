# Uncorrectable loads with younger instructions right behind them

.include "kdsp.inc"

# data words that the host injects with two flipped bits
.equ W_UE_LOAD,   0x04
.equ W_CE_LOAD,   0x08
.equ W_REPAIR,    0x40
.equ W_QUIET,     0x200
.equ LOAD_TABLE,  0x580
.equ TRAP_LOG,    0x1A00
.equ REPAIR,      0x5EED0000

# record the PC of the load that follows, by its repair word
.macro mark index
  la t0, 8f
  sw t0, LOAD_TABLE + 4 * \index(tp)
8:
.endm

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
  li a0, REPAIR
  addi s1, tp, W_QUIET
  li a5, 0x55
  macclr 0
  macclr 1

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

  # Each load below reads a word that the handler repairs and then runs
  # again, so the instruction behind it must not have taken effect.

  # store to the faulting word, then one instruction later to another word
  addi a3, a3, 1
  mark 0
  lw a4, W_REPAIR(tp)
  sw a3, W_REPAIR(tp)
  put a4
  addi a3, a3, 1
  mark 1
  lw a4, W_REPAIR + 4(tp)
  nop
  sw a3, 0(s1)
  put a4

  # east start right behind the load
  mark 2
  lw a4, W_REPAIR + 8(tp)
  sw a2, EAST_START(gp)
  put a4

  # CSR writes at distances 1 and 2
  addi a3, a3, 1
  mark 3
  lw a4, W_REPAIR + 12(tp)
  csrrw a5, mscratch, a3
  put a4
  put a5
  addi a3, a3, 1
  mark 4
  lw a4, W_REPAIR + 16(tp)
  nop
  csrw mscratch, a3
  put a4
  csrr t1, mscratch
  put t1

  # accumulator writes at distances 1 and 2
  addi a3, a3, 0x111
  mark 5
  lw a4, W_REPAIR + 20(tp)
  mac a3, a3
  put a4
  mark 6
  lw a4, W_REPAIR + 24(tp)
  nop
  mac a3, a3
  put a4
  mark 7
  lw a4, W_REPAIR + 28(tp)
  macwr 1, a3
  put a4
  macrd t1, 0, 0
  put t1
  macrd t1, 1, 0
  put t1

  # register writes right behind the load
  mark 8
  lw a4, W_REPAIR + 32(tp)
  addi a5, a5, 1
  put a4
  put a5
  mark 9
  lw a4, W_REPAIR + 36(tp)
  lw a5, W_CE_LOAD(tp)
  put a4
  put a5

  # traps right behind the load, and a store three instructions later
  mark 10
  lw a4, W_REPAIR + 40(tp)
  ecall
  put a4
  mark 11
  lw a4, W_REPAIR + 44(tp)
  lw t1, 1(tp)
  put a4
  la t2, after_jump
  mark 12
  lw a4, W_REPAIR + 48(tp)
  jalr x0, 2(t2)
after_jump:
  put a4
  addi a3, a3, 1
  mark 13
  lw a4, W_REPAIR + 52(tp)
  nop
  nop
  sw a3, 0(s1)
  put a4

  csrr t0, mscratch
  put t0
  put a3
  finish

# Log the trap and what the younger instructions could have changed. Retry
# a load of a repair word after writing REPAIR there, and step over any
# other trap.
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
  sw a5, 24(ra)
  lw t0, 0(s1)
  sw t0, 28(ra)
  macrd t0, 0, 0
  sw t0, 32(ra)
  macrd t0, 1, 0
  sw t0, 36(ra)
  addi ra, ra, 48
  csrr t0, mtval
  srli t0, t0, 6
  addi t0, t0, -((0x1400 + W_REPAIR) >> 6)
  bnez t0, 1f
  csrr t0, mtval
  sw a0, 0(t0)
  mret
1:
  csrr t0, mepc
  addi t0, t0, 4
  csrw mepc, t0
  mret
