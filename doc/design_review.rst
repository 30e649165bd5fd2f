Cieza-CE design review
======================

The plan was reviewed before design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete
cases through it step by step and reported only faults that they could
show with a failing case. Rows R1 to R10 come from that review of the
plan. Rows S1 to S5 come from a second review of the same kind, made of
the settings crossing, the layer start and the B0 flag once Cieza-CE
interface had refined them. Every fix below is in Cieza-CE specification
or Cieza-CE interface. Bench runs are named by their plusargs, and
"planned" marks a run or script that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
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
     - ``+test=ring``, ``+test=resets`` (planned)
   * - R2
     - With ``act_valid`` high as ``rst_n`` fell, the registered
       ``act_ready`` stayed high for one edge after the logic was in
       reset, so a beat was taken and lost. ``out_valid``, ``ring_out``
       and the ring shifts had the same fault.
     - serious
     - Each port's ready, valid, ``ring_out`` and shift enable is gated by
       its synchronizer output directly, and the two-edge entry is stated.
     - ``+test=resets``, with a transfer offered in every cycle around
       reset entry and in the first cycle after each reset (planned)
   * - R3
     - At six columns a 48-channel layer needed 288 weight words against
       256. Seven columns needed 18,432 cycles at 24 channels, 16,128 when
       scaled by 7/8, over the limit of 14,500.
     - serious
     - Legal sizes are 8 and 6. Weights are packed 32 to a word at every
       size, with a realignment register below eight columns, so 48
       channels take 216 words.
     - ``+test=channels`` at 48 channels, the pass-time goal on ``FIGURE
       pass_cycles`` and ``FIGURE spatial_columns``, the cell count of
       ``make synth`` (planned)
   * - R4
     - The weight memory was clocked during a one-cycle stall while its
       address register held, so its output moved on and one word never
       reached the columns. Holding ``ce_in`` low gives X in the kit's
       model.
     - serious
     - Every spatial memory's clock pin is behind the stall-enabled clock
       gate of the stage that reads it.
     - ``+test=stalls`` with the model comparison, assertion
       ``stall_same_cycle`` (planned)
   * - R5
     - With ``out_ready`` low for 300 cycles the credit was refused at the
       bank write, after the pixel had been registered, so the pixel
       reached the temporal array about 300 cycles late.
     - serious
     - A credit is the temporal input entry. It is taken where the
       requantizer's output register loads and returned when the entry
       moves into the working register.
     - ``+test=backpressure`` with two seeds, assertions
       ``load_takes_credit`` and ``entry_latency`` (planned)
   * - R6
     - In the slot being written, a temporal read that won over the write
       of the same word returned the word of frame t-3 without any error.
     - serious
     - The write always wins and a read of the current slot waits for its
       word. The fixed schedule reads each word one cycle after writing it.
     - ``+test=channels`` at 48 channels and ``+test=backpressure``,
       assertions ``write_read_same_bank`` and ``read_after_write``
       (planned)
   * - R7
     - A B0 flag tapped from the pre-clamp register needed about 12 gates a
       lane, 53 in all, over the limit of 30.
     - serious
     - A0 keeps each lane's ``clamp_high`` and ``clamp_low`` nets by name.
       The flag then costs about six gates and three flops.
     - gate count of each change, reported by the B0 ECO script (planned)
   * - R8
     - Tie connections and the lane bit-0 nets could lie on M1 in A0, so
       cutting them for B0 would change M1.
     - serious
     - Signals route on M2 to M7, and spare inputs are tied on M2 and
       above.
     - ``scripts/check_floorplan`` fails on any signal wire on M1, and the
       B0 frozen check compares every layer through M1 (planned)
   * - R9
     - A cell in the middle of a slot pair's 8 um channel was about 33 um
       (Manhattan) from the nearest spare, because the grid points beside
       it fell on the banks.
     - minor
     - Spare clusters along every memory pin channel at most 25 um apart,
       and a 17 um grid elsewhere.
     - ``scripts/check_spares`` after legalization (planned)
   * - R10
     - The kit's memory model ORs a write into the old word and drives X
       when ``ce_in`` is low, so every rewritten word read back wrong.
     - minor
     - The project's own models with plain writes, named under
       ``[[macro]]``.
     - ``+test=workload`` (frames rewrite the buffers and slots) and
       ``+test=reload`` (two layers rewrite the weights) (planned)
   * - S1
     - A core reset during an open commit cleared the acknowledge. The
       request was still high after the reset, the core waited for a new
       one and the ring side refused every update, so no commit could
       ever complete.
     - serious
     - A request still high when the core reset ends is taken as a new
       request. The core reset lasts long enough for the request to
       settle in the core first.
     - ``+test=review`` with a core reset in each cycle of the handshake,
       ``+test=resets`` (planned)
   * - S2
     - The core copied layer 2's settings and acknowledged, and the commit
       of layer 3's settings was then copied over them before the layer
       boundary.
     - serious
     - The core copies and acknowledges only when its pending register is
       empty, so a third commit stays open on the ring side.
     - ``+test=review``, ``+test=ring`` (planned)
   * - S3
     - The sequencer could start the next layer with the previous layer's
       weights as soon as a full input buffer was there.
     - serious
     - A layer starts only by the rule in Cieza-CE interface, Layers,
       after the previous layer has drained, its settings are applied and
       each weight memory has been loaded up to ``wgt_last`` or is kept.
     - ``+test=reload``, ``+test=review`` (planned)
   * - S4
     - A result of exactly -128 passes the A0 clamp without ``clamp_low``,
       so a B0 flag built from ``clamp_high`` and ``clamp_low`` stayed 0
       although B0 clamps that result to -127.
     - serious
     - Fixed in the B0 plan. The flag is set from ``clamp_high`` or the
       lane's 0x80 detector, qualified by a valid result.
     - B0 bench on the patched RTL with the saturating case, whose
       results before the clamp include exactly -129, -128, 127 and 128
       (planned)
   * - S5
     - A ring reset cleared the held settings while the core, which still
       saw the old request, copied them, so the pending register could
       take a mix of old and cleared bits.
     - serious
     - The held settings are not reset. ``ring_update`` is refused for 4
       ``ring_clk`` cycles after a ring reset and then while the
       synchronized acknowledge is high.
     - ``+test=resets`` with a ring reset in each cycle of a transfer
       between the clocks, ``+test=review`` (planned)
