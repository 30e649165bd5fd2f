Flag watcher schedule in the B0 bench
=====================================

The B0 bench's ``b0_flag`` test aims one status capture at exactly the
fourth ``ring_clk`` edge after each saturating beat is offered, and needs
eight such captures (two a lane). Release 1.1's candidate failed that bar
at 0.833 ns with one capture on C0's and on B0's RTL, and passed it at
0.938 ns with ten. This record gives the cause, the change to the bench
(commit f072591) and the runs that show it. The other checks of the
bench, its cases and its test list are unchanged.

Cause
-----

The watcher ran free status reads in a loop and aimed its capture only
when the loop came round with more than ``first - 4`` beats taken, a lead
of three output beats. A free read holds the ring for 80 ``ring_clk``
cycles (the acquire point, the capture and 78 shifts), and the loop then
waits two more ring points, so one pass takes 410 ns. On the flag layers
(16/8/16) a beat takes 72 ``clk`` cycles, 60.05 ns at 0.833 ns, so three
beats take 180 ns and one pass of the loop can straddle the whole
window.

A copy of the released bench with trace prints (a scratch probe, not
committed) showed this on C0's RTL for the first flag layer (``128 on
lane 0``, first saturating beat 127):

.. list-table::
   :header-rows: 1

   * - period
     - loop came round (beats taken)
     - beat 127 offered
     - due edge
     - aimed capture
   * - 0.833 ns
     - 21,760.12 ns (122), then 22,170.12 ns (128)
     - 22,117.26 ns
     - 22,133.87 ns
     - 22,178.87 ns, one ring cycle late
   * - 0.938 ns
     - 24,635.12 ns (126), then waits for the offer
     - 24,727.09 ns
     - 24,743.87 ns
     - 24,743.87 ns, exact

Every pass of the loop took 410.0 ns, apart from the first of each plan,
which waits behind the commit. Whether the loop came round inside the
three-beat window followed the phase of the free reads against the beats,
so ``exact_latency_reads`` counted bench timing and not flag latency.
Every flag value that the runs read was correct.

Change
------

The watcher now times the plan's beats and keeps the shortest spacing
seen. It starts a free read only if that read, with two ring points to
spare, ends before beat ``first`` can be offered at that spacing, with two
beats more for the output skid. Before two beats have been seen no free
read starts. Otherwise it waits on ring points without holding the ring.
The aimed capture still acquires the ring only after the offer, so it
never holds the ring while a commit that beat ``first`` waits on is
pending. The bar of eight exact captures and its message, the judgments
before the flag (a capture with at most n - 4 beats taken) and after it,
and the check for a capture before the first saturating beat are as
released. A free read's length is measured as the plan runs, so a commit
that delays one widens the lead for the rest.

Runs
----

``make flag_periods`` builds the bench with Verilator for each RTL and
bench, runs ``b0_flag`` at each period (seed 1) and writes
``runs/b0_flag_periods.csv``. The released bench is taken from commit
9717061. "Before" and "after" are the judgments summed over the test's
19 plans.

.. list-table:: C0's RTL
   :header-rows: 1

   * - period (ns)
     - released: exact captures, verdict
     - released: judged before / after
     - changed: exact captures, verdict
     - changed: judged before / after
   * - 0.800 to 0.820 (5 runs)
     - 10, pass
     - 415 to 423 / 47
     - 10, pass
     - 406 to 414 / 47
   * - 0.825, 0.830, 0.835
     - 1, fail
     - 433 to 434 / 47 to 48
     - 10, pass
     - 415 to 425 / 47 to 48
   * - 0.840 to 0.865 (6 runs)
     - 10, pass
     - 434 to 442 / 48
     - 10, pass
     - 425 to 433 / 48
   * - 0.870, 0.875, 0.880
     - 1, fail
     - 452 to 459 / 48 to 49
     - 10, pass
     - 434 to 441 / 48 to 49
   * - 0.885 to 0.910 (6 runs)
     - 10, pass
     - 459 to 467 / 49
     - 10, pass
     - 450 to 458 / 49
   * - 0.915, 0.920, 0.925
     - 1, fail
     - 477 to 478 / 49 to 50
     - 10, pass
     - 459 to 460 / 49 to 50
   * - 0.930 to 0.950 (5 runs)
     - 10, pass
     - 485 to 486 / 50
     - 10, pass
     - 467 to 477 / 50
   * - 0.833
     - 1, fail
     - 433 / 48
     - 10, pass
     - 415 / 48
   * - 0.938
     - 10, pass
     - 485 / 50
     - 10, pass
     - 476 / 50

Of the 31 periods from 0.800 to 0.950 ns, the released bench fails 9 and
the changed bench passes all 31 with 10 exact captures. On B0's RTL the
changed bench gives 10 exact captures at 0.833 and at 0.938 ns (judged
415 / 48 and 476 / 50), and the released one 1 (fail) and 10. The changed
bench makes about nine fewer free reads before the flag, since it waits
for two beats at the start of a plan and keeps a longer lead.

Bad inputs
----------

Two probe copies of C0's RTL were built in the runs' scratch folder, not
in the RTL, with more ``ring_clk`` registers after
``u_ring.u_saturation_sync`` ahead of status bit 77:

* One more register (``runs/b0_flag_late_sync.patch``). The changed bench
  passes it at 0.833 and 0.938 ns with 10 exact captures, and the released
  bench gives 1 and 10, as on the real RTL. The run that expected a fail
  printed ``flag_periods: FAIL: 2 of 2 runs did not give the expected
  fail``. This is not a fault of the schedule. The flag is set at least
  one ``clk`` edge before its beat is offered, and at RTL the first
  ``ring_clk`` edge after that always takes it, so the two-flop
  synchronizer puts it into a capture at the third edge after the set.
  The interface's rule of the fourth edge after the offer keeps one edge
  for the silicon case where the first edge misses the new level, and a
  third stage uses up exactly that edge. At RTL the bench cannot tell a
  three-flop synchronizer from the design, at any schedule.
* Two more registers (``runs/b0_flag_late_sync2.patch``). The changed
  bench fails at 0.833 and at 0.938 ns on the aimed capture of the
  seventh flag layer, after six aimed captures that read 1:

  .. code-block:: text

     128 on lane 3: flag reads 0 at the ring_clk edge 3.3 ring cycles after beat 127 was offered

``make flag_periods`` expects a pass from the changed bench on both
RTLs and this failure from the two-register copy, and fails otherwise.

Sign-off with the changed bench
-------------------------------

``signoff run signoff/cieza_ce_c0_1200.toml --only
bench,gatesim,coverage,mutants`` on the build of commit 3d8cc24, started
with the pending rows still in place, passed every item that the rows did
not name (bench 16, gatesim 24, coverage 3, mutants 2), and each row
failed only with "nothing fails under the pending row". The rows were
then removed (commit c121d0d). The gate-level ``b0_flag`` runs at
0.833 ns pass on the synthesized and the final netlist.

The mutant run at 0.833 ns has two survivors. Survivor 108
(``u_sp_requant.hold_last_q`` inverted) is the one that
``runs/mutants.rst`` proves changes no output. Survivor 96
(``u_sp_requant.load_next_q`` inverted in the term of
``u_sp_requant.busy``) is new at this period. At 0.938 ns ``b0_clamp``
catches it with an output mismatch at the last beat of a saturate frame,
and at 0.833 ns no test does. A sharper test for it would change the
bench beyond the flag watcher, which this change may not do, so it stays
a listed survivor.

The full sign-off at all four levels is recorded in
``runs/release_1_1.rst``.

A failing run's log can also end with ``BENCH PASS``: ``fail`` calls
``$finish``, which takes effect at the end of the time step, and the main
sequence runs on to its last line in that step (seen in the released
bench's ``b0_flag`` log at 0.833 ns). ``scripts/flag_periods.py``
therefore judges a log with ``BENCH FAIL`` or an ``ERROR`` line as
failed, whatever follows. The main sequence is outside this change.
