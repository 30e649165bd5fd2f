Cieza-CE specification
======================

Cieza-CE is one of the four (2+1)-D convolution engines of the NPU. It
takes a video tile frame by frame, convolves each frame with a 3x3 spatial
kernel from 16 input channels to up to 48 intermediate channels,
requantizes to INT8, convolves the last three frames with a three-tap
temporal kernel to up to 16 output channels, requantizes again and streams
one 128-bit beat per output pixel to the abutting pooling unit. It is one
flat block in ASAP7, ``cieza_ce``, clocked at 1.066 GHz.

You find what is visible at the ports and in the ring registers,
including the arithmetic and the weight layouts, in Cieza-CE interface,
and it is not repeated here.

Data flow
---------

A frame enters as 180 activation beats, one pixel of the 10 x 18 haloed
tile with its 16 channels a beat. The spatial array computes one output pixel at a time
from its 3x3 window, one group of ``SPATIAL_COLUMNS`` intermediate
channels after the other. The whole intermediate pixel goes into the frame
slot of the current frame, and the temporal array combines it with the
same pixel of the two frames before, read from the other two slots.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - unit (instance)
     - work
     - rate at 16/24/16
   * - input reader (``u_reader``)
     - takes the activation stream through a two-entry skid buffer and
       writes each frame, in order, into an input buffer that is not full
     - one beat per cycle, 180 a frame
   * - window (``u_window``)
     - walks the taps, pixels, frames and tiles of a layer, reads each tap
       word once from the full input buffer and loads one 4-channel slice
       a cycle into the slice register
     - 9 buffer reads a group, one every 4 cycles
   * - weight loader (``u_loader``)
     - takes the weight stream through a skid buffer and writes the
       spatial or the temporal weight memory between layers
     - one word per cycle
   * - spatial array (``u_spatial``)
     - ``SPATIAL_COLUMNS`` columns (6 in this block) of four INT8 MACs
       with 24-bit accumulators, one intermediate channel a column,
       weights from ``u_sp_wgt``
     - 144 cycles a pixel
   * - spatial requantizer (``u_sp_requant``)
     - scales, rounds and clamps one channel a cycle, collects the pixel
       and loads it into its output register
     - one pixel every 144 cycles
   * - frame slots (``u_slots``, with ``u_slot0`` to ``u_slot2``)
     - one slot a frame of the tile, two banks each, bank-select mux and
       slot read register
     - three writes and three reads a pixel
   * - read crossbar (``u_crossbar``)
     - routes the slots to the taps t, t-1 and t-2 and masks taps before
       the first frame of a tile
     - three words a pixel
   * - temporal array (``u_temporal``)
     - input entry, working register, ``u_tp_wgt`` and 4 lanes of 4 MACs
     - 72 cycles a pixel
   * - temporal requantizer (``u_tp_requant``)
     - four lanes, clamp -128..127 in A0, assembles the 16-channel beat
     - one beat a pixel
   * - output skid (``u_out_skid``)
     - two-entry skid buffer on the output stream
     - one beat a pixel
   * - sequencer (``u_sequencer``)
     - layer state machine, running settings, slot credit and the
       spatial stall
     -
   * - settings crossing (``u_settings``, ``u_ring``)
     - ring segment on ``ring_clk``, four-phase handshake and pending
       register on ``clk``, status synchronizers
     -

Processing is tile-major. The frames of one tile pass in order, then the
next tile starts with its frame 0, whose earlier taps read as zero.

Pass time
~~~~~~~~~

A spatial cycle serves one tap *t* and one input-channel quarter *p* for
every column, so a group of ``SPATIAL_COLUMNS`` (*C*) intermediate
channels takes 9 x 4 = 36 cycles, and a pixel of *M* intermediate
channels takes 36\ *G* cycles for *G* = ⌈*M* / *C*⌉ groups. The
specification's limit of 14,500 cycles a frame at 16/24/16 is stated for
eight columns and scales with the column count, so a size is legal when
pass cycles x *C* / 8 is at most 14,500.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 20 30

   * - columns
     - groups at 24
     - cycles a frame
     - scaled by C / 8
     - verdict
   * - 8
     - 3
     - 13,824
     - 13,824
     - legal, the planned size
   * - 7
     - 4
     - 18,432
     - 16,128
     - fails the limit
   * - 6
     - 4
     - 18,432
     - 13,824
     - legal, built

Seven columns still need four groups for 24 channels, as six do, but the
limit grows only by 8/7, not by 8/6.

This block is built with six columns. The first full synthesis (``make
synth`` at commit 08fd4c1) counted 59,130 cells at eight columns and
55,864 at six, and six lie nearer the planned 50,000. At six columns a
frame at 16/24/16 costs

   128 pixels x 9 taps x 4 input quarters x 4 intermediate groups = 18,432 cycles

which scales to 13,824 against 14,500. The 676 cycles left after
scaling (4.7%) must cover all overhead, so the spatial pipeline runs
without a bubble inside a frame. The weight address wraps to 0 at the
next pixel without a gap, and a frame change costs no cycle when the next
input buffer is already full. The workload run (``+test=workload`` at
commit 77f42ff) measures ``pass_cycles`` 18,432, the bare count.

Six columns use 24 of a word's 32 weights a cycle, so the weight path
reads three words in four cycles through a realignment register. A layer
takes 4.5\ *CG* words (Cieza-CE interface, Spatial weights), so 48
channels take 216 words at either legal size. Without the packing they
would take 288 words at six columns, against 256.

The temporal array is always the faster of the two. For *O* output
channels it needs 3 x (*O* / 4) x (*M* / 4) = 3\ *OM* / 16 cycles a pixel,
at most 3\ *M* because *O* is at most 16. The spatial array needs at least
36\ *M* / *C*, which is 6\ *M* at six columns and 4.5\ *M* at eight. The
temporal array therefore waits on the spatial array at every legal
setting, with 72 against 144 cycles at 16/24/16 (9,216 cycles a frame).

Micro-architecture
------------------

Every control register is reset synchronously by its domain's
synchronized reset. Datapath registers are not reset, because every one of
them is qualified by a reset valid bit.

Spatial pipeline
~~~~~~~~~~~~~~~~

The cycle index of a pixel is *k* = 36\ *g* + 4\ *t* + *p* for group *g*,
tap *t* and quarter *p*. At eight columns the spatial weight word read in
cycle *k* is word *k*. At six columns a word is read in the first three
quarters of every tap and none in the fourth. The stages are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - registers loaded at the end of the stage
   * - s0
     - window counters, which drive the input buffer address, the slice
       select (*t*, *p*) and the ``u_sp_wgt`` address register
   * - s1
     - weight pin register (256 bits) from ``rd_out``, slice register (32
       bits) from the held input buffer output
   * - s2
     - per-column weight copies (32 bits each), taken from the pin
       register and at six columns also from the realignment register,
       and per-column slice copies (32 bits each)
   * - s3
     - four 16-bit products a column
   * - s4
     - sum of the four products
   * - s5
     - accumulator, loaded with the sum in the first cycle of a group
   * - s6
     - requantizer hold register, at the end of a group

The accumulator holds 24 bits because a group sums at most 144 products
(9 taps x 16 channels) of magnitude at most 2\ :sup:`14`, which is below
2\ :sup:`23`.

Window
~~~~~~

The window has no tap registers. It reads each tap word straight from the
frame's input buffer, at address (*r* + *dr*) x 18 + (*c* + *dc*) for
output pixel (*r*, *c*), once per tap in the tap's first quarter (s0).
The buffer's clock then stays off until the next tap read, so the
memory's output holds the word through the tap's four quarters, and a
buffer-select and quarter mux loads one 32-bit slice of it into the slice
register each cycle. The 3x3 window is thus staged one tap word at a
time, and the buffer being read is accessed in one cycle of four. This
saves the 2,304 flops of a window and a shadow register (2 x 9 x 128
bits) at no cycle cost.

Each input buffer has a fill toggle, flipped by the reader at the
buffer's last beat, and a release toggle, flipped by the window, and the
buffer is full while the two differ. The reader writes only a buffer that
is not full, and the window reads only a full one. The window releases a
buffer at the edge where the frame's last slice is captured and not
earlier, because a write to the buffer would also replace the word held
at its output.

The clock gate of each input buffer is enabled by a reader write to it,
or by a tap read while ``spatial_enable`` is high. The write term does not
depend on the stall, so the reader keeps filling the other buffer while
the spatial side stalls and no beat is lost.

The window starts frames only while the layer is open, from the layer
start until its last frame is issued. A frame of the following layer that
is already in a buffer therefore waits for that layer's start.

Weight fan-out
~~~~~~~~~~~~~~

The 256-bit weight word spreads from the pins of ``u_sp_wgt`` to the 24
MACs of the array, 24 weights a cycle, and every bit of the 32-bit
activation slice reaches all six columns. Both are therefore registered
twice, once at their source (the weight pin register at the memory's read
pins, the slice register at the window) and once in 32-bit per-column
copies placed at the columns, so no cycle carries both the memory access
and the spread across the array. The realignment register (192 bits) sits
beside the pin register, keeps the upper 24 bytes of the previous word
and supplies the bytes that straddle two words. At eight columns it is
left out.

Spatial requantizer
~~~~~~~~~~~~~~~~~~~

At the end of a group (s6) the column accumulators are copied into the
requantizer's hold register, and the columns go on with the next group.
The requantizer is serial and takes one channel a cycle through five
stages with the arithmetic of Cieza-CE interface, Arithmetic:

#. select one channel of the hold register
#. two 24 x 8 partial products of the multiplier's bytes, with the
   rounding bit added to the low one
#. their sum in 40 bits
#. arithmetic shift by whole nibbles
#. the remaining shift of 0 to 3 bits and the clamp, written into the
   collect register

Six channels take 6 of the 36 cycles of a group. The collect register
holds 48 bytes, and the temporal array never reads the channels at or
above *M*. After the last channel of a pixel, ``load_next_q`` is high for
one cycle and the 384-bit output register loads at the edge that ends
it. ``mid_load`` is high in the next cycle, which is cycle 0 of the pixel
for the back end, and the output register then holds for at least 36
cycles.

Frame slots and the 7-cycle rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame *k* of a tile uses slot *k* mod 3. The three slots sit in
``u_slots``, and each bank's macro is
``u_slots/u_slotN/u_bank_a/u_macro`` or ``.../u_bank_b/u_macro``. A slot
pixel of up to 48 channels is three 128-bit words, and every write is a
whole word because the memories have no write mask.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - word
     - channels
     - bank
     - address
   * - 0
     - 0 to 15
     - ``u_bank_a``
     - 2\ *p*
   * - 1
     - 16 to 31
     - ``u_bank_b``
     - *p*
   * - 2
     - 32 to 47
     - ``u_bank_a``
     - 2\ *p* + 1

A pixel must reach the temporal input entry at most 7 cycles after the
output register loads it, because the slot reuse schedule depends on it.
The schedule below is fixed for every channel count and reaches the
entry in cycle 6, one cycle inside the limit. Reads go to the same address
of all three slots at once, so the taps t-1 and t-2 come with the current
frame's word. The output register carries the pixel's slot and tap
mask (``mid_slot``, ``mid_taps``), and the back end captures them at
``mid_load``.

.. list-table::
   :header-rows: 1
   :widths: 8 24 26 42

   * - cycle
     - write (current slot)
     - read (all slots)
     - data in flight
   * - 0
     - word 0 into bank A
     -
     - ``mid_load``
   * - 1
     - word 1 into bank B
     - bank A, 2\ *p*
     -
   * - 2
     - word 2 into bank A
     - bank B, *p*
     - word 0 through the bank-select mux into the slot read registers
   * - 3
     -
     - bank A, 2\ *p* + 1
     - word 0 through the crossbar into the entry, word 1 into the slot
       read registers
   * - 4
     -
     -
     - entry word 0 holds, word 1 into the entry, word 2 into the slot
       read registers
   * - 5
     -
     -
     - entry word 1 holds, word 2 into the entry
   * - 6
     -
     -
     - entry word 2 holds, the entry is full

Only the slot being written sees both writes and reads. There a read of a
word before its write would return the word of frame *k* - 3, so the write
always wins and a read is issued only after its word has been written. The
schedule issues each read one cycle after its write and on the other
bank, so a read never meets a write. Should both ever be requested on one
bank, the bank's write pin follows the write request alone and the write
is done. The assertions ``write_read_same_bank`` and ``read_after_write``
check that the schedule keeps the rule.

Crossbar and tap masks
~~~~~~~~~~~~~~~~~~~~~~

Tap τ of frame *k* reads slot (*k* - τ) mod 3. In frame *k* of a tile the
mask is tap 0 always, tap 1 from *k* = 1 and tap 2 from *k* = 2, and a
masked tap is forced to zero in the crossbar, so the slots never need to be
cleared between tiles. The bank-select mux sits in the pin channel of each
slot pair, and only 3 x 128 read wires reach the crossbar at the inner
corner.

Temporal array and requantizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input entry holds three taps of 384 bits. When the entry is full, the
working register is free and the output path has room, the entry moves
into the working register, and the credit returns (see below). The
working register is free once the previous pixel's last operand cycle has
issued, so pixels follow each other without a gap.

For round *r* < *R*, tap τ < 3 and *h* < *H* (*R* = *O* / 4, *H* = *M* /
4), the array reads word (3\ *r* + τ)\ *H* + *h* of ``u_tp_wgt`` and takes
channels 4\ *h* to 4\ *h* + 3 of tap τ as an operand shared by the four
lanes. Lane *l* adds the four products with its weights to its 24-bit
accumulator. The pipeline is address, weight register, registered
products, sum and accumulate.

Each of the four requantizer lanes produces one result a round through
three registered stages: two 24 x 8 partial products, their sum with the
rounding bit, and the arithmetic shift into the 40-bit value *v*
(``value_q``). Each lane keeps its own registered copy of ``tp_mult``
(``u_laneN.multiplier_q``), placed with its multipliers. A single copy
for all four lanes drove 96 partial-product gates a bit and missed setup
by 30 ps at SS after routing, so the copy was moved into the lanes after
RTL freeze. The clamp stage that follows is kept short on purpose. Two
comparator nets, ``clamp_high`` (*v* > 127) and ``clamp_low`` (*v* <
-128), drive the clamp mux, whose output goes straight into the lane's
byte register, byte 4\ *r* + *l* of the beat. Both nets carry a keep
attribute and keep their names in every netlist
(``u_tp_requant.u_laneN.clamp_high`` and ``clamp_low``), because the B0
respin taps them. The byte-load enable ``u_tp_requant.stage_valid_q[3]``
marks a valid result. Channels at or above *O* are zero. After the last
round the beat goes into the output skid with ``out_last`` taken from the
pixel.

The reserved ``mid_groups`` values 0 and 7 end a temporal pixel like six
groups, so such a setting gives undefined results but never hangs the
block.

Credits and the same-cycle stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One credit stands for the one temporal input entry. It is taken at the
edge where the spatial requantizer's output register loads a pixel,
because the 7-cycle count starts there, and it returns when the temporal
array moves the entry into its working register. A load without a credit
must stall the whole spatial array in that same cycle, since there is no
skid buffer in the spatial pipeline and nothing absorbs a late stall.

The stall is computed from two registers so that it meets the cycle.

   stall = ``load_next_q`` & ~``credit_available_q``

``credit_available_q`` is in the sequencer on the free-running clock and
is 1 after reset. ``load_next_q`` is in the requantizer's gated domain and
is high in the cycle before the output register loads, so it holds while
the stage is stalled. The stall drives only the enables of the spatial
clock gates (``spatial_enable`` = ``spatial_active_q`` & ~stall), through a
buffered tree. The path is flop, AND, tree, ICG enable, and it is timed as
a clock-gating check, so the insertion delay below each gate is lost from
the cycle. The sequencer is placed at the centre of the array to keep that
tree short. A credit is taken and returned on different edges, because
the return needs a full entry, which needs a credit already taken.

In steady state the stall never fires. The entry is full in cycle 6, and
the temporal array, which needs 72 of every 144 cycles, has finished the
previous pixel by then.

Output skid and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stream has a two-entry skid buffer with registered ``valid`` and
``ready``, so each ready input drives a single register enable. The
temporal array starts a pixel only when the beats in flight and the beats
in the output skid are fewer than two, so a finished beat always has a
place. With ``out_ready`` held low the temporal array keeps its entry and
the credit does not return. The spatial array then stalls when its next
pixel is due, the input buffers fill and ``act_ready`` falls. No pixel
waits in the requantizer's output register without its credit.

The weight skid has a further input (``in_allow``) that permits a beat in
the next cycle. The sequencer drives it from its next state, so
``wgt_ready`` is already low in the first cycle of a layer.

Sequencer
~~~~~~~~~

The sequencer has four states:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - work and exit
   * - IDLE
     - applies the pending settings when ``pending_full`` is set and moves
       to WEIGHTS
   * - WEIGHTS
     - moves to RUN on the weight condition of Cieza-CE interface, Layers,
       alone, and the loader's loaded flags clear at that layer start
   * - RUN
     - the window issues the layer's frames, and the state moves to DRAIN
       when every frame has been issued and the window and the spatial
       requantizer are empty
   * - DRAIN
     - moves to IDLE when a credit is available and ``temporal_idle`` is
       high

Pending settings are applied only in IDLE. A commit copied while a layer
waits for its weights therefore waits for the next layer, so it cannot
replace the settings of the layer that is about to run. ``layer_running``
is high in RUN and DRAIN, and ``wgt_ready`` can be high only in IDLE and
WEIGHTS, which keeps the weight memories single-port.

A weight load is in progress while it has not ended with ``wgt_last`` or a
beat still waits in the skid buffer. A beat accepted at the edge where a
layer starts waits in the skid until the layer has ended. A beat still in
the skid at a core reset is dropped.

Memories
--------

The ten memories are the kit's abstract SRAMs, each behind a wrapper
whose macro instance is ``u_macro``. Their only timing views are typical,
so figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - instance
     - macro
     - words used
     - clock pin
   * - ``u_in_buf0``, ``u_in_buf1``
     - ``fakeram_256x128``
     - 180, one haloed frame
     - own clock gate, on for a reader write or for a tap read while
       ``spatial_enable`` is high
   * - ``u_sp_wgt``
     - ``fakeram7_256x256``
     - 27\ *G* at six columns, 108 at 24 channels and 216 at 48
     - own clock gate, on for a read while ``spatial_enable`` is high or
       for a loader write
   * - ``u_slots/u_slot0`` to ``u_slot2``, ``u_bank_a``
     - ``fakeram_256x128``
     - 256 (words 0 and 2 of 128 pixels)
     - ``clk``
   * - ``u_slots/u_slot0`` to ``u_slot2``, ``u_bank_b``
     - ``fakeram_256x128``
     - 128 (word 1)
     - ``clk``
   * - ``u_tp_wgt``
     - ``fakeram_256x128``
     - 3\ *RH*, 72 at 24/16 and 144 at 48/16
     - ``clk``

The spatial memories are pipeline stages, since a memory's output is the
register of the stage after its address. Their clock gates pass a read
only together with ``spatial_enable``, so a stalled memory neither reads
nor changes its output, and a word that the stalled stage has not yet
taken is never replaced. Holding ``ce_in`` low instead
would rely on the output holding with ``ce_in`` low, which the kit's model
does not do. The project's own simulation models write plainly and hold
``rd_out`` while the clock is stopped or ``ce_in`` is low, where the kit's
model ORs a write into the old word and drives X with ``ce_in`` low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 0.938 ns (1.066 GHz)
     - 10 ns
     - everything but the ring segment
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - ring segment, asynchronous to ``clk``

``func`` and ``shift`` each have their own SDC with the same clock names.
The spatial clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the clock
gate wrapper, 6 + *C* of them, so 12 at six columns: one an input buffer,
one for the window and slice register, one for the weight pin and
realignment registers, one for ``u_sp_wgt``, one a column and one for the
requantizer. Their test enable is ``scan_en``. Synthesis adds its own
gates on wide enabled registers.

Resets
~~~~~~

ASAP7 scan flops have no asynchronous reset, so both resets are
synchronous. ``rst_n`` enters ``u_core_reset_sync`` and ``ring_rst_n``
enters the ring segment's own synchronizer, two flops each. The
synchronizer output gates ``act_ready``, ``wgt_ready`` and ``out_valid``,
or ``ring_out`` and the ring controls, directly, so no transfer is
accepted from the first cycle in which the logic is in reset. The gates
of the window, the weight registers and the requantizer are enabled by
``spatial_enable`` or ``core_reset``, so the control registers behind them
(the window counters, the weight address, ``load_next_q``) take their
reset. The column gates hold only datapath registers, and each memory
gate follows its own reads and writes. The loader writes no weight while
``core_reset`` is high. The input buffers and slots are always rewritten
before they are read after a reset. One edge in reset clears every
control register, so the pipeline adds nothing to the minimum length.

The minimum lengths stated in Cieza-CE interface, Resets, are derived
from the synchronizers and the settings handshake. A two-flop
synchronizer passes a new level within about two periods of its own
clock.

The core reset must last until a commit that was open when it began has
been dropped and its request has fallen in the core, so that the core
side of the handshake is idle when the logic leaves reset (see Settings
crossing). The ring side's synchronized acknowledge can still be high for
up to three ``ring_clk`` cycles after that.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - worst time
   * - reset reaches the logic, the next edge raises the acknowledge
     - 3 ``clk`` periods
   * - the acknowledge passes the ring synchronizer, the next edge drops the request
     - 3 ``ring_clk`` periods
   * - the fall of the request passes the core synchronizer
     - 3 ``clk`` periods
   * - the logic leaves reset two edges after ``rst_n`` rises
     - less 2 ``clk`` periods
   * - sum, with one ``ring_clk`` period added for margin
     - 4 ``ring_clk`` + 4 ``clk`` periods

At the nominal clocks this is 4 x 5.0 + 4 x 0.938 = 23.75 ns, or 26
``clk`` cycles. A shorter reset drops such a commit too, because the core
keeps its acknowledge high after the reset until the request falls, but
the handshake then ends after the reset.

The ring reset needs 4 ``ring_clk`` periods. A low level of that length
is caught cleanly by at least three edges of the two-flop synchronizer,
which holds ``ring_reset`` for at least one edge of the synchronous clear.
The ring reset clears no part of the handshake, so nothing else sets its
length.

A reset of one domain alone leaves the other running. The weight memory
contents survive a core reset, but loads count again from zero.

Settings crossing
-----------------

The ring segment (``u_ring``, on ``ring_clk``) holds the 78-bit shift
register, the held settings (73 bits), the request, the acknowledge
synchronizer, the settle counter and the status synchronizers. The core
side (``u_settings``, on ``clk``) holds the request synchronizer, the
acknowledge and the pending register (73 bits) with ``pending_full``.

A commit is a four-phase handshake. ``ring_update`` is accepted when
``commit_open`` is low, which copies bits 72 to 0 of the shift register
into the held settings and raises the request. The core sees the request
through its synchronizer and, only when ``pending_full`` is low, copies
the held settings into the pending register, sets ``pending_full`` and
raises the acknowledge. The ring side drops the request when its
synchronized acknowledge is high, and the core drops the acknowledge when
its synchronized request is low. ``commit_open`` is the OR of the request,
the synchronized acknowledge and the settle count, so it covers the whole
handshake. With the pending register empty, it falls within 7 ``ring_clk``
cycles of the update at the nominal clocks. The sequencer clears
``pending_full`` when it applies the pending settings. The core takes a
request only outside its reset, and because a take needs ``pending_full``
low and an apply needs it high, the two never fall in one cycle.

A capture and an update at one edge both act on the state from before the
edge, so the capture shows the held settings and ``commit_open`` as they
were before the update.

The held settings cross without a synchronizer. They are stable while the
request is open or the synchronized acknowledge is high, and the core
copies them at least two ``clk`` edges after the request can first be
seen. Their paths are bounded to one ``clk`` period (see Timing
constraints).

Resets meet the handshake in three ways:

* A core reset clears ``pending_full`` and holds the acknowledge high, so
  the core acknowledges any request without copying it. A commit that the
  core had taken is cleared, and one whose request is open in the reset is
  closed on the ring side without a copy. Out of reset the acknowledge
  stays high until the synchronized request is low, and a take needs it
  low, so no request that rose before the core left reset is ever taken.
  The ring side sees the acknowledge as an open commit and refuses
  updates until it has fallen again, so every update that it accepts
  after that is taken. A request with an unknown power-up value is
  dropped the same way, which leaves no register of the handshake unknown
  after a core reset with ``ring_clk`` running.
* A ring reset clears the shift register and restarts the settle counter.
  Neither the held settings nor the request is reset, and the acknowledge
  synchronizer keeps running, so an open commit completes as if the reset
  had not come, and ``commit_open`` stays high until it has.
* After a ring reset, ``ring_update`` is refused for 4 ``ring_clk``
  cycles and then while ``commit_open`` is high. The settle counter is
  held at 4 through the ring reset, so it refuses the update in cycles 1
  to 4 after the ring logic leaves reset, which are the first six
  ``ring_clk`` edges after ``ring_rst_n`` rises (seven when the
  synchronizer misses the rise). The acknowledge synchronizer has no reset,
  and after power-up it can hold a stale level that would close a new
  request early; two edges flush it, and the count allows one more for a
  missed edge and one for margin.

Timing constraints
------------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 28 ps of
setup and 8 ps of hold uncertainty, 5% early and late derates on cells and
nets and 10% on the memories, which have a typical view only. Port delays
count from the mean clock arrival at the registers (``at_mean_arrival``),
and the port registers are kept close to that mean. The minimum delay of
every port is 0, which the hold repair covers.

The time left inside the block on a port path is the period less the
outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 16 38

   * - interface
     - clock
     - outside delay
     - inside budget
     - inside the block
   * - activations
     - ``clk`` 938 ps
     - 470 ps
     - 440 ps
     - input buffer and wire to the skid register, or flop, reset gate
       and buffer to ``act_ready``
   * - weights
     - ``clk`` 938 ps
     - 420 ps
     - 490 ps
     - the same, crossing ``u_sp_wgt`` on M6
   * - output
     - ``clk`` 938 ps
     - 330 ps
     - 580 ps
     - output skid to the pins at the inner corner
   * - ring
     - ``ring_clk`` 5,000 ps
     - 2,000 ps
     - 2,972 ps
     - ring segment at the south edge
   * - scan (``shift``)
     - 10,000 ps
     - 3,000 ps
     - 6,972 ps
     - chain ends at the south edge

Inside paths have their own tight spots. A memory read costs 218 ps at the
typical view, 240 ps with the 10% derate, before the register at its pins,
and the memory inputs need 50 ps of hold at every corner, which the hold
buffers in the pin channels provide. The same-cycle stall is timed as a
clock-gating check. The temporal clamp stage keeps at least 150 ps of
setup slack at SS on every path through ``clamp_high`` and ``clamp_low``
to the lane result register. B0 adds three levels of NOR2 and NAND2 and
an AO22 into bit 0 on that path, with the wires to spare cells up to 25
um away, and the 150 ps must pay for them. At the first full synthesis (``make
synth`` at commit 08fd4c1, ideal clocks, no wires) these paths had +623 ps.
The placed slack is filled in from the first placement.

The clock-domain crossings (request, acknowledge, status levels and the
held settings) and the two reset inputs are bounded by ``set_max_delay
-ignore_clock_latency`` to one ``clk`` period (0.938 ns) with
``set_false_path -hold``, each with its reason. That keeps the
synchronizer latencies counted above. There is no blanket exception.

Floorplan
---------

The outline is an L, the bounding box less its northeast quarter, which
the pooling unit holds. Activations and weights enter on the west edge,
the output leaves on the notch's inner edges near the inner corner, and
the ring and scan ports use the south edge. Signals route on M2 to M7.

Size
~~~~

The specification's 54% utilization is taken over the L (cells and
macros over the area of the L, not of the box). The macro area is fixed
by the kit.

   *A*\ :sub:`macro` = 33.25 x 84 + 9 x (16.72 x 84) = 2,793.0 + 12,640.3 = 15,433 um²

   *A*\ :sub:`L` = (*A*\ :sub:`macro` + *A*\ :sub:`cell`) / 0.54

   *A*\ :sub:`box` = 4 / 3 x *A*\ :sub:`L`

*A*\ :sub:`cell` is the standard-cell area at the start of placement,
which is the cell area of the synthesis report plus the spares. The height comes from the west edge, which stacks three
84 um memories, 252 um, plus 12 um for their halos, so *H* = 264 um, and
the width is *W* = *A*\ :sub:`box` / *H*. With the planning estimate of
about 7,000 um² of cells (about 50,000 cells), *A*\ :sub:`L` is about
41,500 um², the box about 210 x 264 um and the notch 105 x 132 um. The
first full synthesis (``make synth`` at commit 08fd4c1) gives 7,391 um²
of cells at six columns. The floorplan script computes *W* from the cell
area of the netlist that it reads, and the figure is filled in from the
first placement.

The quadrants hold what they must at that size. The west column takes
33.25 um plus its 8 um pin channel of the 105 um west half. A slot pair
is 2 x 16.72 + 8 = 41.4 um wide and 84 um tall, so the 105 x 132 um
southeast quadrant holds slots 1 and 2 side by side with 48 um left
between their read pins and the corner.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - region
     - contents
     - orientation
   * - west edge, flush
     - ``u_in_buf0`` (north), ``u_sp_wgt`` (middle), ``u_in_buf1``
       (south), pins facing east
     - MY
   * - west half, east of the memories
     - input reader and skids at the buffers' pin edge, weight pin
       register at ``u_sp_wgt``'s read pins, the spatial columns east of
       it, the sequencer at the centre of the array
     -
   * - northwest quadrant, near the corner
     - ``u_slot0`` as a facing pair, read pins at the south end
     - MY and N
   * - southeast quadrant
     - ``u_slot1`` and ``u_slot2`` as facing pairs, read pins at the north
       end
     - R180 and MX
   * - southwest quadrant, near the corner
     - ``u_tp_wgt``, pins facing east, read pins at the north end
     - R180
   * - around the inner corner
     - spatial requantizer, crossbar, temporal array, temporal requantizer
       and output skid, next to the output pins
     -
   * - south edge
     - ring segment and its spare flops, scan ports
     -

The kit's memories keep all their pins on one edge (M4), with ``rd_out``
at the lower end in orientation N. Only N, MY, MX and R180 are used, so
the memories keep their metal directions. In a facing pair the two pin
edges share one channel, and the bank-select mux and the slot read
register sit in it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - ports
     - count
     - edge
     - layer
   * - ``act_*``
     - 131
     - west, over the north half of ``u_sp_wgt``
     - M6
   * - ``wgt_*``
     - 260
     - west, over the south half of ``u_sp_wgt``
     - M6
   * - ``out_*``
     - 131
     - notch inner edges, within 30 um of the corner
     - M5 on the south inner edge, M6 on the west inner edge
   * - ``clk``, ``rst_n``
     - 2
     - notch south inner edge, at the corner
     - M5
   * - ``ring_*``
     - 7
     - south
     - M5
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - south
     - M5

The west edge is covered by the flush memories, whose obstruction reaches
M4, so its pins are on M6 and pass over the memories to the channel. 391
pins at two M6 tracks (0.128 um) take about 50 um of the 84 um of
``u_sp_wgt``. Buses are placed in bit order.

Channels
~~~~~~~~

Every memory pin edge faces a channel at least 8 um wide. A
``fakeram_256x128`` has 267 signal pins on its 84 um edge, and each of its
138 data, address and control inputs needs hold buffers at every corner.
The shared channel of a slot pair therefore holds, for two banks, up to
five hold buffers an input (276 x 5 x 0.058 um²), the 128 bank-select
cells (128 x 0.131 um²) and the 128 slot read flops (128 x 0.365 um²),
about 144 um² in all, which is 21% of the 8 x 84 um channel and leaves
room for the pin escapes. Pins over a memory route on M5 to M7.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails along the rows, M5 and M6 straps, and M7
straps that carry the supply pins ``VDD`` and ``VSS``. It crosses the
memories on M5, which connect from their M4 supply pins. The
specification's static drop limit is 2.5% a rail, 17.5 mV at the typical
0.7 V, and it is the block's own share, since the drop of the NPU grid
adds to it. The drop is computed at the workload's power, with 4 mW for
``u_sp_wgt`` and 2.5 mW for each of the nine other memories, 26.5 mW in
all, plus the cells' power from the workload run. The strap pitch is set
from the first drop analysis.

Spare cells
~~~~~~~~~~~

A spare cluster holds a scan flop (``SDFHx1``), a NAND2, a NOR2, a XOR2,
an AO22 as the mux (the kit has no two-input mux cell), an inverter and a
buffer, about 0.86 um², and a second scan flop where the share needs it.
Clusters are placed after global placement, with inputs tied on M2 and
above. Their flops hang on ungated ``clk`` leaves, or on ``ring_clk``
beside the ring status register, and sit in the scan chains from A0.

Every logic cell must have a spare flop within 25 um, measured as a
Manhattan distance after legalization. On a square grid of pitch *p* the
farthest point is a square's centre, at *p* from the nearest cluster, so
the 17 um grid leaves 8 um for a cluster's own extent and legalization.
Grid points that fall on a memory are dropped, which would leave a cell in
the middle of a pin channel about 33 um from a spare. Every memory pin
channel therefore gets its own clusters along its centre line at most 25
um apart, which puts every cell of an 8 um channel within 12.5 + 4 =
16.5 um.

With the estimated area, the grid gives about 90 clusters over the 26,000
um² of open area and the channels about 27 more. At two flops a cluster
that is about 143 um², 2.0% of 7,000 um², and the dense cluster at the
temporal requantizer and the four ``ring_clk`` flops beside the ring
status register bring it a little above 2%, inside the specification's
2 to 3%. The spare script reports the real share and the largest distance
after the first placement.

Scan
----

Every flop is a scan flop. Eight chains run on ``clk`` and one (chain 8)
on ``ring_clk``, and no chain mixes clocks, so no lockup latch is needed.
Chains are stitched by location after placement, and the length of each
``clk`` chain is a little over an eighth of the ``clk`` flops, which is
filled in from the first synthesis. ``SDFHx1`` has only an inverted
output, so the data inverts along a chain. No chain ends on the first
stage of a synchronizer. ``scan_en`` is also the test enable of every
clock gate, so every register shifts at 100 MHz in ``shift``. The memories
are outside the chains.

B0 respin
---------

B0 takes two changes after A0 sign-off as an ECO on the routed A0
database. Each change is under 30 gates, built only from spares. No cell
is added or moved, the clock tree is untouched, and B0's GDS matches A0's
on every layer through M1. A0 is built for it:

* Each lane (``u_tp_requant``, ``u_lane0`` to ``u_lane3``) keeps
  ``clamp_high`` and ``clamp_low`` by name, and the lanes' byte-load
  enable ``u_tp_requant.stage_valid_q[3]`` marks a valid result.
* The clamp stage keeps 150 ps of setup slack at SS.
* Status bit 77 captures the output of ``u_saturation_tie``, a
  ``TIELOx1`` cell in the ring segment.
* Signals route on M2 to M7 only, and spare inputs are tied on M2 and
  above, so every wire that B0 cuts or adds lies above M1.
* A dense spare cluster sits at the temporal requantizer and at least
  four spare flops on ``ring_clk`` sit beside the ring status register.

You find what B0 shows at the ports and in the ring in Cieza-CE
interface, B0 stepping. The changed RTL is ``eco/b0/rtl.patch``, which
``make rtl_b0`` applies to a copy of ``rtl/`` in
``build/cieza_ce_b0/rtl/``, and ``design_b0.json`` names that copy.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - change
     - logic in the netlist
     - size (estimate)
   * - 1. clamp -127..127
     - in each lane, NOR2 and NAND2 in three levels detect 0x80 or 0x81 on
       ``clamped[7:1]``, and an AO22 with its input pairs joined ORs the
       result into bit 0 in place of ``clamped[0]`` at the four byte
       register inputs
     - 7 gates a lane, 28 in all (16 NOR2, 8 NAND2, 4 AO22)
   * - 2. saturation flag
     - an XOR2 a lane of bit 0 before and after the change gives the exact
       0x80 detector. Four NOR2, two NAND2 and an AO22 OR the eight lane
       terms and qualify them by ``stage_valid_q[3]``, and two NOR2 and an
       inverter hold and clear the flag in a spare flop, whose only output
       is inverted. Two spare flops on ``ring_clk`` synchronize it into
       bit 77 in place of the tie cell, which stays in place unconnected
     - 14 gates, up to 2 buffers on the wire to the ring segment, 3 flops

Both changes stay under 30 gates, change 1 by two gates only. It needs
twice the eight NOR2 of the dense cluster at the temporal requantizer, so
half of them come from the grid clusters around it. The ECO script
reports its gate count for each change.

Symmetric clamp
~~~~~~~~~~~~~~~

The clamp mux output of a lane is 0x80 exactly when the B0 result must be
0x81: for ``clamp_low``, and for a value of exactly -128, which passes
the A0 clamp unchanged. A detector of 0x80 at the mux output
(``at_minimum`` in the changed RTL) therefore sets bit 0, and the other
seven bits and both comparator nets stay as they are. The netlist can
leave bit 0 out of the detector, because setting bit 0 of 0x81 changes
nothing, which saves a gate a lane. The path into bit 0 of the lane's
byte register gains four gate levels and the wires to spares up to 25 um
away.

Saturation flag
~~~~~~~~~~~~~~~

The flag (``u_tp_requant.saturation_q``) is set at the ``clk`` edge at
which ``stage_valid_q[3]`` is high and any lane has ``clamp_high`` or
``at_minimum``, and the core reset clears it like the other control
registers. The flag uses ``at_minimum`` and not ``clamp_low``, because a
result of exactly -128 passes the A0 clamp without ``clamp_low`` but is
clamped to -127 in B0. Between results the lanes' value registers hold
the last value, which can be saturated, so the valid qualifier keeps a
held value from setting the flag again after a core reset.

The flag crosses to ``ring_clk`` through ``u_ring.u_saturation_sync``,
two spare flops beside the ring status register, whose output drives
status bit 77. The wire from the flag to the first stage holds buffers
only, and the first stage must be a spare flop that does not end chain 8,
because no chain ends on the first stage of a synchronizer. Like the other
status synchronizers these flops have no reset, and none is needed. The
flag lives in the core, a ring reset alone leaves it there, and the
synchronizer keeps sampling it during the ring reset, so the first capture
after the ring reset reads it.

The flag is set at the same edge that loads the result into its byte
register, and the beat reaches the port through ``beat_valid_q`` and the
output skid at least one edge later. The first rising edge of
``ring_clk`` after the flag is set may or may not take the new level, and
the second takes it for certain, so the second stage holds it after the
second or the third edge. A capture takes the status from before its
edge, so it reads the new level at the third or the fourth edge. Counted
from the offer of the beat, which is later, this gives the rule of
Cieza-CE interface, B0 stepping.

The core reset clears the flag at the third ``clk`` edge after ``rst_n``
falls, or the fourth when the reset synchronizer misses the fall, and the
cleared level reaches every capture from the fourth ``ring_clk`` edge
after that. Both together take at most 4 ``clk`` and 4 ``ring_clk``
periods, which is the minimum core reset, so every capture after ``rst_n``
rises reads 0. No result can set the flag again before a commit has been
applied and a layer has started.

The flag is a level that changes at most twice between core resets. B0's
constraints bound its wire to the first stage to one ``clk`` period with
no hold check, like the other status levels, and B0's configuration adds
it to the synchroniser crossings, keeps A0's limits and adds a
``[frozen]`` table. B0 is proved equivalent to the changed RTL, and the
A0 RTL and scripts stay unchanged.

B0 cases
~~~~~~~~

``model/gen_cases.py --stepping B0`` writes the B0 case ``saturate`` into
``tests/cases_b0`` from the model with the B0 clamp, with the expected
flag of each layer. Its kernels pass one activation through to each
result, so every result before the clamp is placed by hand. Frame 0 has
-129, -128, 127 and 128 on every lane in every round, at beats 0 to 3, 62
to 65 and 124 to 127, and frame 1 is drawn over the whole range and ends
saturated on every lane. The case folder's README gives each placement.

The B0 bench (``tb/cieza_ce_b0_tb.sv``) runs ``+test=b0_clamp``,
``+test=b0_flag`` and ``+test=b0_rings``, and the nine A0 runs on the A0
cases with a result of 0x80 read as 0x81 and bit 77 read as the flag.
The B0 RTL also passes the Verilator lint and elaborates with
``read_slang`` (``make lint_b0``).

C0 stepping
-----------

C0 is an all-layer stepping of the block for a 1.2 GHz speed grade, the
command clock of LPDDR5X-9600 to which the DMA fabric stays synchronous.
One C0 database signs off at both grades. A0 and B0 stay as released for
the 1.066 GHz product and rebuild from this repository to the same
databases.

C0 carries B0's function in RTL: the symmetric clamp and the sticky
saturation flag are synthesized, placed and timed like the rest of the
logic, so C0 has no metal ECO. Its outline, floorplan, macro and pin
placement, power grid, scan chains, clock gating and spare cells follow
A0's. The spares (2 to 3% of cell area, a spare flop within 25 um of every
logic cell) serve C0's own later metal changes.

Grades
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - limit
     - 1.066 GHz (``cieza_ce_c0``)
     - 1.2 GHz (``cieza_ce_c0_1200``)
   * - ``clk`` period
     - 0.938 ns
     - 0.833 ns
   * - ``clk`` uncertainty, setup and hold
     - 28 ps, 8 ps
     - 28 ps, 8 ps
   * - outside delay, activations, weights, output
     - 470, 420, 330 ps
     - 470, 420, 330 ps
   * - time left inside the block, same order
     - 468, 518, 608 ps
     - 363, 413, 503 ps
   * - port skew bar (5% of the period)
     - 46.9 ps
     - 41.7 ps
   * - memory power for the IR drop, 256x256 and 256x128
     - 4.0 and 2.5 mW
     - 4.5 and 2.82 mW
   * - ``ring_clk``, scan shift
     - 5.0 ns, 10 ns
     - 5.0 ns, 10 ns

The outside delays are the neighbours' cells and wires, which a faster
clock does not shorten, so the 105 ps that the faster grade takes away all
come out of the block's own share. Cells, IR drop, top layer, outline and
throughput limits are A0's, and at most 32% of the cells may be SLVT.

The core period is set once per grade, in ``constraints/cieza_ce_grade_1066.sdc``
or ``constraints/cieza_ce_grade_1200.sdc``, which every reader of the mode
constraints loads first (``GRADE`` in the flow). C0 is built at 1.2 GHz
(``make signoff_c0``, ``flow/c0.mk``) into ``build/cieza_ce_c0``.

Changes from B0
~~~~~~~~~~~~~~~

C0's RTL is B0's with the changes of ``eco/c0/rtl.patch``. Settings and
stage hooks of the flow that apply to C0 alone are in
``flow/cieza_ce/stepping_c0.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - change
     - reason
   * - input skids load on the registered ready
     - ``act_valid`` and ``wgt_valid`` fed the enables of the skid's data
       registers, which synthesis puts behind clock gates, so the port
       paths ended at a gate enable and also lost the insertion delay
       below the gate. The data registers of ``u_act_skid`` and
       ``u_wgt_skid`` now load on ``in_ready_q`` (parameter
       ``LOAD_ON_READY``). A registered ready implies an empty spare
       register, and a load without a beat leaves its valid low, so the
       port behaviour and every cycle count stay as they were, and each
       valid reaches flop inputs only.
   * - no latency balancing in the clock tree
     - the tree builder balanced the gated branches by a chain of ten
       BUFx12 (about 235 ps at SS) in front of the ungated registers, and
       the worst A0 paths launched late through it
   * - gated branches hung higher
     - each clock gate on the ungated tree moves up the chain of nets
       above it until the registers below it, nested gates included,
       arrive with the ungated registers (``flow/cieza_ce/c0_cts_gates.tcl``)

The nested gates that synthesis adds inside ``u_sp_requant.u_requant_gate``
stay, because they stop about 700 requantizer flops for most of a pixel.
No pipeline stage was added, so the 7-cycle rule, the same-cycle stall and
the pass cycle count are B0's.

Clock structure
~~~~~~~~~~~~~~~

C0's register tree has no delay chain. Each clock gate on the ungated
tree hangs as high as its own subtree needs, so that its registers arrive
near the ungated ones, and the alignment of A0 then places each gate and
ungated port register by the registers' mean arrival. The branches under
the requantizer's nested gates stay 100 to 200 ps after the ungated
registers, since their outer gate cannot hang higher than the port, and
that lateness serves setup on the paths into the requantizer. The
memories keep their 35 ps lead, because the enable of each memory clock
gate is timed against the gate's own early clock and leaves about 16 ps
at SS.

The port budgets count from one register near the mean arrival, so the
ports see the spread of the tree. An ungated port register that lies more
than 30 ps before the mean gets a clock buffer of its own, and a port
register more than 30 ps after it moves to the net of its branch nearest
the mean. The scan chain ends are port registers too: the global route
picks them again on its routed clock wires, since the clock tree stage's
repair moves arrivals after its own pick, and then repairs slew with a
20% margin. The global route repairs the core input ports with 15 ps
more hold than the constraints ask, and the scan inputs with 30 ps. The
threshold swap reads the constraints again on the extracted wires, so
that the port budgets count from the register that sign-off takes, and
then slows port paths at SS and FF to 10 ps of hold; read before the
extraction, that register came 21 ps late at FF.

After the route, a repair stage buffers the nets whose pins exceed the
slew limit on the extracted wires, gives registers whose clock pin reads
more than 55 ps at FF a clock buffer of their own, and routes the block
again from the global route's guides. ``runs/c0_closure.rst`` gives each
branch's insertion delay before and after.

C1 stepping
-----------

C1 makes the temporal clamp a layer setting, because the symmetric clamp
of B0 and C0 was taken before the accuracy approval that is still
outstanding. Either outcome then runs on the same silicon. C1 is a
metal-only respin of C0's routed database under B0's rules: under 30
gates, built only from spares by a script, no cell added, removed,
resized or moved, the clock tree untouched, and C1's GDS equal to C0's on
every layer through M1. One C1 database signs off at both grades
(``cieza_ce_c1`` and ``cieza_ce_c1_1200``), and C0, B0 and A0 stay as
released.

You find what C1 shows at the ports and in the ring in Cieza-CE
interface, C1 stepping. C1's RTL is C0's with ``eco/c1/rtl.patch``
(``make rtl_c1``), and its bench is ``tb/`` with ``eco/c1/tb.patch``
(``make tb_c1``), each applied to a copy in ``build/cieza_ce_c1/``. The
ECO is ``flow/cieza_ce/eco_c1.tcl`` on ``build/cieza_ce_c0/final``
(``make eco_c1``).

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - part
     - logic in the netlist
     - size (ECO report)
   * - held copy (``ring_clk``)
     - a spare flop beside the ring status register. An AO22 selects
       ``segment[73]`` (its inverted output) under ``update_accept`` or
       the copy's own output, and an inverter drives the flop
     - 3 gates (AO22, 2 INV), 1 flop
   * - pending copy (``clk``)
     - a spare flop beside the driver of ``take``, the enable of the
       pending settings' clock gate. AO22 and inverter as above, with the
       held copy's output
     - 3 gates (AO22, 2 INV), 1 flop
   * - running copy (``clk``)
     - a spare flop beside the driver of the running settings' enable.
       An AO22 selects the pending or the running copy, and a NOR2 clears
       the flop on the core reset. A buffer halfway to the lanes drives
       them, since the flop alone gave their inputs a slew over the limit
     - 3 gates (AO22, NOR2, BUF), 1 flop
   * - lane select, each of four lanes
     - two NOR2 rebuild A0's bit 0 inverted from ``clamp_high``,
       ``clamp_low`` and ``value_q[0]``; two NAND2 select it or C0's own
       bit 0 (``symmetric[0]``) into the four byte registers' bit 0
     - 4 gates a lane, 16 in all

C1 uses 25 gates and 3 flops, under the limit of 30 gates. The kit's only
flop spare (``SDFHx1``) has an inverted output alone, so each copy's
output net carries its register inverted and takes the register's name
with ``_n``: ``u_ring.held_settings_n[73]``,
``u_settings.pending_settings_n[73]`` and
``u_sequencer.settings_q_n[73]``. The spare instances keep their names.

Lane select
~~~~~~~~~~~

C0 synthesized B0's 0x80 detector into other logic, so C1 does not
rebuild it. A0's bit 0 is ``clamp_high | (value_q[0] & ~clamp_low)``,
and it implies C0's bit 0, so the byte registers take
``~(~(C0's bit 0 & ~tp_clamp_full) & ~(A0's bit 0))``. NAND2 and NOR2
come two to a spare cluster, so the four gates of a lane sit close to it.
``clamp_high`` and ``clamp_low`` also drive the saturation flag, and each
takes one gate input, on a spare beside ``clamp_high``'s driver. Repair
renamed ``clamp_low`` in two lanes of C0's netlist, so the ECO finds it
by its function on the values of ``value_q``, and checks ``clamp_high``
and C0's bit 0 the same way.

Copies and enables
~~~~~~~~~~~~~~~~~~

The held and pending settings of C0 have clock gates, so the ECO finds
``update_accept`` and ``take`` at the enables of the gates that clock
``u_ring.held_settings`` and ``u_settings.pending_settings``. The
running settings load through logic, so the ECO finds their enable as the
net in the input cones of all 73 running settings registers, and reads
its polarity from one register's cone. No spare flop can join a gated
clock, so each copy holds its value through its own AO22.

The held copy into the pending copy is part of the held settings'
crossing. The mode constraints find the held settings by cell name,
which the spare does not match, so ``constraints/cieza_ce_c1_crossing.sdc``,
read in both modes after C0's crossing file, finds the flop by its
output net and bounds the path to one ``clk`` period with no hold check.
The running copy feeds the lanes like any register and is timed as a
one-cycle path.

C2 stepping
-----------

C2 mends the settings handshake at both resets (Cieza-CE interface,
Resets and C2 stepping). It is a metal-only respin of C1's routed
database under the same rules as C1, and one C2 database signs off at
both grades (``cieza_ce_c2`` and ``cieza_ce_c2_1200``). C2's RTL is C1's
with ``eco/c2/rtl.patch`` (``make rtl_c2``), and its bench is C1's with
``eco/c2/tb.patch`` (``make tb_c2``), each applied to a copy in
``build/cieza_ce_c2/``. The ECO is ``flow/cieza_ce/eco_c2.tcl`` on
``build/cieza_ce_c1/final`` (``make eco_c2``).

.. list-table::
   :header-rows: 1
   :widths: 20 30 34 16

   * - part
     - RTL
     - logic in the netlist
     - size (ECO report)
   * - core acknowledge
     - in reset, ``ack`` is held at 1
     - C1's next state of ``ack`` is 0 in reset, so the new one is
       ``core_reset`` or C1's. An AO22 beside the acknowledge flop builds
       it, with the reset copy that C1's cone reads on both inputs of one
       pair and C1's next state on both of the other
     - 1 gate (AO22)
   * - ring request
     - ``request`` has no reset
     - C1's next state is ``update_accept | request & ~ack_sync &
       ~ring_reset``, whose last product comes from an AND2 of
       ``ack_sync``'s inverted output and the inverted ring reset. The
       AND2's reset input moves to a constant 1 (``u_ring.request_reset_off``),
       the output of a spare inverter whose input stays on its tie net
     - 1 gate (INV)

Both changes stay inside one clock domain each, so the crossing
constraints of C1 hold unchanged.

C2's bench adds these tests to C1's runs (``design_c2.json``), and runs
``handshake`` and the last case of ``c1_resets`` by the new rule. Each
fails on C1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - test
     - what it does
   * - ``c2_reset_commit``
     - an update two ``clk`` cycles after ``rst_n`` falls, a reset of the
       minimum length, then the recovery and two layers of 8 and 16
       intermediate channels, each checked against its own settings
   * - ``c2_power_up``
     - a request high with random held settings while the core is in
       reset, with ``ring_clk`` running, and stopped until ``rst_n`` has
       risen: no layer starts and ``wgt_ready`` stays high through a load
       offered with no commit
   * - ``c2_full_core``
     - a core reset at each ``clk`` edge of the handshake with a layer
       waiting, a commit pending and one open; every dropped layer runs
       once later
   * - ``c2_ring_resets``
     - a ring reset at each ``ring_clk`` offset of the handshake with the
       core idle and with the pending register full, and the first update
       once ``commit_open`` reads 0
   * - ``c2_first_update``
     - an update at the first ring edge after the core leaves reset is
       refused, alone and after a reset that dropped a full register, and
       the first update accepted after ``commit_open`` falls runs; the
       same after a ring reset and after both resets
   * - ``c2_boundary``
     - the rise of ``rst_n`` in quarter-period steps around an update
       edge: every update accepted before the core leaves reset is
       dropped, and the first one accepted after it runs

C2's shift mode also times ``scan_en``. The mode constraints hold
``scan_en`` at 1, which leaves no path from it, so
``constraints/cieza_ce_c2_shift.sdc``, read last in C2's shift mode,
removes that value. The 3 ns outside delay of Cieza-CE integration notes,
Port timing, then bounds the buffer tree from the pin to every scan
flop's SE pin and every clock gate's test enable, at SS and FF, and the
functional paths are timed at the shift clock as well. The same file
gives the SE pins of the ring side's synchronizer first stages the shift
period, since the crossing bound of one core period from every ``clk``
launch would catch ``scan_en`` there, and C2's sign-off lists the reset
crossing in both modes, since the resets' synchronizer inputs are traced
in ``shift`` once ``scan_en`` is free. Hold from ``scan_en`` misses at
the late-clocked requantizer registers (Cieza-CE integration notes,
Scan).

Verification
------------

The reference model (``model/cieza_model.py``) computes every output beat
from the settings, weights and activations with the arithmetic and layouts
of Cieza-CE interface, and writes the cases in ``tests/cases``. The
self-checking testbench (``tb/cieza_ce_tb.sv``) is written from this
specification and the interface, independently of the RTL. It drives the
streams and the ring, compares every output beat with the model, checks
the status bits, prints ``FIGURE pass_cycles`` and ``FIGURE
spatial_columns`` in the workload run, and ends with ``BENCH PASS``. The
sign-off goal judges these figures by the rule in Pass time.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it does
   * - ``+test=workload``
     - sustained 16/24/16 layer of two tiles of four frames with smooth
       traffic, measures the pass time and gives the activity for power
   * - ``+test=stress +seed=1``, ``+test=stress +seed=2``
     - a weight reload between layers, a layer that keeps both weight
       memories and a saturating layer, under random gaps and
       back-pressure on all three streams
   * - ``+test=channels``
     - 8 and 48 intermediate channels, 4 and 16 output channels and the
       tap masks of a tile's first frames, under random traffic
   * - ``+test=backpressure``
     - ``out_ready`` held low for 300 to 2,500 cycles at the frame start,
       its second beat, its middle, its last two beats and in the next
       frame, and a beat 179 without ``act_last``
   * - ``+test=weights``
     - a load offered during a pass, weights 3,000 cycles after the
       activations with a pause inside the load, a load of more than 256
       words, a reload after a core reset and a layer that keeps both
       memories
   * - ``+test=ring``
     - write and read back, commit and capture, a second update at every
       ring cycle of the handshake, the fall of ``commit_open``, and three
       commits during a layer
   * - ``+test=resets``
     - each reset alone in mid-traffic and both together from random
       start states at the minimum lengths, with a shift and an update in
       the first cycle after the ring reset ends
   * - ``+test=handshake``
     - a core reset in each ``clk`` cycle and a ring reset in each
       ``ring_clk`` cycle of the settings handshake, and a commit open
       across a core reset

The assertions in ``rtl/cieza_pipeline_checks.sv`` watch every pixel in
every run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - assertion
     - rule
   * - ``stall_same_cycle``
     - a load pending without a credit disables the spatial array in that
       same cycle
   * - ``stall_only_without_credit``
     - the stall is high only for a pending load without a credit
   * - ``load_takes_credit``
     - the output register loads only against a credit and takes it
   * - ``load_apart_from_return``, ``return_only_when_taken``
     - a credit is never returned at the edge that takes it, nor when one
       is available
   * - ``entry_free_at_load``
     - the temporal entry is free when the next pixel loads
   * - ``entry_latency``
     - the entry is full at most 7 cycles after ``mid_load``
   * - ``single_slot_write``
     - at most one slot is written a cycle
   * - ``write_read_same_bank``, ``read_after_write``
     - no read shares a bank with a write, and no read of the slot being
       written precedes the write of its word

You run the bench through ``signoff``, which builds it with Verilator and
runs every plusargs entry of the design description. Every run passes at
commit 77f42ff (``signoff --only lock,design,bench``), and coverage and
mutants pass at commit 08fd4c1. One mutant (``u_sp_requant.hold_last_q``
inverted) survives and still needs a sharper test.

The project's own scripts cover what the sign-off command does not
measure: a scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset,
``scripts/check_floorplan.tcl`` (utilization over the L, keep-outs, pin
sides, macro orientation, chains, routing layers and no signal wire on
M1) and ``scripts/check_spares.tcl`` (spare share and the 25 um
distance). Both check scripts run on the placed design, and the M1 check
on the routed design comes with the first routed database. Everything
else is judged by ``signoff`` with the limits of this specification.
