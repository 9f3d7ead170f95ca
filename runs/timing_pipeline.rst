==============================================
Pipeline registers at the memory boundaries
==============================================

The placement record of commit b460e25 missed the core clock by 5.8 ns. This
record covers the analysis that followed, the RTL changes it led to, and the
placed timing of each step. All slack figures are at the slow corner with
estimated wires, 5% derates and the specification's uncertainty, and hold is
at the fast corner, from ``scripts/report_timing.tcl``.

Logic alone, without wires
==========================

The synthesized netlist of commit af39c97 was timed with ideal clocks, no
wire load and no scan flops, after ``repair_design`` alone (build folder
``build/base``). Every register-to-register path on ``clk`` met the clock. The
groups with the least slack all crossed between a memory and a core::

   slack  endpoints  startpoint -> endpoint
   0.620     1440    u_dmem/load_bank_q2[*] -> u_core_*/u_regfile.g_row[*].value_q[*]
   0.638       10    u_core_*/ex_select_a_q[*] -> u_dmem/u_scrub.req_index[*]
   0.785       32    u_core_*/ex_select_a_q[*] -> u_dmem/u_rmw.read_wdata_q[*]
   1.205        1    u_core_*/ex_select_a_q[*] -> u_dmem/u_bank0/u_sram/A_WEN
   1.216      234    u_imem/fetch_bank_q2[*] -> u_core_*/u_fetch.g_entry[*].word_q[*]
   1.514       90    u_imem/fetch_bank_q2[*] -> u_core_*/ex_op_b_q[*]

So the 5.8 ns came from wires: each of these paths carried a 0.6 to 1.2 mm
wire between a bank and a core in the same cycle as a vote, a multiplexer or
a syndrome. The paths inside a core had more than 2.5 ns to spare without
wires.

Changes
=======

Each change was reviewed before it was made, on the specification alone. The
review's findings and their fixes are the rows F-1 to F-6 and R-1 to R-7 of
the design review table, section Pipeline registers at the memory boundaries.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Zero-wire slack of the group, before and after (ns)
   * - Sub-word write-back one edge later from registers, scrubber watch and
       grant-following registers from registered copies
     - 5e8dc2d
     - read-modify-write registers 0.79 to removed; scrubber 0.64 to 3.41
   * - Fetch word registered in each core (receive stage IR), four-entry
       buffer, taken branch four cycles
     - 0d389d9
     - IMEM to buffer entries 1.22 to 5.77 (now ending on the receive
       register)
   * - Data-memory request from the EX/MEM register, held request as a
       requester of its own, load word registered in each core (W1),
       resync item and write command registered in each core
     - 32c1381
     - DMEM ``A_WEN`` 0.75 to 4.47, load to register file 0.63 to 1.86

A fourth change followed run2 (commit dbd87a9): each core registers the
resync halt at its input, and each voter registers its own mismatch flag and
minority vector, which are merged in the next cycle, as the plan asks. Without
wires, the resync state to register-file group went from 2.02 to 3.01 ns and
the peer results to the flag registers from 2.75 to 2.96 ns. A resync now
takes 31 to 37 cycles from the last mismatch.

The flow changes of the same period (commit 921154d, record
``placement_fences.rst``) take stray cells out of the core fences before each
legalization and give the shared logic 50 um strips.

Placed runs
===========

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS clk (ns)
     - TNS clk (ns)
     - Failing endpoints
     - Hold (ns)
   * - s50 (``placement_fences.rst``)
     - af39c97
     - detailed placement
     - -6.751
     - -13,239
     - 4,517 of 14,687
     - -0.056
   * - run1
     - a1181ec (memory side and fetch receive)
     - timing repair, before legalization
     - -2.456
     - -6,409
     - 4,021 of 15,266
     - -0.115
   * - run2
     - af02f23 (all three changes)
     - timing repair, before legalization
     - -1.459
     - -2,588
     - 3,173 of 16,256
     - -0.126
   * - run2
     - af02f23
     - detailed placement
     - -4.992
     - -3,576
     - 3,323 of 16,256
     - -0.130

In run2 after repair, the worst ``clk`` paths in the flow's own mode are from
the ``rst_n`` pin through the scan-mode reset bypass to the flops' reset pins
(-1.768 ns). The flow leaves ``scan_mode`` free so that test paths get repaired;
in the ``func`` mode these paths do not exist. The worst register paths were::

   -1.459  1440  u_resync/u_state/copy_a_q[*] -> u_core_*/u_regfile.g_row[*].value_q[*]
   -1.325     3  u_core_*/fwd_memwb[*] -> u_core_*/vote_mismatch
   -1.234     5  u_dmem/host_granted_q -> u_dmem/u_bank1/u_sram/A_ADDR[*]
   -1.198    55  u_core_*/ex_select_a_q[*] -> u_core_*/redirect_target_q[*]
   -1.171    95  u_core_*/u_fetch.count_q[*] -> u_core_*/ex_op_b_q[*]
   -1.167    33  u_core_*/ex_select_a_q[*] -> u_core_*/fwd_exmem[*]

The first is the resync halt, decoded from the controller's voted state and
sent to all three cores in one cycle; the second is the reduction of the
voter groups' mismatch flags in the same cycle as the compare, which the plan
places in the next cycle. The rest sit inside a core and run through chains of
``sg13g2_buf_1`` fan-out buffers that ``repair_design`` builds under the
library's fan-out limit of 8.

Legalization undoes much of the repair. In run2, detailed placement moved
4,276 cells by more than 40 um and up to 305 um, took the database from -1.459
to -4.134 ns, and after a second repair (-1.59 ns) the final legalization left
-4.992 ns. Most of the moved cells belong to ``u_dmem`` and were placed by the
global placer in the 28 um gaps between the core fences (near x = 760 and
1,540 um, y = 600 um), pulled there by the three cores' request and load
wires; they end up in the south strip up to 360 um away. The worst path of the
final database, from the read-modify-write register ``u_dmem/u_rmw.writeback``
through the bank arbitration to ``A_ADDR`` of bank 3, spans about 500 um of the
south strip with some 30 cells in series.

Run6 (commit a00573d, all four changes, the same flow) reached after timing
repair, before legalization::

  clock    check  corner    wns_ns      tns_ns   failing endpoints
  clk      setup  slow     -0.622    -224.982      1455     16396
  clk      hold   fast     -0.133      -1.384        31     16396
  fab_clk  setup  slow      7.780       0.000         0       197
  fab_clk  hold   fast      0.051       0.000         0       197

   -0.622    33  u_core_*/fwd_memwb[*] -> u_core_*/u_lane0.product_sum[*]
   -0.593     1  u_dmem/side_bank_q2[*] -> u_host/u_regs.dmem_ce_events_q[*]
   -0.554     1  u_dmem/u_request.dmem_wait -> u_east/granted_q
   -0.442     7  u_dmem/u_rmw.merge_bank_q[*] -> u_dmem/u_rmw.wb_word[*]
   -0.423    12  u_core_*/fwd_memwb[*] -> u_core_*/fwd_exmem[*]
   -0.420   473  u_resync/inject_index[*] -> u_core_*/u_regfile.g_row[*].value_q[*]

That is 0.25 ns short of the trial target of -0.37 ns. The worst paths are the
forward vote into the multiplier's first half, the error-event count from the
side-port bank register in DMEM to the host's counters, and the DMEM wait into
the east grant. Legalization then took the same database to -5.158 ns
(TNS -2,288 ns), for the reason given for run2. The detail stage's second repair brought it back
to -0.47 ns, and after the removal of 413 chained rebuffer cells, slew repair
and the last legalization (cells moved up to 208 um) the legal database
``3_5_detail.odb`` reads::

  clk      setup  slow     -3.439    -820.070      2173     16396
  clk      hold   fast     -0.134      -1.425        29     16396
  fab_clk  setup  slow      7.779       0.000         0       197

   -3.439     8  u_dmem/u_request.held_addr_q[*] -> u_dmem/u_bank0/u_sram/A_ADDR[*]
   -2.742     1  u_dmem/u_rmw.writeback[*] -> u_dmem/u_request.dmem_wait
   -2.209    39  u_dmem/u_request.held_addr_q[*] -> u_dmem/u_bank3/u_sram/A_DIN[*]

All of the worst paths are now in the DMEM request and arbitration logic,
which the picture (``placement_run6.png``) shows strung along the south strip
and up the gaps between the core fences. The next step is a region of its own
for the DMEM voter and arbiter beside the DMEM block, with the gaps between
the core fences closed to the global placer, so that repair and legalization
see the same positions.

Not done in these runs: clock tree, global routing (no overflow figure), and
the ``func``-mode timing of the database, which would drop the reset bypass
paths.
