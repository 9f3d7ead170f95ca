==============================================================
High-fan-out registers and cross-unit paths changed in the RTL
==============================================================

The register tree is not the only loss on run18's worst paths. Many of them
start at a register whose one flop drives a wide multiplexer select, or at a
flag that crosses the die and is decoded again on the far side, and the
repairs put trees of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` behind those
flops. This record covers the RTL changes that split those loads or move the
logic in front of a register. None of them changes a cycle at a port or at a
register that the interface specification fixes.

The work was done in the build folder ``/var/cache/kdsp-rtlfix`` (run
rtlfix) with run18's stage databases linked read-only. No placement or
timing run was made from the new RTL, so the gain in slack is not measured
here.

Cause
=====

``make skew-paths`` on run18's ``5_1_grt.odb`` (commit b63acac, global
routes, slow corner) wrote the 3,633 failing setup endpoints of ``clk``. Grouped
by start register, cores together:

.. list-table::
   :header-rows: 1

   * - Start register
     - Failing endpoints
     - Worst slack (ns)
     - Change
   * - ``u_core_*/u_fetch.count_q``
     - 739
     - -2.543
     - thermometer fill code, three kept head-select copies
   * - ``u_east/granted_q``
     - 49
     - -2.169
     - next address and count test registered a cycle ahead
   * - ``u_dmem/u_scrub.req_index``
     - 15
     - -1.665
     - none
   * - ``u_resync/u_run/copy_b_q``
     - 184
     - -1.637
     - fetch permission registered in each core
   * - ``u_west/granted_q``
     - 98
     - -1.515
     - encoder in front of the FIFO, read pointer picked
   * - ``u_core_*/mem_valid_q``
     - 158
     - -1.436
     - accumulate test registered, two kept copies
   * - ``u_resync/u_state/copy_a_q``
     - 391
     - -1.243
     - none
   * - ``u_core_*/halt_q``
     - 960
     - -1.187
     - kept copy for the index select of read port C
   * - ``u_core_*/ex_step_q``
     - 290
     - -1.158
     - operand-half selects registered, kept
   * - ``u_core_*/state_write_q``
     - 114
     - -0.881
     - kept copy for the CSR unit
   * - ``u_dmem/side_bank_q2``, ``east_bank_q2``, ``load_bank_q2``
     - 31, 161, 13
     - -0.814, -0.712, -0.532
     - one-hot second stage (IMEM's fetch and side selects too)
   * - ``u_core_*/fault_q``
     - 124
     - -0.729
     - none
   * - ``u_dmem/u_rmw.writeback``
     - 22
     - -0.669
     - none

The worst path, read on run18's ``4_1_cts.odb`` with ``runs/trial_data_path.tcl``
(placement estimates, propagated clocks), shows the pattern. The decode of
``count_q != 0`` goes through ``rebuffer20930`` and two fan-out buffers to the
39 selects of the fetch head multiplexer before the syndrome starts::

   4   0.053   0.060   0.136   4.761 ^ u_core_b/rebuffer20930/X (sg13g2_buf_8)
   8   0.082   0.268   0.317   5.078 ^ u_core_b/fanout16837/X (sg13g2_buf_2)
   8   0.077   0.494   0.543   5.621 ^ u_core_b/fanout16835/X (sg13g2_buf_1)

``runs/trial_fanout_paths.tcl`` (the same database and settings) read one
path of each of six other groups. ``halt_q`` reached the index select through
``fanout19089`` and ``fanout19088`` (0.64 ns). ``ex_step_q[0]`` reached the
operand multiplexers through an XNOR, six ``buf_1`` fan-out buffers and an
inverter. ``mem_valid_q`` reached the addend
gates through a NAND, four buffers and an inverter. The voted run flag left
``u_resync/u_run``, crossed to ``u_core_c``, went through nine buffers and
four gates into the fetch request and came back to IMEM bank 0's ``A_REN``
(slack -0.337 ns on estimates, -3.989 ns on run18q's extraction). The
resync item index and the scrubber's index were read but not changed (see
below).

Changes
=======

.. list-table::
   :header-rows: 1

   * - Commit
     - Unit
     - Change
   * - 28b35c2
     - fetch
     - Fill held as a thermometer code (``filled_q``) for the buffer, the
       binary ``count_q`` for the fetch decision alone; shift selects without
       ``consume``; head multiplexer from ``head_select_low_q``,
       ``head_select_middle_q`` and ``head_select_high_q``
   * - 86858df
     - east engine
     - ``read_addr_next_q`` and ``read_more_q`` registered a cycle ahead;
       credit test picks between two compares
   * - e93beb5
     - west engine
     - SEC-DED encoder in front of the FIFO (39-bit entries);
       ``read_ptr_next_q``
   * - ab07941, 5b62afa
     - core, MAC lane
     - ``multiplicand_high_q`` and ``multiplier_high_q`` from the next step;
       ``mem_accumulate_low_q`` and ``mem_accumulate_high_q`` gate the two
       halves of the addend; ``ex_step_q`` kept
   * - e42591f
     - core
     - ``halt_read_q`` for the index select of read port C
   * - 0055f94
     - resync controller, core, fetch
     - ``fetch_run_next`` from the controller's next state, registered in
       ``fetch_run_q`` in each core, enables the fetch request
   * - 717134a
     - IMEM, DMEM
     - second-stage bank selects one-hot (``*_select_q2``)
   * - 2c71400
     - core
     - ``state_write_csr_q`` for the CSR unit

The first synthesis after 28b35c2 kept only one of the head-select copies,
because they were three bits of one vector with one next state. They are
separate variables now. The synthesis of 3297c9f had no ``ex_step_q[0]``:
``opt_merge`` had folded it into the kept ``multiplier_high_q``, which has the
same next state, and 5b62afa keeps ``ex_step_q`` as well.

Synthesis
=========

``make synth cells BUILD=/var/cache/kdsp-rtlfix THREADS=1`` at commit
2c71400. Every new flop is in the netlist with the expected count:

.. list-table::
   :header-rows: 1

   * - Flops
     - In each core
     - Elsewhere
   * - ``u_fetch.filled_q[3:0]``, ``u_fetch.head_select_low_q``,
       ``_middle_q``, ``_high_q``
     - 4 + 3
     -
   * - ``g_operands_one.multiplicand_high_q``, ``multiplier_high_q``,
       ``mem_accumulate_low_q``, ``mem_accumulate_high_q``
     - 4
     -
   * - ``halt_read_q``, ``fetch_run_q``, ``state_write_csr_q``
     - 3
     -
   * - ``u_east/read_addr_next_q[9:0]``, ``read_more_q``
     -
     - 11
   * - ``u_west/read_ptr_next_q[2:0]``, ``entry_word`` (156 in place of
       128 bits)
     -
     - 3 + 28
   * - ``u_dmem/{load,east,side}_select_q2[3:0]``,
       ``u_imem/{fetch,side}_select_q2[3:0]`` (in place of two bits each)
     -
     - 6 + 4

.. list-table:: Cells, buffers and ties aside (make cells)
   :header-rows: 1

   * - Unit
     - run18 (synthesis of 2350c60)
     - rtlfix (2c71400)
   * - ``u_core_a``, ``u_core_b``, ``u_core_c``
     - 17,341, 17,247, 17,326 (1,873 flops each)
     - 17,185, 17,254, 17,198 (1,887 flops each)
   * - ``u_dmem``
     - 5,605 (503 flops)
     - 5,377 (509 flops)
   * - ``u_imem``
     - 2,042 (265 flops)
     - 1,887 (269 flops)
   * - ``u_east``
     - 1,458 (231 flops)
     - 1,544 (242 flops)
   * - ``u_west``
     - 1,579 (233 flops)
     - 1,637 (264 flops)
   * - ``u_resync``
     - 1,457
     - 1,463
   * - Total
     - 67,082 (8,062 flops)
     - 66,572 (8,156 flops)

The core counts move by up to 150 cells between syntheses of the same core
RTL, so only the total says anything: 510 cells fewer, 94 flops more. The
voted-register check of ``make cells`` passes for all seven voted registers.

``runs/trial_register_fanout.tcl`` counts the loads of each flop through the
buffers and inverters that synthesis put behind it. Run18's netlist had 59
registers over 40 loads and the new one has 58. The five bank selects of 156
loads are gone (the one-hot flops drive 39 each). The new ``filled_q[3:1]``
drive 83 or 84 (the shift selects of the entries, both polarities), on paths
of one multiplexer. The ones on run18's failing paths that are left are
``fault_q`` (136), ``state_write_q`` (74, now without the CSR unit),
``u_rmw.writeback`` (55) and ``u_rmw.merge_bank_q`` (86), ``redirect_q`` (91),
``ex_use_immediate_q`` (76) and ``wb_funct3_q[1]`` (78).

Tests
=====

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - ``make test`` (lock, design, bench, mutants)
     - e93beb5 and 2c71400
     - design 14 of 14, bench 16 of 16, mutants 2 of 2 with survivors 19
       and 23 as before; ``mac_per_cycle`` 0.9961, resync 33 cycles, west 3
       and east 5 cycles, as in run18
   * - ``make xcheck``, ``make xcheck-bad``
     - 3297c9f and 2c71400 (``xcheck-bad`` at 2c71400 only)
     - RESET XCHECK PASS; the bad copy fails as intended
   * - ``make latency-bad``
     - 3297c9f and 2c71400
     - all three late copies fail the bench as intended (west 4, east 6,
       resync 41 cycles)
   * - ``signoff run --only size``
     - 2c71400
     - pass, 2 of 2: 66,572 cells buffers and ties aside (73,574 with
       them), 8,156 registers
   * - Bench build of the working tree (Verilator, -O0), the twelve runs of
       ``design.json``
     - after each change
     - BENCH PASS in each

Not covered
===========

- No placement, tree or route ran from this RTL, so no slack is given for
  it. The next full flow run judges the changes.
- The sign-off checks that compare the netlist with the RTL (equiv, rtl,
  gatesim, structure, crossings) and the coverage check did not run. They
  read the final layout's netlist, which this work does not build.
- The commits between e93beb5 and 2c71400 were not benched one by one.
- Left as they were: the resync item index into the register-file rows
  (``u_resync/u_state`` to ``u_core_*/u_regfile``, 391 endpoints), where a
  register would add a cycle to the resync copy; the scrubber's index into
  DMEM ``A_ADDR``; the read-modify-write into DMEM ``A_DIN``; ``fault_q``;
  the voted run flag into the cores' CSRs (``u_csr.return_pc``, 28
  endpoints).
