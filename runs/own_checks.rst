======================================
Reset and scan simulations, first runs
======================================

Both checks were run at commit c7c8e1d in Icarus Verilog 13. The reset check
read the RTL of that commit. The scan check read a stitched database
(``3_3_stitch.odb`` with its ``reports/scan_chains.rpt``) built by
``make stitch`` from the same RTL, with 74,225 cells, 7,172 scan flops and
eight SRAMs::

  make xcheck xcheck-bad BUILD=/var/cache/kdsp-checks
  make scan-sim scan-sim-bad BUILD=/var/cache/kdsp-checks SCAN_DB=/var/cache/kdsp-checks/stitch/3_3_stitch.odb

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``make xcheck``
     - pass, 63 samples of 38 signals, none unknown
     - 1.4 s
   * - ``make xcheck-bad``
     - the check failed as intended (``ahb_hreadyout`` and ``ahb_hresp`` unknown)
     - 2.1 s
   * - ``make scan-sim``
     - **fail**, all eight chains hold ``scan_out`` at 0
     - 41 s
   * - ``make scan-sim-bad``
     - the check failed, on every chain for the cause below
     - 40 s
   * - ``make scan-sim`` with the spares' test enables on ``scan_en`` (diagnosis)
     - pass, all eight chains
     - 79 s
   * - ``make scan-sim-bad`` on that netlist
     - the check failed on chain 0 alone, as intended
     - 91 s

Four-state reset simulation
===========================

Both resets are asserted with an edge 1 ns after the start, held for 8 ``clk``
cycles and released 1 ns after a clock edge, first ``rst_n``, then
``fab_rst_n``. Every other input is held at a defined value. The outputs were
then sampled at each falling edge of ``clk`` for 64 cycles::

  rst_n released at 56.6 ns
  fab_rst_n released at 74.3 ns, checking for 64 clk cycles
  checked ahb_hreadyout  1
  checked u_dmem.u_bank3 A_MEN 0 A_WEN 0 A_REN 1
  63 samples of 38 signals, 0 unknown
  RESET XCHECK PASS

``make xcheck-bad`` deletes ``state_q <= STATE_IDLE;`` from a copy of
``kdsp_ahb_slave.sv`` in the build folder and runs the same testbench on it::

  FAIL at 81.5 ns: ahb_hresp is x after reset
  FAIL at 81.5 ns: ahb_hreadyout is x after reset
  63 samples of 38 signals, 2 unknown
  RESET XCHECK FAIL

Note that RTL simulation is optimistic about unknowns, because an ``if`` or a
``case`` on X takes a defined branch. In the failing case above, the response
state became defined again at the second ``fab_clk`` edge after the
synchronized reset ended, so the check sees a missing reset only until the
register's first clock edge out of reset. Inputs left floating one at a time
(``west_valid``, ``east_ready``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,
``ahb_hready``, ``scan_en`` and ``scan_mode``) gave no unknown output for the
same reason. The run is idle after reset. The cores, the scrubbers and the
streams are not started, so the SRAM enables are checked in the idle state
alone.

Scan shift simulation
=====================

The netlist is written from the database by ``write_verilog`` and simulated
with ``sg13g2_stdcell.v``, ``sg13g2_udp.v`` and the SRAM model from the PDK.
The kit's Verilog contains its own model of ``sg13g2_slgcp_1``, so the clock
gate model in ``tb/cells`` is not read for the netlist. Each scan flop is
wrapped in a model that delays Q by 0.1 ns. On this database, which has no
clock tree yet, a run without the wrappers gave the same result (all chains
passed on the diagnosis netlist, in 63 s). They remain so that the result does
not depend on the order of delta cycles behind the clock gates or a later
clock tree.

The check first failed on the database of commit af39c97 (placement run s50)::

  chain 0 on clk      1010 flops
  chain 7 on fab_clk   100 flops
  shift mode at 40.0 ns, 1075 cycles of a pseudo-random sequence into every scan_in
  chain 0:  1010 flops expected, 32 of 65 bits wrong, scan_out held at 0, FAIL
  chain 7:   100 flops expected, 492 of 975 bits wrong, scan_out held at 0, FAIL
  SCAN SHIFT FAIL: 8 of 8 chains

Chain 7 was followed through the netlist. Its ninth flop,
``spare_2826_sg13g2_sdfrbp_1``, has ``SCE`` on ``spare_2828_sg13g2_tielo_L_LO``,
the tie cell that also holds its ``D`` low. In shift mode it loads 0 at every
edge, so nothing upstream reaches ``scan_out[7]``. All 20 spare flops are tied
this way, and every chain holds at least one of them.

.. list-table:: Spare flops in the chains (position 0 is the flop at ``scan_in``)
   :header-rows: 1

   * - Chain
     - Flops
     - Spare flops at
   * - 0
     - 1,010
     - 26, 799
   * - 1
     - 1,010
     - 213, 542
   * - 2
     - 1,010
     - 96
   * - 3
     - 1,011
     - 323, 782
   * - 4
     - 1,010
     - 51, 206, 383, 813, 874
   * - 5
     - 1,010
     - 334, 487
   * - 6
     - 1,011
     - 119, 874
   * - 7
     - 100
     - 8, 14, 40, 63

To confirm that the ties are the only fault, a copy of the netlist in the
build folder had the ``SCE`` of the 20 spare flops moved to ``scan_en`` and was
simulated with ``SCAN_NETLIST`` pointing at it::

  chain 0:  1010 flops, 65 bits back in order, pass
  chain 6:  1011 flops, 64 bits back in order, pass
  chain 7:   100 flops, 975 bits back in order, pass
  SCAN SHIFT PASS

``make scan-sim-bad`` on that copy gave::

  chain 0:  1011 flops expected, 33 of 64 bits wrong, output follows the input by 1010 cycles, FAIL
  SCAN SHIFT FAIL: 1 of 8 chains

The placed-design check counts the flops in each chain but does not look at
their test enables, so it passed on the same database.

The spare-cell stage now connects each spare flop's ``SCE`` to ``scan_en``
(commit 20c51ba). ``make stitch scan-sim`` on the placed database of the same
netlist, rebuilt from global placement with that stage, gave::

  chain 0:  1010 flops, 65 bits back in order, pass
  chain 3:  1011 flops, 64 bits back in order, pass
  chain 7:   100 flops, 975 bits back in order, pass
  SCAN SHIFT PASS

Run on the detailed placement of run7d
--------------------------------------

Timing repair upsizes 673 scan flops to ``sg13g2_sdfrbpq_2``. The first call
on run7d's ``3_5_detail.odb`` stopped on the model count guard, with
``scan flops of a type without a delayed model in tb/cells``, so the
drive-2 flop got its own wrapper. The run then gave::

  make scan-sim BUILD=/var/cache/kdsp-build/ss7d SCAN_DB=.../run7d/flow/3_5_detail.odb \
    SCAN_REPORT=.../run7d/flow/reports/scan_chains.rpt
  chain 0:  1145 flops, 65 bits back in order, pass
  chain 6:  1146 flops, 64 bits back in order, pass
  chain 7:   100 flops, 1110 bits back in order, pass
  SCAN SHIFT PASS

``make check`` (``scripts/check_placed.tcl``) on the same database passed 70
of 70 items.

Not checked
===========

- The scan simulation has no delays. It checks the order and the length of the
  chains, not shift timing, which the sign-off command judges in its shift
  mode. Capture mode is not simulated.
- The scan check has not been run on a database after the clock tree.
- An earlier version of the scan testbench crashed in ``vvp`` (segmentation
  fault) while it searched for a failing chain's delay. The make target
  counted it as a failure, and the search was rewritten without a ``return``
  inside the loop.
