==============================
Trial placement, one lane
==============================

This run took the one-lane netlist through floorplan, scan replacement, grid,
global placement, spare cells, chain stitching and timing repair with
``CORE_STRIP = 10`` (``make repair BUILD=build/trial MAC_LANES=1
FLOW_VARIANT=lanes1 CORE_STRIP=10``). Its RTL was commit 471fdf6 with the east
and west changes that later went into commit acca120, so it predates the load
correction and the resync pipeline. It is the run that located the long paths.

Floorplan and placement::

  core     2226.24 x 1372.14 um, die 2266.56 x 1417.50 um (1.599:1)
  cells with scan flops 1020428 um2 (7152 flops), macros 566799 um2
  [INFO GPL-1004] Minimum Feasible Density        0.5300 (each core region)

The project's placed-design check passed all 67 items on this database
(utilization 52.9%, banks and orientations, 28 um between the fences, 1,605
registers in each core, eight chains holding every flop, spare cells at 2.81%
with the farthest register 56.1 um from a spare gate).

.. list-table:: Slow corner, estimated wires
   :header-rows: 1

   * - Stage
     - WNS on clk (ns)
     - TNS (ns)
   * - Global placement (before buffering)
     - -73.9
     - -197,793
   * - Repair (3_4)
     - -5.070
     - -14,579

The slow paths fall into three groups.

1. Core request to DMEM. From the EX operand select of a core through the
   forward multiplexer, the address add and the range compare, the core alone
   takes about 6.9 ns to the edge of ``u_dmem``. The request voter, the
   arbiter and the scrubber's check for a write to the word it holds add about
   7 ns more over the wire to the south::

     u_core_a/ex_select_a_q[0] -> ... -> u_dmem/u_scrub.seen_addr_q[1]/D   arrival 13.82 ns

   The plan's budget row for this path is 5.9 ns. The request is sampled by
   the bank at the start of MEM, so the voter and the arbiter sit on the same
   cycle as the core's address generation. The write watch of the scrubber
   takes the voted request in that cycle too and can instead use the
   registered grant.
2. Sub-word read-modify-write. From the bank captures through the bank
   multiplexer, the decoder, the merge and the encoder back to ``A_DIN``, the
   path crosses the DMEM block twice::

     u_dmem/u_rmw.merge_bank_q[0] -> ... -> u_dmem/u_bank3/u_sram/A_DIN[32]   arrival 13.09 ns, slack -5.07

   The plan allows for this and moves the write-back one edge later with the
   bank reserved a cycle longer.
3. Write-back vote into the register files of the far cores, at about -5 ns.
   Cores A and C are 1.5 mm apart, against the plan's 0.65 mm peer wire.

Timing repair strung chains of up to 44 ``rebuffer`` cells on side loads
(367 in all). Removing them all after repair gave -6.96 ns, so the chains are
not the cause and a repair run that skips them is still needed.

The run shows that the present pipeline cannot meet 7.407 ns at this size.
The request path needs a register between the core's address generation and
the DMEM request voter (the bank then samples a registered request, and loads
become final one cycle later), the read-modify-write needs its planned extra
edge, and the scrubber's write watch should compare with the registered
grant. These are RTL changes with a new design review, and none of them was
made in this run.

``placement_lanes1.png`` shows this database after repair and before
legalization: the three fenced cores west to east, IMEM on the north and DMEM
on the south with their capture logic in the channels and gaps, the host port
in the north-east, the west engine in the south-west and the east engine in the
south-east. Repair buffers that still sit over the banks are legalized off them
in the next stage.
