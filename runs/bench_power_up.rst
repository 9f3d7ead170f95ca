=====================================
Testbench east words at power-up
=====================================

The testbench's east sink records every ``east_valid`` and ``east_ready``
handshake, and the tests compare the recorded words with the model's. On a gate
netlist started from random power-up states it recorded words that the core
domain offered before its first reset had taken effect, and the tests then
failed on one word too many.

The netlist was synthesized from df76f60 in the build folder
``/var/cache/kdsp-bench`` (``make synth THREADS=3``). Sign-off's ``gatesim``
(``signoff run signoff/kozhikode_dsp.toml --only gatesim -j 3``) compiled the
bench on it and passed its 12 runs on the synthesized netlist. With no routed
database in that folder its final netlist items could not run. The compiled
bench then ran each test from random starts 1 to 40, as sign-off runs it::

  obj/bench +verilator+seed+1 +test=load_faults +period_ns=7.407 +verilator+rand+reset+2 +verilator+seed+N

Cause
=====

The bench holds ``rst_n`` low from time zero and raises ``east_ready`` at the
first ``clk`` edge. The core domain enters reset at the fourth rising ``clk``
edge after ``rst_n`` falls (interface specification, section Resets), and until
then the registers hold their power-up values. In 9 of the 40 starts the east
engine offered a word at the first edge, and the sink took it at the second
edge (11.1 ns), ahead of the program's words. Prints added to the sink for
this run only gave the same picture for each of the 9 starts::

  [diag] edge 2 t=11112 rst_n=0 east_valid=1 east_ready=1 east_data=af1327b7
  [diag] east taken af1327b7 at edge 2 t=11112 rst_n=0
  [diag] edge 3 t=18520 rst_n=0 east_valid=0 east_ready=1 east_data=1bad58ff
  FAIL: east stream: 3 words seen, model sent 2

Every test that counts the stream from its start failed for the same 9 starts
(11, 12, 18, 24, 25, 26, 27, 31, 38), with one extra word each::

  workload:       FAIL: east sent 1027 words, expected 1026
  ecc:            FAIL: east stream: 2881 words seen, model sent 2880
  streams:        FAIL: east stream: 241 words seen, model sent 240
  east_conflict:  FAIL: east stream: 278 words seen, model sent 277

The list of starts for ``test=load_faults`` is the one that the record "Clock
gates at the leaves of the clk tree" gives for the synthesized netlist.

Fix
===

The sink counts the ``clk`` edges at which ``rst_n`` has been low since time
zero and records no handshake up to and including the fourth. The word seen at
that edge also does not arm the check that an offered word stays until it is
taken. The count stops at four, so later resets are recorded as before. In
``test=resets`` from start 11 the words taken at the first four edges of the
later reset at edge 1475 were recorded (103 words before that edge, 107 after
edge 1478).

The other monitors do not share the fault. The west source offers only words
that the bench queues after reset, the checks on closed streams and on the
interrupt pins are armed by tests after reset, and the AHB-Lite master starts
after both resets. The sweep over all twelve tests confirms it.

Results
=======

Failing random starts out of 40 on the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Test
     - Before (df76f60)
     - After (6bd9b1e)
   * - ``load_faults``
     - 9
     - 0
   * - ``workload``
     - 9
     - 0
   * - ``ecc``
     - 9
     - 0
   * - ``streams``
     - 9
     - 0
   * - ``east_conflict``
     - 9
     - 0
   * - the other seven tests
     - 0
     - 0

``make test`` with the fix (run as its ``signoff`` command with ``-j 3``)::

  PASS  bench        16 of 16 items passed, 58 s
  PASS  mutants      2 of 2 items passed, 297 s

The survivors are 19 and 23, as before.

To show that the sink still catches a real fault, a bench edit that was not
kept drove one extra east handshake into the sink at a chosen edge of
``test=load_faults`` (start 11). At the fifth edge, the first after the
ignored ones, and at edge 5000 the bench failed::

  FAIL: east stream: 3 words seen, model sent 2
  FAIL: east word 0 = 1bad58ff, model 00001234
  BENCH FAIL

At the fourth edge the extra word was ignored and the run passed.

What was not checked
====================

- The final netlist was not simulated, and neither were run21b's or
  run21b-g2's, whose failing starts the earlier record lists.
- The respin's patches still apply to the changed bench (``make
  respin-sources``), but the respin's bench and gate-level runs were not
  repeated.
- The interface specification states when ``east_valid`` is low in reset, but
  not that the ports are undefined before the first reset has taken effect.
