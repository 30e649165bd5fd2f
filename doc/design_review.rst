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
     - passes at 77f42ff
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
