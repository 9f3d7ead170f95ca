==================================
Clock tree on run7d's placement
==================================

Run8 took the legal placement of run7d (commit 9d05c82, -0.009 ns with ideal
clocks) through the clock tree stage of commit ff580b4 and into its global route
stage, with 8 threads (``make grt THREADS=8 GRT_CONGESTION_ITERATIONS=30``). The databases
of run7d were copied into the run's folder, and the stages before the tree
were not run again. Figures are from the stages' own reports, with wires
estimated from placement up to the tree.

Clock tree
==========

The register tree was delayed by four ``sg13g2_buf_16`` cells to meet the gated
branches, as in run7c::

  Gated registers against ungated ones: +0.498 ns
  Gated registers against ungated ones: +0.406 ns
  Gated registers against ungated ones: +0.030 ns

Arrivals after repair and legalization::

  clock    sinks     corner  count   min_ns  mean_ns   max_ns  skew_ns
  clk      registers slow    8018    3.495    3.767    4.199    0.704
  clk      registers fast    8018    1.667    1.951    2.354    0.687
  clk      srams     slow       8    3.754    3.835    3.978    0.224
  clk      srams     fast       8    1.966    2.019    2.101    0.135
  fab_clk  registers slow     100    1.230    1.380    1.553    0.323
  fab_clk  registers fast     100    0.653    0.753    0.888    0.235
  clk registers slow: earliest u_imem/read_q[3]$_DFF_PN0_/CLK, latest u_resync/read_a_q[13]$_DFF_P_/CLK
  clk srams slow against the register mean: -0.013 to +0.212 ns

The SRAMs arrive within 0.21 ns of the registers' mean. The registers of
``clk`` spread over 0.70 ns, more than twice the clock report's limit of
0.30 ns, from IMEM's strip in the north to the resync controller.

Timing
======

.. list-table::
   :header-rows: 1

   * - Step
     - clk setup WNS / TNS (ns)
     - clk hold slow / fast (ns)
   * - Ideal clocks, run7d
     - -0.009 / -0.009
     - - / -0.103
   * - Tree built and legalized
     - -2.363 / -1,347
     - -0.722 / -0.548
   * - Setup repaired, before legalization
     - -0.229 / -39 (startpoints)
     -
   * - After chain removal, hold repair (54 buffers) and legalization
     - -1.305 / -771 (2,351 endpoints)
     - +0.017 / +0.002

``fab_clk`` meets setup by 7.28 ns and hold by 0.063 ns at the fast corner. The
last legalization moved 18,122 cells, 267,932 um in all and up to 315 um, and
cost about 1.1 ns, as the placement stages did before they got a second
repair round on legal positions. The tree stage has no such round yet.

Antenna cells
=============

The global route stage placed 2,056 antenna cells beside the SRAMs' inputs and
the gates that the SRAMs drive. Their legalization moved 20,178 cells, up to
326 um, and added 5% to the wire length.

Global route
============

The global route of the stage (layer adjustments Metal2 0.65, Metal3 0.5,
0.15 above, 30 extra iterations a round) did not clear its overflow in the
first round of 30 iterations (about 45 minutes at 8 threads), took the
non-default rules off 8 clock nets and began a second round. It was stopped
by hand at the sixth iteration of that round, so ``5_1_grt.odb`` was not
written and no overflow or timing on the global routes was read. The trial
global route of run7d's placement before the tree, which allowed congestion
and stopped after one round of 50 iterations, left 2,223 overflows, 1,708 of
them over the SRAM pin rows (placement_run7.rst).

Not covered
===========

- The clock report's skew limit (0.30 ns) fails on this database, and the
  cause of the 0.70 ns spread was not analysed.
- No setup repair followed the tree stage's last legalization.
- Global route did not finish, so detailed routing, the GDS and sign-off of
  a routed design were not run.
