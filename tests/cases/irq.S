# Straight-line issue rate, and interrupts with words in IF and the receive register

.include "kdsp.inc"

.equ FIGURES, 0x1C00
.equ PLACES,  0x1C40

.set result_offset, 0

.macro keep reg
  sw \reg, result_offset(s0)
  .set result_offset, result_offset + 4
.endm

.text
.globl _start
_start:
  li gp, REGS
  li s0, 0x1800
  li s1, FIGURES
  li tp, PLACES
  la t0, trap_handler
  csrw mtvec, t0
  li t0, 0x0F0F0F0F
  li t1, 0x12345678

  # cycles and retirements over 256 independent ALU instructions
  csrr t2, mcycle
  csrr a5, minstret
  .rept 64
  add a0, t0, t1
  xor a1, t0, t1
  sub a2, t0, t1
  and a3, t0, t1
  .endr
  csrr a4, mcycle
  csrr ra, minstret
  sw t2, 0(s1)
  sw a5, 4(s1)
  sw a4, 8(s1)
  sw ra, 12(s1)

  # the same reads with nothing between them
  csrr t2, mcycle
  csrr a5, minstret
  csrr a4, mcycle
  csrr ra, minstret
  sw t2, 16(s1)
  sw a5, 20(s1)
  sw a4, 24(s1)
  sw ra, 28(s1)
  keep a0
  keep a1
  keep a2
  keep a3

  # STATUS.MAILBOX interrupts the cores, and the handler logs at ra
  li ra, 0x1900
  li t0, 1 << 12
  sw t0, CORE_IRQ_EN(gp)
  li t0, 1 << 11
  csrs mie, t0

  # Interrupt in straight-line code. The handler checks that mepc is the
  # first instruction of the block that has not run.
  li a0, 0
  li a3, 0
  li a4, 2
  li a2, 40 * 4
  la t2, 1f
  csrsi mstatus, 8
  sw t2, MAILBOX0(gp)
1:
  .rept 40
  addi a0, a0, 1
  .endr
  keep a0

  # interrupt among jumps to the next word
  li a0, 0
  li a3, 4
  li a4, 3
  li a2, 40 * 8
  la t2, 2f
  csrsi mstatus, 8
  sw t2, MAILBOX0(gp)
2:
  .rept 40
  addi a0, a0, 1
  j 3f
3:
  .endr
  keep a0

  sw zero, CORE_IRQ_EN(gp)
  finish

# Compare mepc with the count of block instructions that ran, clear the
# source and return with interrupts off.
trap_handler:
  csrr t0, mcause
  sw t0, 0(ra)
  csrr t0, mepc
  sub t0, t0, t2
  sw t0, 0(tp)
  addi tp, tp, 4
  add t1, t0, a3
  srl t1, t1, a4
  xor t1, t1, a0
  seqz t1, t1
  sltu t0, t0, a2
  and t1, t1, t0
  sw t1, 4(ra)
  addi ra, ra, 8
  li t0, 1 << 12
  sw t0, STATUS(gp)
  li t0, 0x80
  csrc mstatus, t0
  mret
