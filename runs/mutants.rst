=======================
Mutants and their tests
=======================

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic, and runs all twelve testbench runs on each. You run it with
``make test BUILD=...``, which runs ``lock,design,bench,mutants`` into its own
folder. The draw follows the text of the RTL, so a change to the testbench alone
keeps the same mutants and their numbers.

At commit fb8ec3d the check passed both bars with six survivors. Each survivor
was read in the RTL and then run from the check's own mutated netlist, with the
testbench rebuilt against it, to find which port shows the change. Four of
them now fail a directed case. The other two change no port in any mode that
the testbench can drive, for the reasons in `Mutants that survive`_.

.. list-table::
   :header-rows: 1

   * - Draw
     - fb8ec3d
     - With the new cases
   * - all, at least 85%
     - 26 of 30, 86.7%
     - 28 of 30, 93.3%
   * - control, at least 70%
     - 18 of 20, 90%
     - 20 of 20, 100%

New cases
=========

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - Mutant
     - Change
     - Run and case
     - What fails on the mutant
   * - 12
     - ``host_granted_q`` stuck at 1 in ``scrub_written`` of IMEM
     - ``test=registers``, IMEM scrub of the word that the host wrote last
     - The host address and write flag stay on the side path after a
       transfer, so the scrubber sees the last injection as a write in every
       cycle and drops its write-back. A later host read corrects the word
       again: ``ERR_IMEM`` reads ``00000002``, expected ``00000001``.
   * - 107
     - ``write_strobe`` stuck at 1 for ``CORE_IRQ_EN``
     - ``test=registers``, reads with junk write data
     - A read of CORE_IRQ_EN loads the write data held in the crossing. The
       earlier reads drove ``ahb_hwdata`` at 0 and so could not show it. After
       reads with junk on ``ahb_hwdata`` the register reads ``000017ff``.
   * - 30
     - ``u_fab_reset`` output stuck at 1 with ``scan_mode`` high
     - ``test=resets``, ``fab_rst_n`` in the capture mode
     - The fabric side is never reset in the capture mode. ``ahb_hrdata``
       keeps ``0ca97001`` after the assertion, and the write offered during
       the reset is accepted with wait states.
   * - 109
     - core B takes the scratch item at every resync write
     - ``test=resync``, upset copied into mscratch before its resync
     - When the scratch item is read, core B's copy holds the high word of
       ``minstret`` from an earlier item write, so it sides with core A's
       upset copy in the vote. The word stored from mscratch after the resync
       reads ``ffffdfff``, the model ``ffffffff``.

The capture-mode case sets ``scan_mode`` with ``scan_en`` low and asserts only
``fab_rst_n``. It leaves ``rst_n`` alone, because in that mode the core-domain
reset would reach the bank drivers without the one-cycle hold described in the
specification. The mscratch case uses the new program ``csr_upset.S``. The
host flips bit 13 of t0 in core A while the program polls MAILBOX1. The program
then copies t0 into mscratch, which no voter sees, and reads mscratch into a
voted register, which starts the resync.

Each case was seen to fail on its mutant and to pass on the design, with the
mutated netlist of the check built against the new testbench. The check at
commit 81dc175 then gave::

  PASS  bench        16 of 16 items passed, 75 s
  PASS  mutants      2 of 2 items passed, 369 s
          note: survivor 19 (all): rtl/kdsp_dmem_request.sv:159: u_dmem.u_request.minority_q is never reset
          note: survivor 20 (all): rtl/kdsp_scrubber.sv:138: '~granted_q' stuck at 1 in 'requested_q & ~granted_q', in the logic of u_dmem.u_scrub.lost

The 75 s of the bench check include the Verilator build. The twelve runs
themselves took 3.3 s of simulation together.

Registered resync halt
======================

Once each core registered the resync halt, the check again passed both bars,
with four survivors. Two are the scrubber and request survivors below, which
the new draw numbers 19 and 23. The other two are new::

  PASS  mutants      2 of 2 items passed, 516 s
          note: survivor 17 (all): rtl/kdsp_resync.sv:316: 'mark_core[core] | fail_clear[core]' stuck at 0, in the logic of u_resync.u_window.d
          note: survivor 108 (control): rtl/dsp_core_csr.sv:118: 'state_write_index == ITEM_SCRATCH' stuck at 1, in the logic of u_core_b.u_csr.state_scratch

Mutant 108 is the scratch-item mutant that the mscratch case caught before.
It still corrupts the copy. Core B's mscratch holds the high word of an
earlier item (0) when the scratch item is read, so the vote with core A's
upset copy gives ``ffffdfff`` and all three cores are written with it. The
case no longer saw this, because the registered flags and halt delay the
halt, so the second ``csrr`` of mscratch now reads before the halt as well.
Both registers are then restored by the register items of the copy, and
nothing reads mscratch after the resync. The program now waits 64 loop passes and reads mscratch a third
time into a stored word.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Mutant 108
   * - ``test=resync``, before
     - pass, 3 words compared
     - pass
   * - ``test=resync``, third read of mscratch
     - pass, 4 words compared
     - ``FAIL: DMEM 180c = ffffdfff, model ffffffff``

The mutant runs used the check's own mutated build with
``+signoff_mutant=108``, which loads the new program image at run time.
The check with the new program then gave 27 of 30 in the all draw (90%) and
20 of 20 in control logic, with mutant 108 caught by ``test=resync``::

  PASS  bench        16 of 16 items passed, 84 s
  PASS  mutants      2 of 2 items passed, 233 s
          note: survivor 17 (all): rtl/kdsp_resync.sv:316: 'mark_core[core] | fail_clear[core]' stuck at 0, in the logic of u_resync.u_window.d
          note: survivor 19 (all): rtl/kdsp_scrubber.sv:138: '~granted_q' stuck at 1 in 'requested_q & ~granted_q', in the logic of u_dmem.u_scrub.lost
          note: survivor 23 (all): rtl/kdsp_dmem_request.sv:191: u_dmem.u_request.minority_q is never reset

The twelve runs took 4.8 s of simulation together.

Mutant 17 keeps a core's tally in the resync window when the core is marked
or its FAIL bit is cleared. A mark on the fourth resync wraps the two-bit tally
to 0 anyway, so only a mark as a repeat, or a clear, leaves a different count.
At the ports, a later series of resyncs inside the same window (1024 cycles
from its first resync) then marks the core after fewer than four resyncs. The
stuck-bit cases in ``test=stuck`` cleared the mark only after the window had
closed, so they could not see it.

Resync window
=============

The mutant is bit 0 of the OR, so it keeps the tally of core A alone.

``test=stuck`` now ends with a case that marks core A as a repeat and clears
the mark inside the same window. The x5 bit of the previous case is released,
FAIL_C is cleared, and one resync repairs core C. The case then waits 1100
cycles, so that the repair's own window is closed, and sends the program into
its spin through x1. With bit 7 of x1 held in core A, the first resync opens
the window and the second marks core A as a repeat. The host reads ERR_RESYNC
and clears FAIL_A at once. The held bit then trips the loop on every pass, with
instructions retiring between the resyncs, so the design must mark core A again
on the fourth resync after the clear. The case checks that ERR_RESYNC grew by
exactly four resyncs and one mark, and that the second mark came within 900
cycles of the first, which keeps every resync inside the window.

The reference model was not changed. It has no cycle timing, so it cannot
track the window. The testbench checks the counts from the rule in the
specification, section Failed core, and sets the model's FAIL_A bit after each
mark as the earlier stuck-bit cases do for FAIL_C.

The case was first written with core C. It failed on a copy of
``kdsp_resync.sv`` in the build folder whose line 316 read ``if (1'b0)
begin``, which drops the clear for all three cores, with ERR_RESYNC
``00020004`` after the second mark. The check's own mutant 17 passed it,
because that mutant leaves cores B and C alone. The case was then moved to
core A and run from the check's own mutated build with ``+signoff_mutant=17``.

.. list-table::
   :header-rows: 1

   * - Build
     - ERR_RESYNC after the repeat mark
     - After the second mark
     - Cycles between the marks
     - ``test=stuck``
   * - RTL
     - ``00010002``
     - ``00020006``
     - 251
     - pass
   * - Mutant 17
     - ``00010002``
     - ``00020004``
     - 132
     - fail

The check's mutated build gave, with ``+signoff_mutant=17``::

  [9524] window: repeat mark 44 cycles after x1 held, ERR_RESYNC 00010002, FAIL_A cleared
  [9654] window: second mark 132 cycles after the first, STATUS 00000003 ERR_RESYNC 00020004
  FAIL: window: ERR_RESYNC 00020004, expected 00020006 for a mark on the fourth resync after the clear
  BENCH FAIL

The same build with no mutant selected passed, with the second mark 251
cycles after the first and ERR_RESYNC ``00020006``.

The mutant keeps the tally of 2 that the repeat mark left, so it marks core A
on the second resync after the clear. The twelve runs on the RTL took 4.8 s of
simulation together, of which ``test=stuck`` took 0.25 s.

The check with the new case then gave 28 of 30 in the all draw (93.3%) and
20 of 20 in control logic, with mutant 17 caught by ``test=stuck``::

  PASS  bench        16 of 16 items passed, 105 s
  PASS  mutants      2 of 2 items passed, 513 s
          note: survivor 19 (all): rtl/kdsp_scrubber.sv:138: '~granted_q' stuck at 1 in 'requested_q & ~granted_q', in the logic of u_dmem.u_scrub.lost
          note: survivor 23 (all): rtl/kdsp_dmem_request.sv:191: u_dmem.u_request.minority_q is never reset

Mutants that survive
====================

19 (all), ``rtl/kdsp_scrubber.sv`` line 138, ``lost`` without ``~granted_q``
  ``lost`` only feeds the wait counter, and the counter only feeds ``aged_q``,
  which is ANDed with ``req & lost``. A granted request drops ``req`` in the
  next cycle, because ``req`` contains ``~granted_q``. The mutant therefore
  counts one more cycle at the grant, in a cycle where ``req`` is low, and the
  counter returns to zero one edge later with ``requested_q`` low, as in the
  design. ``aged`` is the same in every cycle. This was proved for the
  scrubber alone, with ``grant`` and every other input free, by k-induction in
  SymbiYosys (depth 6, with the invariant that the two counters are equal or
  the design's is 0 while ``requested_q`` is low). The same proof with the
  counters held equal fails at the third step, so the counters do differ. The
  proofs ran on copies in the build folder and are not part of the
  repository.

23 (all), ``rtl/kdsp_dmem_request.sv`` line 191, ``minority_q`` without reset
  ``mismatch_q`` keeps its reset and is the OR of the bits that ``minority_q``
  holds, since both load at the same edges from the same vote. The resync
  controller reads ``dmem_minority`` only in a group whose ``dmem_mismatch``
  is high. The mutant's ``minority_q`` can differ from the design's only from
  the assertion of the core-domain reset up to the first ``clk`` edge after
  its release. ``mismatch_q`` is 0 for all that time, and the resync
  controller is held in reset by the same ``core_rst_n``. This holds in the
  capture mode as well, where ``rst_n`` acts straight from its pin. A
  k-induction proof of the request block alone (depth 4) showed that the
  mutant's ``vote_minority`` equals the design's in every cycle with
  ``vote_mismatch`` high. A copy with the mutant's minority bits rotated fails
  the same proof.

Faults in the two-lane logic
============================

The sign-off bench and the mutants check elaborate ``kozhikode_dsp`` at its
default, ``MAC_LANES = 1``. There the generate blocks of the second lane
(``g_two_lanes`` and ``g_partial_two`` of ``dsp_core_product``, ``g_lane1`` of
``dsp_core`` and the two-lane selects) are switched off, so no fault in them
can change a port, and the mutants check does not draw from them. One such
fault, the assignment of ``second_carry`` removed from ``g_two_lanes`` (the
second lane's carry vector, line 45 of ``dsp_core_product.sv``), passed every
test in CI, although at ``MAC_LANES = 2`` it changes the products at the
ports.

``make bench-lanes`` builds the same bench, unchanged but for the ``dut``
instance of a copy of ``tb/kdsp_tb.sv`` set to ``MAC_LANES = 2``, and runs its
twelve runs. The bench reads the lane count from the ID register and its model
follows it. ``make bench-lanes-bad`` runs it on a copy of
``dsp_core_product.sv`` without that assignment. Both run in CI. At commit
88a2136 (8 threads, about a minute each):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make bench-lanes``
     - 12 of 12 runs pass, ID reads two lanes; ``test=workload`` prints
       ``FIGURE mac_per_cycle 1.9922`` and ``FIGURE cycles 9122``
   * - ``make bench-lanes-bad``
     - ``test=isa`` fails with 20 ``FAIL`` lines, the first
       ``FAIL: DMEM 18f0 = 222d2080, model 242d2080``, and ``test=hazards``
       with 9; the other ten runs pass. Of the other programs only
       ``ecc.S`` multiplies, once, and overwrites the product unread

The two-lane build has had no mutants draw, no coverage and no simulation of a
synthesized netlist: the sign-off command elaborates the top at its default,
and the bench may not set a parameter of the ``dut``. Of the faults in the
two-lane logic, only the one above was run. The flow builds and signs off the
one-lane design alone.

Not checked
===========

The new cases were not run on the synthesized netlist (gatesim), and coverage
was not run. The window case's guards (the 900-cycle bound, the repeat mark on
the second resync and the fall of ``irq_err`` after the clear) were not seen
to fail, because no build was made that breaks them. Only its ERR_RESYNC check
was seen to fail, on mutant 17. For core A it was seen to fail only in the
check's mutated build, since a build from a copy of the RTL with core A's
clear alone removed did not finish in the time given. The capture-mode case checks the fabric reset only while
``fab_rst_n`` is low and after the mode is left again. The specification
gives no cycle figures for the capture mode, so the case checks no release
timing.
