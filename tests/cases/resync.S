# Lockstep loop for fault injection and resync

.include "kdsp.inc"

.equ STOP_TOKEN, 0x5709
.equ HELD_TOKEN, 0x4E1D
.equ DONE_TOKEN, 0xD04E
.equ SPIN_TOKEN, 0x5414
.equ SPINNING_TOKEN, 0x5415
.equ MAC_TOKEN, 0x3AC0
.equ MAC_RUNNING_TOKEN, 0x3AC1
.equ MAC_DONE_TOKEN, 0x3AC2
.equ STORE_TOKEN, 0x6A41
.equ FAULT_TOKEN, 0x6A42
.equ W1_TOKEN, 0x6A43
.equ M2_TOKEN, 0x6A44

.text
.globl _start
_start:
  li gp, REGS
  li tp, 0x1800
  li t0, 0x11111111
  li t1, 0x22222222
  li t2, 0x33333333
  li s0, 0x44444444
  li s1, 0x55555555
  li sp, 0x66666666
  la ra, spin
  la a5, trap_handler
  csrw mtvec, a5
  li a5, 0x5C4A7C11
  csrw mscratch, a5
  macclr 0
  macclr 1

  # every pass reads x1 and x5 to x9 and keeps off DMEM, so a clear holds nothing here
loop:
  add a0, t0, t1
  xor a1, t2, s0
  sub a2, s1, t0
  or a3, t1, s1
  add a3, a3, ra
  lw a4, MAILBOX1(gp)
  li a5, HELD_TOKEN
  beq a4, a5, held
  li a5, SPIN_TOKEN
  beq a4, a5, spin_setup
  li a5, MAC_TOKEN
  beq a4, a5, mac_run
  srli a5, a4, 8
  addi a5, a5, -0x6A
  beqz a5, memory_cases
  li a5, STOP_TOKEN
  bne a4, a5, loop

  # final work on every register and both accumulators
final:
  sw a0, 0(tp)
  sw a1, 4(tp)
  sw a2, 8(tp)
  sw a3, 12(tp)
  li a5, 20
1:
  add a0, a0, t0
  xor a1, a1, a0
  mac t1, t2
  mac s0, s1
  addi a5, a5, -1
  bnez a5, 1b
  macrd a2, 0, 0
  macrd a3, 1, 0
  sw a0, 32(tp)
  sw a1, 36(tp)
  sw a2, 40(tp)
  sw a3, 44(tp)
  sw t0, 48(tp)
  sw t1, 52(tp)
  sw t2, 56(tp)
  sw s0, 60(tp)
  sw s1, 64(tp)
  sw sp, 68(tp)
  sw ra, 72(tp)

  # read back the CSRs that a resync copies, so that a wrong copy shows as a mismatch
  csrr a5, mcycle
  csrr a5, mcycleh
  csrr a5, minstret
  csrr a5, minstreth
  csrr a5, mstatus
  csrr a5, mie
  csrr a5, mepc
  csrr a5, mcause
  csrr a5, mtval
  csrr a5, mscratch
  sw a5, 76(tp)
  csrr a5, mtvec
  sw a5, 80(tp)
  finish

  # use x2, then load while the host clears DMEM, and answer once
held:
  li a2, 0x5A5A5A5A
  add a0, sp, t1
  lw a2, 16(tp)
  sw a2, 20(tp)
  sw a0, 24(tp)
  li a5, DONE_TOKEN
  sw a5, MAILBOX1(gp)
  j loop

  # pick one of the cases of tokens 0x6A41 to 0x6A44
memory_cases:
  li a5, STORE_TOKEN
  beq a4, a5, held_store
  li a5, FAULT_TOKEN
  beq a4, a5, fault_store
  li a5, W1_TOKEN
  beq a4, a5, granted_w1
  j granted_m2

  # Use x2, then store a byte and a word into one bank. The word misses
  # the bank behind the byte's read-modify-write, and the resync halts the
  # cores while DMEM holds it, after the word store has retired.
held_store:
  add a0, sp, t1
  sb t0, 97(tp)
  sw t2, 104(tp)
  sw a0, 108(tp)
  j answer

  # The same behind an uncorrectable load. The first pass traps at the
  # load and cancels the stores, the handler repairs the word, and the
  # second pass uses x2 and stores once.
fault_store:
  lw a2, 112(tp)
  add a0, sp, t1
  sb t0, 117(tp)
  sw t2, 124(tp)
  sw a2, 128(tp)
  sw a0, 132(tp)
  j answer

  # Use x2 right ahead of a load, so that the resync halts the cores with
  # the granted load in W1, and one cycle earlier with the load in M2.
granted_w1:
  add a0, sp, t1
  lw a2, 16(tp)
  sw a2, 136(tp)
  j answer

granted_m2:
  add a0, sp, t1
  nop
  lw a2, 4(tp)
  sw a2, 140(tp)

answer:
  sw a0, 144(tp)
  li a5, DONE_TOKEN
  sw a5, MAILBOX1(gp)
  j loop

  # Run mac instructions with one voted register write per pass. The host
  # flips a1 in one core. The add that reads it is followed by macs, which
  # are in MEM and WB when the resync halts the cores.
mac_run:
  li a5, MAC_RUNNING_TOKEN
  sw a5, MAILBOX1(gp)
  li a1, 0x1234
  li a4, 600
1:
  add a2, a1, a4
  mac t1, t2
  mac s0, s1
  mac t1, s0
  mac t2, s1
  mac t1, t2
  mac s0, s1
  addi a4, a4, -1
  bnez a4, 1b
  macrd a2, 0, 8
  macrd a3, 1, 8
  sw a1, 84(tp)
  sw a2, 88(tp)
  sw a3, 92(tp)
  macclr 0
  macclr 1
  li a5, MAC_DONE_TOKEN
  sw a5, MAILBOX1(gp)
  j loop

  # jump to itself through x1 until the failed-core interrupt
spin_setup:
  li a5, 0xE
  sw a5, CORE_IRQ_EN(gp)
  li a5, 1 << 11
  csrs mie, a5
  csrsi mstatus, 8
  li a5, SPINNING_TOKEN
  sw a5, MAILBOX1(gp)
spin:
  jalr x0, 0(ra)
after_spin:
  sw zero, CORE_IRQ_EN(gp)
  j loop

# repair the word of a load access fault and run the load again
trap_handler:
  csrr a5, mcause
  addi a5, a5, -5
  bnez a5, 1f
  csrr a5, mtval
  sw t0, 0(a5)
  mret

# leave the spin with interrupts off
1:
  csrr a5, mcause
  sw a5, 28(tp)
  la a5, after_spin
  csrw mepc, a5
  li a5, 0x80
  csrc mstatus, a5
  mret
