===============================================
Legal placement: strips, channels and repair
===============================================

Run6 (commit a00573d) met the core clock within 0.62 ns after timing repair,
but lost 2.8 ns in the legalization that followed. This record covers the
cause, the flow and RTL changes that followed, and runs 7b to 7d. Slack is at
the slow corner with estimated wires, 5% derates and the specification's
uncertainty, and hold is at the fast corner with ideal clocks, from
``scripts/report_timing.tcl``.

Cause
=====

The detailed placement stage of run6 moved 15,857 cells, 509,535 um in all and
up to 326 um each, to make the repaired placement legal. Comparing cell
positions before and after it showed where the moved cells came from::

   cells moved > 40 um   unit       zone before the move
         753             u_dmem     south strip
         505             u_imem     north strip
         468             u_dmem     channel between core_b and core_c
         324             u_resync   north strip
         287             u_dmem     south strip (buffers)
         216             u_dmem     channel between core_a and core_b

Three things added up. The 50 um strips between the core fences and the
memory blocks could not hold the memories' voters and arbiters and the resync
controller, so the global placer packed them and the 28 um channels between
the fences far beyond their capacity. The stream engines' regions covered the
whole south-west and south-east corners, and the legalizer keeps every other
cell out of a region, so DMEM's logic could not use the area next to its
banks. And the 11,500 buffers that ``repair_design`` inserts were placed
where it put them, so setup repair worked on positions that legalization then
changed.

Changes
=======

Flow (``flow/floorplan.tcl``, ``flow/repair.tcl``, ``flow/detail.tcl``):

- The strips are 80 um above DMEM and 60 um below IMEM. The core fences
  shrink from 696 to 662 um in height, to 55% utilization before repair and
  about 61% after it.
- Soft placement blockages close the channels between the fences to the
  global placer. The legalizer and timing repair can still use them.
- The stream engines' regions are sized to their cells at 30% density on the
  die edge beside their pins, and leave the rest of each corner to DMEM. The
  global placer counts the channel blockages against every region's area, and
  at 50% it stopped with GPL-0301.
- The repair stage legalizes the new buffer trees before setup repair.
- The detailed placement stage runs a second round of setup repair on legal
  positions after the rebuffer chains are removed.

RTL, each with its row in the design review table, section Placed timing
changes: three carry-save rows between EX and MEM (P-8), the host port's
registered read syndrome (P-1), copies of the DMEM wait flag for each
consumer (P-2), the injection command registered in each core (P-3), the
read-modify-write correction after the encoder (P-4) and a redirect copy for
the IMEM bank select (P-5).

Constraints: ``rst_n`` and ``fab_rst_n`` are held high in ``capture``,
``shift`` and the flow's own mode, as the tester holds them. Run7b and run7c
still timed the reset bypass from the pin, and 190 endpoints of run7b (among the 40 worst groups)
missed by up to 0.54 ns on it after repair.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - After repair, before legalization (ns)
     - Legal, before the legal repair (ns)
     - Final WNS / TNS clk (ns)
     - Failing endpoints
     - Hold (ns)
   * - run6
     - a00573d
     - -0.622
     - -5.158
     - -3.439 / -820
     - 2,173
     - -0.134
   * - run7b
     - d80c8f2 with the flow of 086fab1
     - -0.543
     - -1.235
     - -0.780 / -405
     - 1,759
     - -0.128
   * - run7c
     - b5f5401 with the flow of 086fab1
     - -0.470
     - -1.084
     - -0.265 / -193
     - 1,347
     - -0.103
   * - run7d
     - 9d05c82 (same files as the run's b0cc4cb)
     - -0.464
     - -1.084
     - -0.009 / -0.009
     - 1
     - -0.103

Legalization of run7d, from the stage logs::

   stage                         cells moved by      total     max
   repair, buffer trees          repair_design    145,092 um  128.9 um
   detail, first legalization    setup repair      25,746 um   87.3 um
   detail, after chain removal   first round       14,505 um   44.9 um
   detail, final                 second round       1,263 um   27.4 um

The second round took run7d from -0.251 ns after the first round and the
chain removal to -0.009 ns, with 35 buffers and 13 resized cells. Run7b and
run7c had no second round, and lost about 0.5 ns in the last legalization.

The one failing endpoint of run7d is in the fetch buffer of a core::

   clock    check  corner    wns_ns      tns_ns   failing endpoints
   clk      setup  slow     -0.009      -0.009         1     16596
   clk      hold   fast     -0.103      -1.017        28     16596
   fab_clk  setup  slow      7.642       0.000         0       197
   fab_clk  hold   fast      0.051       0.000         0       197

    worst_ns endpoints  startpoint -> endpoint
      -0.009         1  u_core_*/u_fetch.count_q[*] -> u_core_*/u_fetch.g_entry[*].word_q[*]

Run7c's worst group was the load path into the register file (1,319
endpoints at -0.265 ns, receive register, syndrome, cancel, peer wire, WB
vote, row select). In run7d it has 0.013 ns to spare. The timing budget rows,
measured on run7d:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Row
     - Slack (ns)
   * - EX/MEM result, peer wire, vote, forward multiplexer, ALU, EX/MEM
     - 0.092
   * - Forward, Booth selection and three carry-save levels (EX half)
     - 0.019
   * - Three carry-save rows, last 3:2 level, 40-bit accumulate (MEM half)
     - 0.519
   * - PC, next PC, fetch voter, bank select, IMEM ``A_MEN``
     - 0.185
   * - IMEM clock to read data, capture flop
     - 0.756
   * - Capture, bank select, fan-out to the far core, receive register
     - 1.162
   * - Receive register or buffer head, decode, register read, ID bypass
     - 0.494
   * - Receive register or buffer head, syndrome, hold of the buffer entries
     - 0.422
   * - Receive register or buffer head, hazard compare, stall to the ID/EX
       clock gates
     - 0.691
   * - Forward, low address add and range compare, request register in
       EX/MEM
     - 0.628
   * - Request register, request voter, arbitration, DMEM ``A_MEN`` and
       ``A_WEN``
     - 1.784
   * - Request register, request voter, arbitration, host, west and east
       grant registers
     - 0.317
   * - Store data, request voter, DMEM ``A_DIN``
     - 0.826
   * - DMEM clock to read data, capture flop
     - 0.486
   * - Load capture, bank select, wire to the far core, receive register (W1)
     - 2.590
   * - Receive register, alignment, peer wire, WB vote, register write
     - 0.013
   * - Receive register, syndrome, cancel of the register-file row enables
     - 0.935
   * - Receive register, correction into the pending register
     - 2.020
   * - Resync controller, wire to the far core, item read, item register in
       the core
     - 0.483
   * - Item register in the core, wire to the controller, item register
       beside the controller
     - 5.560
   * - Controller state, vote, write command, wire to the far core, command
       register in the core
     - 2.518
   * - Command register and voted item, register-file write port and row
       enable
     - 1.233
   * - Read-modify-write capture, correction, merge, encode, merged-word
       register
     - 0.184
   * - Merged-word register, wire to the bank, input multiplexer, data-in
     - 5.942

The placed-design check (``scripts/check_placed.tcl`` on run7d's
``3_5_detail.odb``) passes 70 of 70 items. The layout is
``placement_run7d.png``.

Run7e: load flags in W1, not taken
==================================

A further change computed the load word's syndrome in W1 and registered the
error flags beside the receive register, gave the fetch buffer a registered
head select and split the EX fix select (branch ``wt-loadsyn``, commit
3355fc6). Without wires it gained 0.13 ns on the load group into the register
file and 0.6 to 0.9 ns on the fetch-buffer groups. Placed with the flow of
run7d (run7e, run-time merge 829ce68 of 9d05c82 and that branch), it ended at
-0.562 ns (TNS -414 ns, 1,752 endpoints), against -0.009 ns for run7d. The
worst group moved to the resync controller's state into the register-file
rows (1,346 endpoints at -0.562 ns), which had 0.483 ns in run7d. The change
is not in the main line, and the difference between the two placements was
not analysed further.

Congestion
==========

``scripts/congestion.tcl`` routed run7d's ``3_5_detail.odb`` globally in 35
minutes at 4 threads, with the layer adjustments Metal2 0.65, Metal3 0.5 and
0.15 above, and finished with congestion::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          249545        149562           59.93%             1 /  2 / 564
   Metal3          433895        274333           63.23%            11 /  1 / 682
   Metal4          616476        238924           38.76%             1 /  4 / 702
   Metal5          736843        305905           41.52%             9 /  0 / 275
   Total          2036759        968724           47.56%            22 /  7 / 2223
   [INFO GRT-0018] Total wirelength: 8942680 um

Of the 2,223 overflows, 1,708 lie in grid cells over the SRAM edges that have
no capacity at all (the banks' pin rows), 360 in grid cells with capacity in
the strips beside the banks (237 south, 123 north), and 5 in the core band.
Timing on the global routes read -6.047 ns (TNS -1,044 ns), against -0.009
ns with placement estimates. The paths behind that figure were not read in
this run; they belong to the routing pass.

Not covered
===========

- Hold is from ideal clocks before the tree, and its 28 failing endpoints
  wait for hold repair after clock tree synthesis.
- The global route above is a trial by a script, not a stage of the flow, and
  its timing was not analysed.
- Run7c's floorplan to stitch databases were overwritten by a later make call
  with another source tree. Its repair and detailed placement databases, and
  the figures above, are from the run itself.
- Run7b and run7c started from run-time merges of the RTL and the flow, which
  are not commits of the main line. Run7d's files are those of commit
  9d05c82.
