# Instruction set, CSRs, traps and the external interrupt

.include "kdsp.inc"

.macro op3 name, rs1, rs2
  \name t0, \rs1, \rs2
  put t0
.endm

.macro op3_all name
  op3 \name, a0, a1
  op3 \name, a2, a3
  op3 \name, a3, a2
  op3 \name, a4, a5
  op3 \name, a4, a2
  op3 \name, a1, a4
.endm

.macro branch name, rs1, rs2
  li t0, 0
  \name \rs1, \rs2, 1f
  ori t0, t0, 1
1:
  put t0
.endm

.macro branch_all name
  branch \name, a0, a1
  branch \name, a2, a3
  branch \name, a3, a2
  branch \name, a4, a4
.endm

.text
.globl _start
_start:
  li gp, REGS
  li s0, 0x1800
  li tp, 0x1400
  li s1, 0
  la t0, trap_handler
  csrw mtvec, t0

  # operands
  li a0, 0x12345678
  li a1, 0x9ABCDEF0
  li a2, -7
  li a3, 5
  li a4, 0x80000000
  li a5, 0x7FFFFFFF

  # register-register ALU and multiply
  op3_all add
  op3_all sub
  op3_all sll
  op3_all slt
  op3_all sltu
  op3_all xor
  op3_all srl
  op3_all sra
  op3_all or
  op3_all and
  op3_all mul
  op3_all mulh
  op3_all mulhsu
  op3_all mulhu
  op3 add, a0, x0
  op3 sub, x0, a0
  addi x0, a0, 5
  put x0

  # immediates
  addi t0, a1, -2048
  put t0
  addi t0, a2, 2047
  put t0
  slti t0, a2, -6
  put t0
  slti t0, a3, 4
  put t0
  sltiu t0, a2, -1
  put t0
  sltiu t0, a3, 6
  put t0
  xori t0, a0, -1
  put t0
  xori t0, a1, 0x555
  put t0
  ori t0, a0, -256
  put t0
  andi t0, a1, 0x7F0
  put t0
  andi t0, a2, -16
  put t0
  slli t0, a0, 0
  put t0
  slli t0, a0, 31
  put t0
  srli t0, a1, 1
  put t0
  srli t0, a4, 31
  put t0
  srai t0, a1, 4
  put t0
  srai t0, a4, 31
  put t0
  lui t0, 0xFEDCB
  put t0
  auipc t0, 0x12
  put t0

  # branches
  branch_all beq
  branch_all bne
  branch_all blt
  branch_all bge
  branch_all bltu
  branch_all bgeu

  # jumps and links
  jal ra, 1f
  li t0, 0xBAD
  put t0
1:
  put ra
  la t1, 2f
  jalr ra, 0(t1)
  li t0, 0xBAD
  put t0
2:
  put ra
  la t1, 3f
  jalr ra, 1(t1)
3:
  put ra

  # loads and stores of each width
  li t0, 0x8091A2F3
  sw t0, 0(tp)
  li t0, 0x7E6D5C4B
  sw t0, 4(tp)
  lb t0, 0(tp)
  put t0
  lb t0, 1(tp)
  put t0
  lb t0, 2(tp)
  put t0
  lb t0, 3(tp)
  put t0
  lbu t0, 0(tp)
  put t0
  lbu t0, 3(tp)
  put t0
  lh t0, 0(tp)
  put t0
  lh t0, 2(tp)
  put t0
  lhu t0, 2(tp)
  put t0
  lh t0, 6(tp)
  put t0
  lhu t0, 4(tp)
  put t0
  lw t0, 4(tp)
  put t0
  li t0, 0x11223344
  sb t0, 1(tp)
  lw t1, 0(tp)
  put t1
  sh t0, 2(tp)
  lw t1, 0(tp)
  put t1
  sb a2, 3(tp)
  sh a0, 4(tp)
  sb a1, 7(tp)
  lw t1, 0(tp)
  put t1
  lw t1, 4(tp)
  put t1
  sw a4, -4(tp)
  lw t1, -4(tp)
  put t1

  # MAC lanes, shifts and saturation
  macclr 0
  macclr 1
  li t0, 0x7FFF8000
  li t1, 0x7FFF7FFF
  mac t0, t1
  mac t0, t1
  mac t1, t1
  macrd t2, 0, 0
  put t2
  macrd t2, 1, 0
  put t2
  macrd t2, 1, 4
  put t2
  macrd t2, 0, 31
  put t2
  macwr 0, a4
  li t0, 0x00017FFF
  mac t0, t0
  macrd t2, 0, 0
  put t2
  macrd t2, 0, 1
  put t2
  macwr 1, a5
  li t0, 0x7FFF0000
  mac t0, t0
  macrd t2, 1, 0
  put t2
  macrd t2, 1, 3
  put t2
  macwr 0, a2
  macrd t2, 0, 0
  put t2
  macclr 1
  macrd t2, 1, 0
  put t2

  # 40-bit wrap of lane 0
  macwr 0, a5
  li t0, 0x80008000
  li t1, 600
1:
  mac t0, t0
  addi t1, t1, -1
  bnez t1, 1b
  macrd t2, 0, 31
  put t2
  macrd t2, 0, 8
  put t2
  macrd t2, 0, 0
  put t2
  macrd t2, 1, 31
  put t2

  # CSR access
  li t0, 0x5A5A1234
  csrw mscratch, t0
  csrrs t1, mscratch, a3
  put t1
  csrrc t1, mscratch, a0
  put t1
  csrrwi t1, mscratch, 21
  put t1
  csrrsi t1, mscratch, 8
  put t1
  csrrci t1, mscratch, 1
  put t1
  csrr t1, mscratch
  put t1
  csrr t1, misa
  put t1
  csrr t1, mhartid
  put t1
  csrr t1, mvendorid
  put t1
  csrr t1, marchid
  put t1
  csrr t1, mimpid
  put t1
  csrr t1, mstatus
  put t1
  csrr t1, mip
  put t1
  li t0, -1
  csrw mie, t0
  csrr t1, mie
  put t1
  csrw mie, zero
  csrr t1, mtvec
  csrw mtvec, t0
  csrr t2, mtvec
  put t2
  csrw mtvec, t1
  li t0, 0x1234
  csrw mepc, t0
  csrr t1, mepc
  put t1
  li t0, 0xCAFE0001
  csrw mtval, t0
  csrr t1, mtval
  put t1
  li t0, 5
  csrw mcause, t0
  csrr t1, mcause
  put t1
  csrr t0, minstret
  nop
  nop
  csrr t1, minstret
  sub t1, t1, t0
  put t1
  csrr t0, mcycle
  csrr t1, mcycle
  sltu t1, t0, t1
  put t1
  csrr t1, mcycleh
  put t1
  csrr t1, minstreth
  put t1

  # counter writes
  li t0, 5
  csrw mcycleh, t0
  csrr t1, mcycleh
  put t1
  csrw mcycleh, zero
  csrw mcycle, zero
  csrr t1, mcycle
  sltiu t1, t1, 16
  put t1
  li t0, 7
  csrw minstreth, t0
  csrr t1, minstreth
  put t1
  csrw minstreth, zero
  li t0, 1000
  csrw minstret, t0
  csrr t1, minstret
  addi t1, t1, -1000
  sltiu t1, t1, 4
  put t1

  # Write minstret and read it back at 0x1100. The value written must be
  # the value that the next instruction reads, so the writing instruction
  # is not counted on top of its write.
  li s1, 0x1100
  li t0, 1000
  csrw minstret, t0
  csrr t1, minstret
  sw t1, 0(s1)
  .rept 10
  nop
  .endr
  csrr t1, minstret
  sw t1, 4(s1)
  li t0, 2000
  csrrw t1, minstret, t0
  sw t1, 8(s1)
  csrr t1, minstret
  sw t1, 12(s1)

  # Write the high half with the low half at all ones. An increment on top of
  # either write carries into the high half or moves the low half.
  li t0, -1
  li t2, 7
  csrw minstret, t0
  csrw minstreth, t2
  csrr t1, minstreth
  csrr t0, minstret
  csrr t2, minstreth
  sw t1, 16(s1)
  sw t0, 20(s1)
  sw t2, 24(s1)

  # write all ones, then zero, to the low half
  li t0, -1
  csrw minstreth, zero
  csrw minstret, t0
  csrw minstret, zero
  csrr t1, minstreth
  sw t1, 28(s1)
  li s1, 0
  fence
  .word 0x0000100F
  wfi

  # illegal encodings
  .word 0x00000000
  .word 0xFFFFFFFF
  .word 0x00000833
  .word 0x00088093
  .word 0x014080B3
  .word 0x023140B3
  .word 0x00200073
  .word 0x10200073
  .insn i 0x0b, 4, x0, x0, 0
  .insn r 0x0b, 0, 1, x0, a0, a1
  .insn i 0x0b, 1, a0, x0, 64
  .insn i 0x0b, 2, x0, a0, 0x400
  .insn i 0x0b, 3, x0, x0, 0x7C0
  csrr t1, 0x7C0
  csrr t1, 0xC00

  # environment calls
  ecall
  ebreak

  # misaligned and out-of-range data
  lw t1, 2(tp)
  lh t1, 1(tp)
  lhu t1, 3(tp)
  sw t1, 2(tp)
  sh t1, 1(tp)
  li t2, 0x0100
  lw t1, 0(t2)
  sw t1, 0(t2)
  li t2, 0x3000
  lw t1, 0(t2)
  sw t1, 0(t2)
  li t2, 0x2100
  lw t1, 0(t2)
  sw t1, 0(t2)
  li t2, 0x00011400
  lw t1, 0(t2)
  sw t1, 0(t2)
  li t2, 0xFFFFF400
  lbu t1, 0(t2)
  lb t1, MAILBOX0(gp)
  lh t1, MAILBOX1+2(gp)
  sb t1, MAILBOX1(gp)
  sh t1, MAILBOX1(gp)

  # misaligned targets and fetch faults
  la t2, 4f
  addi t2, t2, 2
  jalr ra, 0(t2)
  .word 0x00000363
  .word 0x00001363
  .word 0x006000EF
4:
  put ra
  li t2, 0x1000
  jalr ra, 0(t2)
  li t2, 0x2000
  jalr ra, 0(t2)
  put s1

  # products and accumulations of pseudo-random operands
  li a0, 0x2545F491
  li a1, 0x9E3779B9
  li a2, 0
  li a3, 0
  li a5, 48
  macclr 0
  macclr 1
8:
  slli t0, a0, 13
  xor a0, a0, t0
  srli t0, a0, 17
  xor a0, a0, t0
  slli t0, a0, 5
  xor a0, a0, t0
  add a1, a1, a0
  xori a1, a1, 0x5A5
  mul t0, a0, a1
  xor a2, a2, t0
  mulh t0, a0, a1
  add a2, a2, t0
  mulhsu t0, a1, a0
  xor a3, a3, t0
  mulhu t0, a0, a1
  add a3, a3, t0
  mac a0, a1
  addi a5, a5, -1
  bnez a5, 8b
  put a2
  put a3
  macrd t0, 0, 0
  put t0
  macrd t0, 0, 12
  put t0
  macrd t0, 1, 0
  put t0

  # external interrupt from STATUS.MAILBOX
  li t0, 1 << 12
  sw t0, CORE_IRQ_EN(gp)
  li t0, 1 << 11
  csrs mie, t0
  csrsi mstatus, 8
  li t0, 0x1234
  sw t0, MAILBOX0(gp)
5:
  beqz s1, 5b
  sw zero, CORE_IRQ_EN(gp)
  put s1
  csrr t1, mstatus
  put t1
  lw t1, STATUS(gp)
  put t1
  finish

trap_handler:
  csrr t0, mcause
  put t0
  bltz t0, 7f
  csrr t0, mtval
  put t0
  csrr t0, mepc
  put t0
  csrr t0, mstatus
  put t0
  csrr t0, mcause
  li t1, 1
  bne t0, t1, 6f
  csrw mepc, ra
  mret
6:
  csrr t0, mepc
  addi t0, t0, 4
  csrw mepc, t0
  mret

# clear the interrupt source and return with interrupts off
7:
  csrr t0, mstatus
  put t0
  li t1, 1 << 12
  sw t1, STATUS(gp)
  li t1, 0x80
  csrc mstatus, t1
  li s1, 1
  mret
