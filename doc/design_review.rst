Cieza-CE design review
======================

The plan was reviewed before design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete
cases through it step by step and reported only faults that they could
show with a failing case. Rows R1 to R10 come from that review of the
plan. Rows S1 to S5 come from a second review of the same kind, made of
the settings crossing, the layer start and the B0 flag once Cieza-CE
interface had refined them. Every fix below is in Cieza-CE specification
or Cieza-CE interface.

Bench runs are named by their plusargs. The assertions of the pipeline
checks (Cieza-CE specification, Verification) watch every pixel of every
run. "Passes at 77f42ff" means that ``signoff --only lock,design,bench``
passes at that commit with the run in it. Coverage and mutants pass at
commit 08fd4c1.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 22 14

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Settings crossed as a bare toggle. A second ``ring_update`` before
       the layer ended replaced the first commit or tore it in the core's
       copy cycle, and a reset of either domain alone turned the toggle
       into a false commit or lost one.
     - serious
     - Four-phase request and acknowledge with a core pending register.
       ``ring_update`` is refused while ``commit_open`` is high, a ring
       reset drops the request and a core reset clears the core's
       settings.
     - ``+test=ring`` (a second update at every ring cycle of the
       handshake), ``+test=resets``, ``+test=handshake``
     - passes at 77f42ff
   * - R2
     - With ``act_valid`` high as ``rst_n`` fell, the registered
       ``act_ready`` stayed high for one edge after the logic was in
       reset, so a beat was taken and lost. ``out_valid``, ``ring_out``
       and the ring shifts had the same fault.
     - serious
     - Each port's ready, valid, ``ring_out`` and shift enable is gated by
       its synchronizer output directly, and the two-edge entry is stated.
     - ``+test=resets``, with all three streams busy across each reset
       and a shift and an update in the first cycle after the ring reset
     - passes at 77f42ff
   * - R3
     - At six columns a 48-channel layer needed 288 weight words against
       256. Seven columns needed 18,432 cycles at 24 channels, 16,128 when
       scaled by 7/8, over the limit of 14,500.
     - serious
     - Legal sizes are 8 and 6. Weights are packed 32 to a word at every
       size, with a realignment register below eight columns, so 48
       channels take 216 words.
     - ``+test=channels`` at 48 channels, the pass-time goal on ``FIGURE
       pass_cycles`` and ``FIGURE spatial_columns`` of ``+test=workload``,
       the cell counts of the first full synthesis
     - passes at 77f42ff, synthesized at 08fd4c1
   * - R4
     - The weight memory was clocked during a one-cycle stall while its
       address register held, so its output moved on and one word never
       reached the columns. Holding ``ce_in`` low gives X in the kit's
       model.
     - serious
     - Every spatial memory's clock gate passes a read only together with
       ``spatial_enable``, which the stall clears.
     - ``+test=stress +seed=1``, ``+test=stress +seed=2`` and
       ``+test=backpressure`` with the model comparison, assertion
       ``stall_same_cycle``
     - passes at 77f42ff
   * - R5
     - With ``out_ready`` low for 300 cycles the credit was refused at the
       bank write, after the pixel had been registered, so the pixel
       reached the temporal array about 300 cycles late.
     - serious
     - A credit is the temporal input entry. It is taken where the
       requantizer's output register loads and returned when the entry
       moves into the working register.
     - ``+test=backpressure`` (holds of 300 to 2,500 cycles),
       ``+test=stress`` with both seeds, assertions ``load_takes_credit``
       and ``entry_latency``
     - passes at 77f42ff
   * - R6
     - In the slot being written, a temporal read that won over the write
       of the same word returned the word of frame t-3 without any error.
     - serious
     - The write always wins and a read of the current slot waits for its
       word. The fixed schedule reads each word one cycle after writing it.
     - ``+test=channels`` at 48 channels and ``+test=backpressure``,
       assertions ``write_read_same_bank`` and ``read_after_write``
     - passes at 77f42ff
   * - R7
     - A B0 flag tapped from the pre-clamp register needed about 12 gates a
       lane, 53 in all, over the limit of 30.
     - serious
     - A0 keeps each lane's ``clamp_high`` and ``clamp_low`` nets by name.
       The flag then costs about six gates and three flops.
     - the nets by name in the synthesized netlist
       (``u_tp_requant.u_laneN.clamp_high`` and ``clamp_low``), the gate
       count of each change reported by the B0 ECO script
     - nets present at the first full synthesis, gate count not run yet
   * - R8
     - Tie connections and the lane bit-0 nets could lie on M1 in A0, so
       cutting them for B0 would change M1.
     - serious
     - Signals route on M2 to M7, and spare inputs are tied on M2 and
       above.
     - ``scripts/check_floorplan.tcl`` fails on any signal wire on M1,
       and the B0 frozen check compares every layer through M1
     - passes on the routed database of commit 8181fd3 (0 of 74,955
       nets with wire on M1); the B0 frozen check is not run yet
   * - R9
     - A cell in the middle of a slot pair's 8 um channel was about 33 um
       (Manhattan) from the nearest spare, because the grid points beside
       it fell on the banks.
     - minor
     - Spare clusters along every memory pin channel at most 25 um apart,
       and a 17 um grid elsewhere.
     - ``scripts/check_spares.tcl`` after legalization
     - passes on the placed and the routed database of commit 8181fd3
       (farthest logic cell 21.6 um from a spare flop)
   * - R10
     - The kit's memory model ORs a write into the old word and drives X
       when ``ce_in`` is low, so every rewritten word read back wrong.
     - minor
     - The project's own models with plain writes, named under
       ``[[macro]]``.
     - ``+test=workload`` (frames rewrite the buffers and slots) and
       ``+test=weights`` (loads rewrite the weights between layers)
     - passes at 77f42ff
   * - S1
     - A core reset during an open commit cleared the acknowledge. The
       request was still high after the reset, the core waited for a new
       one and the ring side refused every update, so no commit could
       ever complete.
     - serious
     - A request still high when the core reset ends is taken as a new
       request. The core reset lasts long enough for the request to
       settle in the core first.
     - ``+test=handshake`` (a core reset in each cycle of the handshake,
       a commit open across a core reset), ``+test=resets``
     - passes at 77f42ff; the rule holds in A0 to C1 and is replaced in
       C2 (R25)
   * - S2
     - The core copied layer 2's settings and acknowledged, and the commit
       of layer 3's settings was then copied over them before the layer
       boundary.
     - serious
     - The core copies and acknowledges only when its pending register is
       empty, so a third commit stays open on the ring side.
     - ``+test=ring`` (three commits during a layer)
     - passes at 77f42ff
   * - S3
     - The sequencer could start the next layer with the previous layer's
       weights as soon as a full input buffer was there.
     - serious
     - A layer starts only by the rule in Cieza-CE interface, Layers,
       after the previous layer has drained, its settings are applied and
       each weight memory has been loaded up to ``wgt_last`` or is kept.
     - ``+test=weights`` (weights after the activations, a reload after a
       core reset), ``+test=stress`` with both seeds
     - passes at 77f42ff
   * - S4
     - A result of exactly -128 passes the A0 clamp without ``clamp_low``,
       so a B0 flag built from ``clamp_high`` and ``clamp_low`` stayed 0
       although B0 clamps that result to -127.
     - serious
     - Fixed in the B0 plan. The flag is set from ``clamp_high`` or the
       lane's 0x80 detector, qualified by a valid result.
     - B0 bench on the patched RTL with the saturating case, whose
       results before the clamp include exactly -129, -128, 127 and 128
     - A0 clamp on that case passes at 77f42ff (``+test=backpressure``,
       ``+test=stress``), B0 bench not run yet
   * - S5
     - A ring reset cleared the held settings while the core, which still
       saw the old request, copied them, so the pending register could
       take a mix of old and cleared bits.
     - serious
     - The held settings are not reset. ``ring_update`` is refused for 4
       ``ring_clk`` cycles after a ring reset and then while the
       synchronized acknowledge is high.
     - ``+test=handshake`` (a ring reset in each ring cycle of the
       handshake), ``+test=resets``
     - passes at 77f42ff

The change of ``SPATIAL_COLUMNS`` from 8 to 6 needed no new review,
because six columns is a legal size of the reviewed plan.

Window change
-------------

The built window reads each tap word straight from the input buffer in
place of the planned window and shadow registers (Cieza-CE specification,
Window). This change was reviewed in the same way, by reviewers who had
no part in it and who had the requirements, the plan and the change
described in prose. Faults W1 to W3 were already handled in the design,
which has a toggle pair per buffer, buffer writes independent of the
stall and frame starts only while the layer is open. W4 needed only a
description in the specification.
The cases that held were a stall two cycles before, at and after a tap
read, a stall at the last slice of a frame, the reader finishing a buffer
in the release cycle, a core reset at any point, the six-column variant
and scan shift.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - row
     - failing case
     - severity
     - outcome
     - covered by
     - status
   * - W1
     - One fill and release toggle pair cannot track two buffers,
       because full reads the same with 0 and with 2 frames ahead.
     - serious
     - Already in the design, which has a pair per buffer.
     - ``+test=workload``, ``+test=stress`` with both seeds (frames back
       to back)
     - passes at 77f42ff
   * - W2
     - Writes are lost if the stall stops the buffer clocks while the
       reader writes the other buffer.
     - serious
     - Already in the design. The write term of each buffer's clock gate
       enable does not depend on the stall.
     - ``+test=backpressure`` (activation frames arrive during a
       2,500-cycle ``out_ready`` hold)
     - passes at 77f42ff
   * - W3
     - The frame change without a gap could start the next layer's first
       frame with the running layer's settings and weights.
     - serious
     - Already in the design. Frames start only while the layer is open.
     - ``+test=weights`` (activations 3,000 cycles before the weights)
     - passes at 77f42ff
   * - W4
     - The requirement says that the input reader stages 3x3 windows, and
       the change described no window.
     - minor
     - The specification says how the window is staged, one tap word at
       a time.
     - Cieza-CE specification, Window
     - done

Release 1.1 plan reviews
------------------------

Two plans for release 1.1 were each read once against the requirements
and the design as built, in the same way. The first, a power recovery to
60 mW, was withdrawn on its review. The second, stepping C0 for a 1.2 GHz
speed grade, was rewritten on its review into the C0 plan of Cieza-CE
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - row
     - failing case
     - severity
     - outcome
     - covered by
     - status
   * - R11
     - The power figure adds the kit memory model's clock energy
       (1.345 pJ an edge, with no ``ce_in`` condition) to each memory's
       specified power. A clock gate in front of a slot bank, whose
       ``ce_in`` is already low in 140 of 144 cycles, saves about 13 uW in
       silicon but takes about 2.5 mW off the figure, so the planned
       saving was mostly in the figure.
     - serious
     - Power plan withdrawn. Power has no goal, and every power figure
       gives the design's own part (``power_mw`` less
       ``macro_power_mw``) beside the total.
     - decision: no goal on ``power_mw``; ``scripts/power_split.py`` on
       each sign-off run
     - decided; 21.06 of 72.0 mW at release 1.0.1
       (``runs/release_1_0_1.rst``)
   * - R12
     - Removing the nested synthesis gates under ``u_requant_gate`` for
       one gating level, and adding a temporal idle gate, would put about
       1,400 flops on hold muxes that clock every cycle, about 1 mW and
       190 um2 more at the inner corner.
     - serious
     - Power plan withdrawn. The nested gates stay in C0, and no
       temporal idle gate is added.
     - decision: nested gates stay
     - decided
   * - R13
     - With the 235 ps delay chain taken out and nothing in its place,
       the two-gate requantizer branch lands about 112 ps after the
       ungated registers. The memories then see launches 60 to 80 ps
       early, and ungated input registers lose as much of their budget.
     - serious
     - C0 hangs the gated branches higher in the tree, so that their
       leaves arrive with the ungated ones, and sets the memories' lead
       again from the new tree.
     - C0's report of each clock branch's insertion delay and skew,
       before and after
     - before, A0 at release 1.0.1: a chain of 11 buffers in series
       (270 ps), skew 190.0 ps at the clock tree stage; after, C0: longest
       chain 4 buffers in a gated branch, single-gate branches mostly
       within 60 ps of the ungated registers, nested requantizer branches
       100 to 206 ps late, skew 317.7 ps (``scripts/clock_branches.tcl``,
       ``runs/c0_closure.rst``); memory lead kept at 35 ps, bounded by the
       gating check into the memory gates (16.1 ps at SS)
   * - R14
     - The B0 ECO finds nets of A0's database by name
       (``slot_word0[98]`` among them), and on a rebuilt A0 its wire over
       an AO22 pin shorted in every attempt. With new cells at the inner
       corner, B0 on a changed A0 would be a new closure.
     - serious
     - A0 and B0 get no new content and stay as released.
     - decision: A0 and B0 stay as released
     - decided
   * - R15
     - With one more requantizer stage, ``stage_valid_q[3]`` loads one
       edge before the value it guards. A layer whose only saturation is
       in the last round of its last pixel, followed by a core reset,
       misses the flag and sets it later with no saturation.
     - serious
     - C0 synthesizes B0's RTL, and any added stage moves every tag that
       travels beside its data (valid, first, round end, last and the
       flag's byte-load enable).
     - the B0 bench's flag runs (the last-pixel case followed by a core
       reset) on C0 at 0.833 ns, at RTL and on the final netlist
     - at RTL and on the synthesized and final netlists the last-pixel case
       and its core reset read the flag correctly (19 captures before,
       3 after); with the flag watcher's schedule mended (R20) the run
       passes at 0.833 ns with 10 captures at the fourth ``ring_clk``
       edge, at RTL and on both netlists (``runs/b0_flag_schedule.rst``)
   * - R16
     - B0's gates and spare wires used about 290 ps (bit 0) and 380 ps
       (flag) of the clamp stage. At 0.833 ns a 150 ps design-in leaves
       about -140 and -230 ps, and a frozen base cannot be repaired.
     - serious
     - C0 is not a metal ECO. Its clamp and flag are in its RTL and are
       synthesized, placed and timed with the rest.
     - C0's flag and clamp paths in its sign-off at 0.833 ns
     - C0's sign-off at 0.833 ns times them with the rest: the flag register
       has +42.1 ps and the clamp into the lane bytes +138.6 ps at SS, and
       setup passes at every corner (build of commit 3d8cc24)
   * - R17
     - Port budgets scaled with the period take the 105 ps from the
       neighbours. The pooling unit still needs its 330 ps at 1.2 GHz, so
       a block closed to 293 ps leaves it 37 ps short, and the activation
       and weight sides 53 and 47 ps.
     - serious
     - The outside delays stay 470, 420 and 330 ps at 1.2 GHz. In C0 the
       activation and weight valids reach flop inputs only: the input
       skids load their data registers on the registered ready, so no
       clock gate enable depends on a valid.
     - C0's port paths at SS against 470, 420 and 330 ps
     - C0's port paths pass setup at SS against 470, 420 and 330 ps, and
       hold at every corner (+3.3 ps at FF, on an internal path; the port
       paths above it) once the chain ends are picked on routed clock
       wires and the swap stage judges port hold with its constraints read
       again on extracted wires, as sign-off reads them (build of commit
       3d8cc24; earlier builds missed by 0.3 and
       0.8 ps on scan inputs and by 0.1 ps on ``wgt_data[216]``,
       ``runs/c0_closure.rst``)
   * - R18
     - Extra flops, a new placement and threshold swaps change every
       layer through M1, so masks cut from the new base fit no wafer of
       the released A0.
     - serious
     - The new base is its own stepping, C0, signed off at both grades.
       A0 and B0 stay as released.
     - ``make signoff`` rebuilding A0 and B0 with release 1.0.1's
       figures, then C0
     - A0 rebuilt after release 1.1's changes to shared scripts: its
       synthesized netlist, floorplan and placement equal release
       1.0.1's byte for byte, its final DEF is identical, and ``signoff
       run --release`` gives SIGNOFF PASS with all 17 recorded figures
       equal; B0's ECO on it converges at its third attempt and its
       ``--release`` run passes with all 17 figures equal. ``make signoff
       SIGNOFF_FLAGS=--release`` as one command (commit f845c22, on the
       current build folder) passes A0, B0 and C0 at 1.066 GHz with every
       own check and A0's and B0's 17 figures equal to the record, and
       failed C0 at 1.2 GHz on the B0 bench's ``b0_flag`` run alone; with
       the bench mended (R20), a clean clone of commit c121d0d built every
       result and ``make signoff SIGNOFF_FLAGS=--release`` passed at all
       four levels, A0's and B0's databases byte-equal to the rebuild's
       and their figures equal to release 1.0.1's
       (``runs/release_1_1.rst``)
   * - R19
     - Four smaller points. The IR drop at 1.2 GHz needs the memories'
       power scaled by 1.2 / 1.066 (4.5 and 2.82 mW). The memories' lead
       and the stall's gating check into the memory gates need setting at
       0.833 ns. Periods typed into the SDC need one variable per grade.
       The command's port-skew bar at 0.833 ns is 41.7 ps, and A0's
       builds have spread from 30.1 to 42.0 ps.
     - minor
     - The 1.2 GHz limits carry the scaled memory power. C0 sets the
       memories' lead at 0.833 ns from the new tree, and each grade's
       period comes from one place.
     - C0's IR drop at 1.2 GHz and its port skew within 41.7 ps
     - IR drop 0.70% at 1.2 GHz; port skew 30.4 ps at SS against 41.7 ps
       (build of commit 3d8cc24), after 45.8 ps on one scan chain head in
       the build of commit 7a91592; the chain ends are now picked again at
       global route (``runs/c0_closure.rst``)
   * - R20
     - The B0 bench's flag watcher aimed its capture only when its loop of
       free reads came round within three beats of the saturating beat.
       A free read holds the ring for 410 ns and three beats take 180 ns
       at 0.833 ns, so the loop could pass over the offer, and the aimed
       capture came one ring cycle late. On C0's RTL the count of exact
       captures was 1 of the 8 needed at 0.825 to 0.835, 0.870 to 0.880
       and 0.915 to 0.925 ns, and 10 at the other periods from 0.800 to
       0.950 ns, every flag value correct.
     - serious
     - The watcher times the plan's beats and starts a free read only if
       it ends before the saturating beat can be offered at the shortest
       spacing seen, with two beats more for the output skid. The bar of
       eight and every judgment are unchanged.
     - ``make flag_periods``: ``b0_flag`` at 31 periods from 0.800 to
       0.950 ns on C0's RTL, at 0.833 and 0.938 ns on B0's, and on a copy
       of C0's RTL with two more ``ring_clk`` registers ahead of status
       bit 77, which must fail
     - 10 exact captures at each of the 31 periods on C0's RTL and at both
       periods on B0's; the two-register copy fails the aimed capture at
       both periods; a copy with one more register passes, since the
       interface's fourth edge keeps one edge for a synchronizer miss
       that RTL never shows (``runs/b0_flag_schedule.rst``)

Release 1.2 plan review
-----------------------

The plan for release 1.2, stepping C1, was reviewed in the same way
before its ECO was written, and was fixed on the review into the C1
plan of Cieza-CE specification.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - row
     - failing case
     - severity
     - outcome
     - covered by
     - status
   * - R21
     - The plan changed the shared bench header to mask the random status
       bits of a commit. The header is locked, so the lock check failed at
       every level, and a frozen design's tests must stay as they are.
     - serious
     - C1's test change is ``eco/c1/tb.patch``, which ``make tb_c1``
       applies to a copy of ``tb/``; ``design_c1.json`` names the copy.
       No file in ``tb/`` or in the existing case folders changes.
     - ``signoff lock``; C1's bench runs B0's tests with bit 73 written 0
     - lock passes at all six levels; the nine B0 runs and the B0 part of
       the three paired runs print line for line as on C0's RTL
   * - R22
     - The lane change needed ``at_minimum``, which C0's netlist no longer
       has. Rebuilding the 0x80 detector costs 24 gates and four levels,
       over the gate limit and the slack.
     - serious
     - Each lane selects between C0's bit-0 net and A0's bit 0 rebuilt
       from ``clamp_high``, ``clamp_low`` and ``value_q[0]``: four gates
       a lane, 25 gates in all with the three copies. ``clamp_low`` had
       lost its name in two lanes, so the ECO finds it by its function.
     - the ECO's gate count; the lane paths' slack at both grades
     - 25 gates and 3 flops (``runs/c1_eco.rst``)
   * - R23
     - Spare flops renamed after their registers count as removed and
       added in the frozen check, and with only their nets named the mode
       constraints miss the held copy and time it as a one-cycle
       ``ring_clk`` to ``clk`` path.
     - serious
     - Spare instance names stay, output nets take the register's name
       (with ``_n``, since the flop's only output is inverted), and
       ``constraints/cieza_ce_c1_crossing.sdc``, read in both modes, finds
       the held copy by its net and bounds it to one ``clk`` period with
       no hold check.
     - sign-off frozen, crossings and slack at both levels
     - frozen, crossings and slack pass at both levels
   * - R24
     - The new branches load ``clamp_high`` and ``clamp_low``, which also
       drive the flag register, and the enables of the 73-bit pending and
       running registers, and no cell may be resized.
     - minor
     - The gates on the clamp nets sit at the spares nearest to
       ``clamp_high``'s driver, and the pending and running copies beside
       the drivers of their enables. No tap buffer was needed.
     - the ECO's path report before the change, before routing and after
       routing, at both grades
     - flag register at 1.2 GHz +30.0 ps after routing (C0: +42.1 ps),
       the worst new path in the lanes +94.0 ps (``runs/c1_eco.rst``)

Release 1.3 plan review
-----------------------

Stepping C2 mends the settings handshake at both resets. Rows R25 to R29
are the faults that led to it, each with a case worked through the RTL of
A0 to C1. The C2 plan and its RTL were then reviewed in the same way as
before, by a reviewer who had no part in them, and rows R30 to R32 come
from that review. Row R33 came from C2's own checks after the review,
and its fix also closes R30 and R31. C2's bench runs are named by their plusargs in
``design_c2.json``; each new test fails on C1's RTL and passes on C2's.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - row
     - failing case
     - severity
     - outcome
     - covered by
     - status
   * - R25
     - ``rst_n`` falls two ``clk`` cycles before the update edge of
       settings A, for the minimum length. The request stayed high
       through the reset, the core took A at its first edge out of reset,
       and the documented recovery (commit A again, then B) ran A twice
       and B with A's second copy's channel count.
     - serious
     - In reset the core holds its acknowledge high without a copy, and
       out of reset the acknowledge stays high until the request falls,
       so a core reset drops every commit that it meets (R30, R33).
     - ``c2_reset_commit`` (two layers of 8 and 16 channels after the
       recovery), ``handshake`` (a core reset at each ``clk`` offset from
       -6 to 40 of the update edge)
     - fails on C1's RTL, passes on C2's
   * - R26
     - The ring segment powers up with its request high and both keep
       bits set, and only ``rst_n`` is applied, or ``ring_clk`` starts
       after ``rst_n`` rises. The core took the power-up settings, a
       layer started on unwritten weights and closed ``wgt_ready``.
     - serious
     - As R25: the request is acknowledged without a copy and closes when
       the ring side sees the acknowledge.
     - ``c2_power_up`` (three variants, ``wgt_ready`` high through a load
       offered with no commit)
     - fails on C1's RTL, passes on C2's
   * - R27
     - A core reset reaches the logic after the core has copied a commit
       and before the ring side has seen the acknowledge. The copy was
       cleared and taken again after the reset; one cycle later it was
       lost.
     - serious
     - The acknowledge stays high through the reset and after it until
       the request falls, so the commit is dropped at every offset.
     - ``c2_full_core`` (a core reset at each ``clk`` edge of the
       handshake with the pending register full), ``handshake``
     - fails on C1's RTL, passes on C2's
   * - R28
     - A ring reset a third of a ring cycle after an update, with the
       core idle: the core had copied and applied the commit, so
       ``pending_full`` read 0, software committed again and the layer
       ran twice. With a layer running and a commit pending, a ring reset
       dropped the open third commit while ``pending_full`` read 1.
     - serious
     - A ring reset keeps the request, and ``commit_open`` reads 1 until
       the core has taken the commit.
     - ``c2_ring_resets`` (a ring reset at each ``ring_clk`` offset with
       the core idle and with the pending register full),
       ``c2_first_update``
     - fails on C1's RTL, passes on C2's
   * - R29
     - The shift constraints hold ``scan_en`` at 1 and the functional
       ones at 0, so no mode timed the path from the pin to the SE and
       test-enable pins.
     - minor
     - C2's shift mode removes that value
       (``constraints/cieza_ce_c2_shift.sdc``) and times ``scan_en``
       with the 3 ns outside delay at SS and FF. The settle time is in
       Cieza-CE integration notes, Scan.
     - sign-off slack in shift at SS, TT and FF, and a run with a bound
       tighter than the tree, which fails setup by 1.82 ns at SS
     - setup passes with 4.68 ns at SS; hold misses by up to 0.156 ns
       on 164 SE pins and stays open in ``signoff/pending``
       (``runs/c2_eco.rst``)
   * - R30
     - An update in the last two ``clk`` periods before ``rst_n`` rises
       was taken while the plan said it was dropped, and the recovery
       then ran it twice.
     - serious
     - The core holds its acknowledge high in reset, so the ring side
       refuses updates from at most three ``ring_clk`` cycles after the
       core enters reset until the acknowledge has fallen after it, and
       no accepted commit can go either way. The first update after a
       core reset is refused until ``commit_open`` reads 0.
     - ``c2_boundary`` (the rise of ``rst_n`` in quarter-period steps
       around an update edge)
     - passes on C2's RTL, fails on C1's
   * - R31
     - An update made while the core is in reset was accepted and
       dropped, ``commit_open`` fell as for a taken commit, and no status
       showed the reset. After power-up with the ring released first, a
       commit made before ``rst_n`` rose was lost and no layer started.
     - serious
     - As R30: ``commit_open`` reads 1 through the core reset, so such an
       update is refused. One accepted in the reset's first ring cycles
       is dropped, as every commit that a reset meets.
     - ``c2_first_update``, ``handshake``, ``c1_resets`` (its last case)
     - passes on C2's RTL, fails on C1's
   * - R32
     - Both resets together: the first update is refused by the ring
       reset's settle count. After a ring reset, ``pending_full`` and
       ``layer_running`` read 0 for a layer that waits for its weights.
       The ring side's synchronized acknowledge stays high for some ring
       cycles after a core reset.
     - minor
     - The interface states the settle count with both resets, says that
       every commit has been taken once ``commit_open`` reads 0, and gives
       the refusal after a core reset.
     - ``c2_first_update`` (both resets with the pending register full)
     - passes on C2's RTL
   * - R33
     - Found by C2's own four-state check, not by the review. With the
       request kept through a ring reset and the acknowledge following
       the synchronized request in reset, a request that powers up
       unknown stayed unknown, and with it ``commit_open`` and
       ``ring_out``, so a chip-level simulation could not commit.
     - serious
     - The acknowledge held high in reset (R30) closes the request during
       the core reset, which makes it known.
     - the four-state simulation of C2 (``make checks_c2``)
     - passes on C2's RTL
