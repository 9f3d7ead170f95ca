======================================
Review cases and routed review figures
======================================

The design review kept four findings on the load correction and the resync
copy (DR-18 to DR-21) with a planned test, and its timing rows cited the placed
run at commit b460e25. This record gives the runs that replaced both. The RTL
is the frozen RTL of commit b5f5401, unchanged since, which run18 and run18q
were built from as well.

The review probe
================

DR-19 to DR-21 need a state that the ports cannot set at a chosen cycle, and
DR-20 an upset of one copy of a voted register. ``tests/review`` therefore
binds a probe into the bench. It is built with the bench's Verilator options
and the bench runs ``test=ecc``, ``test=resync`` and ``test=workload``. The
probe sets the state in the cycle that the case needs, checks the result in
the design, and puts the register back, so that the bench run then makes its
own checks as usual. The sign-off command's bench may not reach inside the
design, so the probe is a test of its own and not one of the bench's runs.

Commands, at 2 threads in ``/var/cache/kdsp-review/final``::

  make -C tests/review BUILD=/var/cache/kdsp-review/final
  make -C tests/review bad BUILD=/var/cache/kdsp-review/final

The probe is the one committed with this record. The first command builds
once and runs the five cases in seconds each, 1.7 min in all, and the second
took 7.3 min.
The second builds a copy for each case with its fix undone by a sed script in
``tests/cases`` (``review_dr18.sed`` to ``review_dr21.sed``), or, for
INJECT-IDLE, runs with ``FAULT_CORE.INDEX`` set to 5. Each must print its
``REVIEW FAIL`` line.

.. list-table::
   :header-rows: 1

   * - Case
     - Bench run
     - Frozen RTL
     - Fix undone
   * - DR-18, clean loads through the voted port
     - ``test=ecc``
     - pass: 903 clean and 195 corrected loads, none of the clean ones
       diverted
     - the copy that diverts every load fails on 903 loads; the copy with
       the reviewed fault put back passes (below)
   * - DR-19, flip in the WB cycle of a corrected load
     - ``test=ecc``
     - pass, 3 of 3 (x6, one round in each core)
     - fail, 0 of 3: ``the flip of x6 went in before the pending write``
   * - DR-20, one copy of the restart PC upset
     - ``test=resync``
     - pass, 3 of 3, restart PC 0x7c each time
     - fail: ``restart at 0000006c, voted 0000007c``
   * - DR-21, flip waiting as the halt arrives
     - ``test=resync``
     - pass, 3 of 3 (x3, x4, x5 in cores C, A, B)
     - fail, 0 of 3: ``the flip of x3 was applied during the resync``
   * - INJECT-IDLE, residual risks
     - ``test=workload``
     - pass, 8 of 8 upsets with INDEX 0
     - with INDEX 5, fail: 6 of 8 upsets changed x5 in one core

Every bench run under the probe ended with ``BENCH PASS``, on the frozen RTL
and on the copies with a fix undone. The bench alone therefore sees none of
these faults. With the restart PC in one register, the three cores restarted
four instructions early in a loop whose result does not change, so the bench
run still passed.

DR-18 cannot be built. A load holds MEM for its M2 and W1 cycles, and WB is
empty in those cycles, so the pending corrected value is always written before
the next load reaches WB. With the probe on all twelve bench runs, no clean
load met a waiting value (903 clean loads in ``test=ecc``, 105 in
``test=load_faults``, 411 in ``test=resync``, and 4,977 in the other nine). A copy
with the reviewed fault put back (``(load_error | fix_valid_q)``) passes the
probe and the bench on ``test=ecc``, ``test=load_faults`` and
``test=resync``. The row is therefore a miss, since no run exercises the fix.
The probe's check was seen to fail on the copy that diverts every load.

The bench at commit b5f5401's RTL
=================================

``signoff run signoff/kozhikode_dsp.toml --only design,bench --out
/var/cache/kdsp-review/so_bench -j 2`` (signoff 1.6d)::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 103 s

The figures are those of ``runs/signoff.csv``: ``mac_per_cycle`` 0.9961,
resync 33 cycles, west 3 and east 5 cycles.

Routed figures for the review table
===================================

The timing rows of the review table now read run18q's full sign-off run with
``--record`` (route_run18r.rst), on the layout of commit b63acac. The
sign-off timing was not run again. The figures come from the sign-off
command's timing facts for the ``func`` mode (``timing/func/*/sta.tsv`` in
that run's output folder, ``/var/cache/kdsp-run18q/so_full``), which hold the worst path for each endpoint. Each
row below is the worst slack of a group of endpoints, with the start of that
path. A path that is not the worst into its endpoint is not in these facts, so
a row cannot be read for one start alone.

.. list-table:: Run18q, extracted, slow corner, ``func``
   :header-rows: 1

   * - Review row and group
     - Failing endpoints
     - Worst slack (ns)
     - Start of the worst path
   * - DR-7, ID/EX clock-gate enables
     - 6 of 6
     - -2.182
     - ``u_core_b/u_fetch.count_q[0]``
   * - DR-7, next-PC registers
     - 33 of 180
     - -1.474
     - ``u_resync/u_run/copy_b_q``
   * - DR-8, W1 load register
     - 35 of 234
     - -1.368
     - ``u_dmem/load_bank_q2[0]``
   * - DR-8, pending corrected value
     - 0 of 192
     - +0.471
     - ``u_core_b/load_word_q[31]``
   * - DR-8, load fault flag
     - 0 of 6
     - +0.276
     - ``u_core_b/fault_q``
   * - DR-8, register-file rows
     - 1,485 of 2,925
     - -1.811
     - ``u_core_b/halt_q``
   * - DR-13, DMEM ``A_MEN``
     - 4 of 4
     - -2.108
     - ``u_dmem/u_request.held_addr_q[10]``
   * - DR-13, DMEM ``A_WEN``
     - 4 of 4
     - -2.218
     - ``u_dmem/u_rmw.writeback[2]``
   * - DR-13, IMEM ``A_MEN``
     - 4 of 4
     - -1.992
     - ``u_resync/u_run/copy_b_q``
   * - DR-13, hold into the SRAM inputs, fast corner
     - 0 of 400
     - +0.027
     - ``u_host/u_regs.host_wdata[28]``
   * - P-7, recovery
     - 0 of 1,306
     - +0.658
     - ``u_core_reset/reset_n_q``
   * - P-8, product registers
     - 156 of 348
     - -1.573
     - ``u_core_b/ex_step_q[0]``
   * - P-8, accumulators
     - 109 of 240
     - -1.837
     - ``u_core_b/mem_valid_q``

At commit b460e25 the placed run missed these rows by 3.3 to 5.7 ns (stall
4.370, load 5.677 and 4.001, request 4.374, fetch address 3.320). The memory
boundary registers have since moved every row, so a row of the table compares
the same function, not the same path. The IR drop row (DR-15) reads the same
run's ``ir`` check: 1.66 mV on VDD and 1.62 mV on VSS.

Paths read alone
================

Since the timing facts hold only the worst path into each endpoint, the
syndrome and load paths of DR-7, DR-8 and P-6 were timed alone in a trial,
``runs/review_paths.tcl``, on run18q's ``final.odb`` with the finish stage's
``final.spef``, both linked into ``/var/cache/kdsp-review/paths``::

  make run-script SCRIPT=runs/review_paths.tcl BUILD=/var/cache/kdsp-review/paths THREADS=2 \
    REVIEW_DB=/var/cache/kdsp-review/paths/final.odb REVIEW_SPEF=/var/cache/kdsp-review/paths/final.spef

It reads the project's constraints in the flow's mode and took 2 min. On the
one path that both report, into ``u_core_b/fix_data_q[20]``, it reads +0.725
ns where the sign-off run read +0.471 ns, so its figures are about 0.25 ns
better than the sign-off's::

  REVIEW PATH fetch word to the ID/EX clock gates: slack -0.693 ns, u_core_c/u_fetch.receive_word_q[15]$_DFF_P_/Q -> u_core_c/u_ex_operand_gate.u_cell/GATE
  REVIEW PATH fetch word to the next PC: slack 6.189 ns, u_core_b/u_fetch.g_entry[2].word_q[36]$_DFF_P_/Q -> u_core_c/u_fetch.fetch_pc_q[13]$_DFF_PN0_/SCD
  REVIEW PATH load word to the register-file rows: slack -0.740 ns, u_core_c/load_word_q[1]$_DFF_P_/Q -> u_core_b/u_regfile.g_row[14].value_q[3]$_DFF_P_/D
  REVIEW PATH load word to the pending corrected value: slack 0.725 ns, u_core_b/load_word_q[31]$_DFF_P_/Q -> u_core_b/fix_data_q[20]$_DFF_P_/D

The worst path from the fetch word into the next-PC registers is a scan hop,
so no functional path there comes near the limit. The path into the pending
value runs through six ``xnor2`` levels of the syndrome, a ``rebuffer`` cell,
the correction and three ``sg13g2_buf_1`` fan-out buffers in series (0.89
ns), 20 cells in all. The chain of 36 buffers that P-6 found in run6 is not
there.

The residual risks
==================

The specification's residual risks now list the single flops of the resync
controller and of its host registers, from the RTL. The INJECT-IDLE case
upsets eight of them in turn while ``test=workload`` runs: the controller's
``once_pending_q``, ``once_q`` and ``hold_q``, the commands registered in
cores A and B, and the host's ``fault_once_pending_q``, ``fault_once_q`` and
``fault_hold_q``. For 60 cycles after each upset it compares the fifteen
registers of the three cores and watches for a resync. With INDEX 5, the five
one-time flips and the held flip in core B's command changed x5 in one core.
The two other held flips, which last one cycle (the controller's ``hold_q``
and the host's ``fault_hold_q``), met no write of x5. The program wrote x5 again before it read it, so no resync
started and the bench run passed, which shows that an upset flip can also
vanish unseen.

Not covered
===========

- DR-18's fix is not exercised, as above.
- DR-5's respin case has not run, because no respin has been built.
- The paths read alone come from the trial's timing setup, not from the
  sign-off command, and only at the slow corner.
- The effects in the residual-risk table other than INJECT-IDLE's rest on the
  reading of the RTL, not on a run.
- The probe reaches signals by their RTL names, so a rename in the RTL stops
  its build, and the case then fails.
