C2 ECO on C1's final database
=============================

``make eco_c2`` (``flow/cieza_ce/eco_c2.tcl``, 8 threads) on C1's final
database. For this work C0 and C1 were built again from the checkout in
an empty build folder (``make views_c0``, 103 minutes, then ``make synth_c1
tb_c1 views_c1 frozen_except_c1``, 33 minutes). C1's frozen except list
came out equal to the committed one, and C1's clock branches equal C0's
within 0.7 ps, as in release 1.2. C2's RTL is C1's with
``eco/c2/rtl.patch``, synthesized by ``make synth_c2``.

Two versions of the core's rule
-------------------------------

The first C2 RTL let the acknowledge follow the synchronized request in
reset (``ack <= request_sync``), so that an update in the first ring cycle
after a core reset would be taken. Its bench passed, and its ECO (an AO22
and the inverter below) signed off as far as the record check, but two
faults came up:

* The review of the plan (design review R30) found a window of three
  ``clk`` periods around the rise of ``rst_n`` in which an accepted commit
  could be taken or dropped, as the synchronizers resolve. ``c2_boundary``
  measured it in simulation: dropped from three ``clk`` edges before the
  core left reset, taken up to two.
* The four-state simulation of ``make checks_c2`` failed (R33). The
  request has no reset, so its unknown power-up value reached the core's
  synchronizer, the acknowledge followed it, and the request's own hold
  term kept it unknown after both resets:

  .. code-block:: text

     [640.120 ns] cycle 682: settings committed
     [646.370 ns] cycle 689: ERROR unknown ring_out x
     [8540.120 ns] cycle 9105: layer running, status 0000x, held settings xxxxxxxxxxxxxxxxxxx
     FOUR-STATE FAIL

The second RTL, the one in ``eco/c2/rtl.patch``, holds the acknowledge
high in reset. The ring side then drops any request during the core
reset, the four-state simulation passes, and every commit accepted before
the core leaves reset is dropped, since ``commit_open`` reads 1 from the
crossing of the acknowledge until after the reset. The price is that an
update in the first ring cycles after a core reset is refused until
``commit_open`` reads 0. The bench's C2 tests were changed to this rule,
and the sign-off runs below are of the second version.

Finding the nets
----------------

Both cones are found by query. The acknowledge's next state is the net on
its flop's D pin, and the reset copy is the copy of ``core_reset`` that
the old cone reads. The ring side's AND2 is the input of the request's AO21
that takes ``ack_sync``'s QN and an inverted copy of the ring reset
synchronizer's output.

.. code-block:: text

   eco_c2: acknowledge u_settings.ack$_SDFFE_PP0P_, next state _03755_, reset copy net9578
   eco_c2: request u_ring.request$_SDFFE_PN0P_, _54245_/B moved from net8265 to u_ring.request_reset_off, driven by spare_63_inv1 from its tie net
   eco_c2: core  spare_47_mux       AO22x1_ASAP7_75t_L      23.4 um  acknowledge next state, high in reset
   eco_c2: ring  spare_63_inv1      INVx2_ASAP7_75t_L       15.4 um  constant 1 for the request's reset input
   eco_c2: 2 gates from spares, under 30 allowed
   eco_c2: 6 nets touched

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - attempt
     - what changed
     - gates
     - result
   * - A
     - First core rule. The AO21's input moves from the AND2 to
       ``ack_sync``'s QN (``_03096_``), which leaves the AND2 without a
       load.
     - 1
     - the second route pass stopped in ``eco_splice.tcl``: a corner
       spacing break on M2 at the pin ``_53812_/B`` of ``_03096_``, 13 nm
       from the held wire of the request flop's QN, at a place that the
       first pass had already blocked
   * - B
     - First core rule. ``_03096_`` stays as it is, and the AND2's
       ring-reset input moves to the output of a spare inverter, whose
       input stays on its tie net.
     - 2
     - clean at the second route pass (5 corner spacing breaks on the
       touched nets in the first); signed off but for the record, and the
       four-state check failed (above)
   * - C
     - Second core rule: the AO22 takes the reset copy on both inputs of
       one pair in place of the reset copy and ``request_sync``. The ring
       side as in B.
     - 2
     - clean at the second route pass (4 corner spacing breaks on the
       touched nets in the first), 6 nets touched

Slack on placement estimates, from the ECO's report before and after its
edits (attempt C, 1.2 GHz grade):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - register
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - ``u_settings.ack``
     - +271.4 ps
     - +187.6 ps
     - +41.3 ps
     - +73.2 ps
   * - ``u_ring.request``
     - +2783.9 ps
     - +2783.9 ps
     - +31.8 ps
     - +31.6 ps

Scan enable in shift mode
-------------------------

``constraints/cieza_ce_c2_shift.sdc`` removes the shift constraints'
value on ``scan_en``. The first timing of it (OpenSTA on C0's placed
clock tree, placement estimates) showed setup failing by 3.0 ns into the
first stages of the ring side's synchronizers: the crossing bound of one
core period from every ``clk`` launch caught ``scan_en``, whose outside
delay counts from ``clk``. Those SE pins get the shift period, with the
reason in the file.

The tree from the pin to the 8,696 SE and test-enable pins runs through
the input buffer and up to 28 ``BUFx24`` in a chain across the die. In
C2's sign-off run at 1.066 GHz its last pin (the test enable of
``u_reader.u_buffer0_gate``) is reached 2.07 ns after the pin at SS, and
setup at the shift clock passes with 4.68 ns. Hold does not pass:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 258 s
           fail hold/shift/SS: -0.15624 ns (at least 0), scan_en to u_sp_requant.high_r2_q[25]$_DFF_P_/SE; 164 of 27211 endpoints miss, by 10.94 ns in all
           fail hold/shift/TT: -0.11164 ns (at least 0), scan_en to u_sp_requant.high_r2_q[25]$_DFF_P_/SE; 160 of 27211 endpoints miss, by 6.978 ns in all
           fail hold/shift/FF: -0.087743 ns (at least 0), scan_en to u_sp_requant.high_r2_q[25]$_DFF_P_/SE; 138 of 27211 endpoints miss, by 4.726 ns in all

The missing pins sit on nets near the start of the tree, in front
of the spatial requantizer, whose registers are clocked about 0.2 ns
after the mean through its nested clock gates, while the minimum outside
delay of ``scan_en`` is 0. The flow never saw a delay on ``scan_en``, so
it put no hold delay there. C0's final database gives the same misses
within 1.2 ps, since no ECO touched the tree.

A trial ECO on C0's routed database (an uncommitted copy of
``eco_c2.tcl`` with a repair step, on the route stage's extracted
parasitics) moved each short group of SE pins behind a chain of spare
``BUFx2`` and lengthened the chain at every round that still found the
group short, with a 10 ps margin. Round 1 found 11 groups, worst
-109.1 ps. Each buffer gave 9 to 11 ps, and each group that left its tree
net sped up the pins left there, so new groups came at every round. After
12 rounds 114 buffers stood in the chains and pins were still short,
against the limit of 30 gates for a change. The miss is therefore listed
in ``signoff/pending`` and waits for an all-layer stepping, whose repair
must see the outside delay of ``scan_en``.

The check was seen to fail on a bound tighter than the tree: a sign-off
run of C0's final database at 1.2 GHz with C2's shift constraints and
``runs/c2_scan_enable_tight.sdc``, which leaves 0.5 ns of the shift
period to the tree (``signoff run ... --only slack``).

.. code-block:: text

   fail setup/shift/SS: -1.8196 ns (at least 0), scan_en to u_reader.u_buffer0_gate.u_icg/SE; 7686 of 27294 endpoints miss, by 4614 ns in all
   fail setup/shift/FF: -1.1679 ns (at least 0), scan_en to u_reader.u_buffer0_gate.u_icg/SE; 6444 of 27294 endpoints miss, by 2296 ns in all

Sign-off
--------

Both sign-off levels were run three times on C2 databases:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - run
     - database and configuration
     - verdict
   * - first, stopped
     - attempt B at commit 537c564
     - stopped after ``lock`` failed on a limits file that the lock had
       gained (copied in at commit 36bf664) and ``crossings`` failed in
       shift on the two resets, whose synchronizers' D pins are traced
       there once ``scan_en`` is free; the reset entry now lists both
       modes
   * - second
     - attempt B, both fixes
     - SIGNOFF FAIL: 28 passed, ``slack`` open (below), ``record`` with
       no row yet. The four-state check of ``make checks_c2`` failed
       (Two versions of the core's rule)
   * - third, ``--record``
     - attempt C at commit 36cb9f7
     - SIGNOFF OPEN at both levels: 28 passed, ``slack`` open, and the
       rows of ``runs/signoff.csv`` written

.. code-block:: text

   SIGNOFF OPEN cieza_ce_c2 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cieza_ce_c2_1200 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

``make checks_c2`` passes on attempt C: the masks through M1 equal C1's,
30 spares are used (28 by C1, 2 by C2) and 1,360 are left, the
floorplan and Vt share hold (SLVT 1.1%), the four-state simulation of
C2's RTL passes, scan shift passes on every chain, and the clock
branches equal C1's within 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (third run)
     - C1, release 1.2
     - C2 at 1.066 GHz
     - C2 at 1.2 GHz
   * - setup at SS, ``func``
     - +111.7 / +6.7 ps
     - +111.7 ps
     - +6.7 ps
   * - hold at FF, ``func``
     - +3.3 ps
     - +3.3 ps
     - +3.3 ps
   * - hold at SS, ``shift``
     - not timed from ``scan_en``
     - -156.2 ps, open
     - -156.2 ps, open
   * - port skew at SS, ``func`` / ``shift``
     - 30.4 ps / not timed
     - 30.4 / 133.2 ps
     - 30.4 / 133.2 ps
   * - IR drop
     - 0.62 / 0.70%
     - 0.62%
     - 0.70%
   * - power on the workload at TT
     - 72.6 / 81.5 mW
     - 72.6 mW
     - 81.5 mW
   * - cells in synthesis, after layout
     - 55,859, 69,270
     - 55,861, 69,270
     - the same database

The port skew in ``shift`` is over every register, since every scan flop
is now a port register of ``scan_en``, and passes its limit of 0.5 ns
(5% of the shift period).

Not run
-------

``make signoff`` was not run as one command, and A0 and B0 were not
built again in this work. No gate-level run of the tests moved to the new
rule was made apart from the command's own ``gatesim``, which passes.
