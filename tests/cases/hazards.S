# Hazard sequences of loads, multiplies, accumulators and forwarding

.include "kdsp.inc"

# results and cycle figures at fixed offsets from s0 and s1
.set result_offset, 0
.set time_offset, 0

.macro keep reg
  sw \reg, result_offset(s0)
  .set result_offset, result_offset + 4
.endm

# a case runs between tbegin and tcase, its reference between tbegin and
# tref, which stores the extra cycles of the case and the stated figure
# (-1 where none is stated), with a4, a5 and sp reserved
.macro tbegin
  csrr a4, mcycle
.endm

.macro tcase
  csrr a5, mcycle
  sub sp, a5, a4
.endm

.macro tref cycles
  csrr a5, mcycle
  sub a5, a5, a4
  sub a5, sp, a5
  sw a5, time_offset(s1)
  li a5, \cycles
  sw a5, time_offset + 4(s1)
  .set time_offset, time_offset + 8
.endm

# load use at distances 1, 2 and 3 for one load width
.macro load_use load, offset
  tbegin
  \load t0, \offset(tp)
  add t1, t0, a0
  tcase
  keep t1
  tbegin
  \load t0, \offset(tp)
  add t1, a1, a0
  tref 2

  tbegin
  \load t0, \offset(tp)
  add t2, a1, a1
  add t1, a0, t0
  tcase
  keep t1
  tbegin
  \load t0, \offset(tp)
  add t2, a1, a1
  add t1, a0, a1
  tref 1

  tbegin
  \load t0, \offset(tp)
  add t2, a1, a1
  add t2, t2, a1
  sub t1, t0, a0
  tcase
  keep t1
  tbegin
  \load t0, \offset(tp)
  add t2, a1, a1
  add t2, t2, a1
  sub t1, a1, a0
  tref 0

  \load t0, \offset(tp)
  keep t0
  \load t0, \offset(tp)
  mul t1, t0, a1
  keep t1
  \load t0, \offset(tp)
  xor t1, t0, a0
  add t1, t1, t0
  keep t1
.endm

# an instruction behind a load and 0 to 2 nops, against an add
.macro timed_behind_load insn, gap, cycles
  tbegin
  lw t0, 0(tp)
  .rept \gap
  nop
  .endr
  \insn
  tcase
  tbegin
  lw t0, 0(tp)
  .rept \gap
  nop
  .endr
  add t2, a0, a1
  tref \cycles
.endm

.text
.globl _start
_start:
  li gp, REGS
  li s0, 0x1800
  li s1, 0x1C00
  li tp, 0x1400
  li a0, 0x01234567
  li a1, 0x7654321F

  # operands in memory
  li t0, 0x8F7E6DA5
  sw t0, 0(tp)
  li t0, 0x1400
  sw t0, 4(tp)
  la t0, branch_target
  sw t0, 8(tp)
  li t0, 0x00030005
  sw t0, 12(tp)

  # load use for every width and byte lane
  load_use lb, 3
  load_use lbu, 1
  load_use lh, 2
  load_use lhu, 2
  load_use lw, 0

  # load feeding an address, a store, a branch and a jump
  tbegin
  lw t0, 4(tp)
  lw t1, 0(t0)
  tcase
  keep t1
  tbegin
  lw t0, 4(tp)
  lw t1, 0(tp)
  tref 2
  lw t0, 0(tp)
  sw t0, 16(tp)
  lw t1, 16(tp)
  keep t1
  lw t0, 0(tp)
  sh t0, 22(tp)
  lw t1, 20(tp)
  keep t1
  li t1, 0
  lw t0, 4(tp)
  li t2, 0x1400
  beq t0, t2, 1f
  li t1, 0xBAD
1:
  keep t1
  lw t0, 8(tp)
  jalr ra, 0(t0)
  keep t1
  lw x0, 0(tp)
  add t1, x0, x0
  keep t1

  # an instruction held in EX behind a load keeps its forwarded operands
  mv a2, tp
  addi a2, a2, 4
  lw t1, 0(tp)
  lw t0, 0(a2)
  keep t0
  li t2, 0x1111
  addi t2, t2, 0x222
  lw t1, 0(tp)
  sw t2, 80(tp)
  lw t0, 80(tp)
  keep t0
  addi a2, a2, 80
  lw t1, 0(tp)
  sw t2, 0(a2)
  lw t0, 84(tp)
  keep t0
  macclr 0
  li t2, 0x30003
  addi t2, t2, 4
  lw t1, 0(tp)
  mac t2, t2
  macrd t0, 0, 0
  keep t0
  addi t2, t2, 1
  lw t1, 0(tp)
  add t0, t2, t2
  keep t0
  addi x0, x0, 7
  add t1, x0, x0
  keep t1

  # multiply consumers at distances 1, 2 and 3
  li a2, 0xFFFF8001
  li a3, 0x7FFF0003
  mul t0, a2, a3
  add t1, t0, a0
  keep t1
  mulh t0, a2, a3
  add t2, a1, a1
  add t1, t0, a0
  keep t1
  mulhsu t0, a2, a3
  add t2, a1, a1
  add t2, a1, a1
  add t1, t0, a0
  keep t1
  mulhu t0, a2, a3
  sub t1, a0, t0
  keep t1
  mul t0, a2, a3
  mul t1, t0, a3
  mulhu t2, t1, t0
  keep t1
  keep t2
  mul t0, a0, a1
  keep t0
  li t1, 0
  mulhu t0, a3, a3
  li t2, 0x3FFF0001
  bne t0, t2, 2f
  li t1, 1
2:
  keep t1
  li t0, 0x00000404
  li t1, 5
  mul t2, t0, t1
  lw t1, 0(t2)
  keep t1

  # multiply timing, recorded without a stated figure
  tbegin
  mul t0, a2, a3
  add t1, t0, a0
  tcase
  tbegin
  add t0, a2, a3
  add t1, a1, a0
  tref -1
  tbegin
  mul t0, a2, a3
  add t1, a1, a0
  tcase
  tbegin
  add t0, a2, a3
  add t1, a1, a0
  tref -1

  # accumulator write then read of the same lane
  tbegin
  macwr 0, a0
  macrd t0, 0, 0
  nop
  tcase
  keep t0
  tbegin
  macwr 0, a0
  nop
  macrd t0, 0, 0
  tref 1
  tbegin
  mac a1, a1
  macrd t0, 0, 4
  nop
  tcase
  keep t0
  tbegin
  mac a1, a1
  nop
  macrd t0, 0, 4
  tref 1
  tbegin
  macclr 0
  macrd t0, 0, 0
  nop
  tcase
  keep t0
  tbegin
  macclr 0
  nop
  macrd t0, 0, 0
  tref 1

  # accumulator write then read of the other lane
  tbegin
  macwr 0, a0
  macrd t0, 1, 0
  nop
  tcase
  keep t0
  tbegin
  macwr 0, a0
  nop
  macrd t0, 1, 0
  tref 0
  tbegin
  macclr 1
  macrd t0, 0, 0
  nop
  tcase
  keep t0
  tbegin
  macclr 1
  nop
  macrd t0, 0, 0
  tref 0
  macwr 1, a1
  macrd t0, 1, 0
  keep t0
  mac a0, a1
  macrd t0, 1, 2
  keep t0
  macclr 1
  macrd t0, 1, 0
  keep t0
  lw t1, 12(tp)
  mac t1, t1
  macrd t0, 0, 0
  keep t0
  mac t1, a0
  add t2, a1, a1
  macrd t0, 0, 0
  keep t0
  macrd t0, 1, 0
  keep t0

  # dependent ALU chains through both forward registers and the write bypass
  tbegin
  add t0, a0, a1
  sub t0, t0, a1
  xor t0, a1, t0
  slli t0, t0, 3
  srai t0, t0, 1
  or t0, t0, a0
  and t0, a1, t0
  sltu t1, t0, a1
  tcase
  keep t0
  keep t1
  tbegin
  add t0, a0, a1
  sub t1, a0, a1
  xor t2, a1, a0
  slli ra, a0, 3
  srai a2, a1, 1
  or a2, a0, a1
  and a3, a1, a0
  sltu a2, a0, a1
  tref 0
  add t0, a0, a1
  add t1, a0, a0
  add t2, t0, t1
  sub t0, t2, t0
  add t1, t1, t2
  xor t2, t0, t2
  keep t0
  keep t1
  keep t2
  lui t0, 0x12345
  addi t0, t0, 0x678
  auipc t1, 0
  sub t1, t1, t0
  keep t0
  keep t1
  csrr t0, mscratch
  addi t0, t0, 1
  csrw mscratch, t0
  csrr t1, mscratch
  addi t1, t1, 1
  keep t1
  add t0, a0, a1
  sw t0, 24(tp)
  addi t0, tp, 24
  lw t1, 0(t0)
  keep t1
  addi t0, tp, 28
  sw a1, 0(t0)
  lw t1, 28(tp)
  add t2, t1, t1
  keep t2
  li t1, 0
  add t0, a0, a0
  bne t0, a0, 3f
  li t1, 0xBAD
3:
  keep t1

  # sub-word stores followed by loads of the same word
  sw a0, 32(tp)
  sb a1, 33(tp)
  lw t0, 32(tp)
  keep t0
  sb a1, 34(tp)
  sb a0, 35(tp)
  lw t0, 32(tp)
  keep t0
  sh a1, 32(tp)
  lbu t0, 33(tp)
  keep t0
  sb a0, 36(tp)
  sh a1, 38(tp)
  sb a1, 37(tp)
  lw t0, 36(tp)
  keep t0
  sw a1, 40(tp)
  lw t0, 40(tp)
  sb t0, 41(tp)
  lh t1, 40(tp)
  keep t1

  # sub-word stores followed by loads of another bank
  tbegin
  sb a1, 0x201(s0)
  lw t0, -0x400(tp)
  nop
  tcase
  keep t0
  tbegin
  sw a1, 0x200(s0)
  lw t0, -0x400(tp)
  nop
  tref 0
  tbegin
  sh a0, -0x3FE(tp)
  lw t0, 0x204(s0)
  nop
  tcase
  keep t0
  tbegin
  sw a0, -0x400(tp)
  lw t0, 0x204(s0)
  nop
  tref 0
  tbegin
  sb a0, 45(tp)
  lw t0, 0x100(s1)
  nop
  tcase
  keep t0
  tbegin
  sw a0, 44(tp)
  lw t0, 0x100(s1)
  nop
  tref 0
  tbegin
  sh a1, 0x102(s1)
  lw t0, 48(tp)
  nop
  tcase
  keep t0
  tbegin
  sw a1, 0x100(s1)
  lw t0, 48(tp)
  nop
  tref 0

  # stores, CSR writes and accumulator writes wait for the check of a load
  timed_behind_load "sw a0, 64(tp)", 0, 2
  timed_behind_load "sw a0, 64(tp)", 1, 1
  timed_behind_load "sw a0, 64(tp)", 2, 0
  timed_behind_load "csrw mscratch, a0", 0, 2
  timed_behind_load "csrw mscratch, a1", 1, 1
  timed_behind_load "mac a0, a1", 0, 1
  timed_behind_load "mac a0, a1", 1, 0
  timed_behind_load "macwr 1, a0", 0, 1
  timed_behind_load "macclr 1", 0, 1
  # a load waits for nothing, and the 2 cycles are its own extra MEM cycles
  timed_behind_load "lw t1, 4(tp)", 0, 2
  macrd t0, 0, 0
  keep t0
  csrr t0, mscratch
  keep t0
  lw t0, 64(tp)
  keep t0

  li t0, -1
  sw t0, time_offset(s1)
  finish

branch_target:
  li t1, 0x600D
  jalr x0, 0(ra)
