Cieza-CE interface
==================

Cieza-CE takes one video tile frame by frame on the activation stream,
convolves each frame with a 3x3 spatial kernel from 16 input channels to up
to 48 intermediate channels, requantizes to INT8, convolves the last three
frames with a three-tap temporal kernel to up to 16 output channels,
requantizes again and sends one 128-bit beat per output pixel to the pooling
unit. Layer settings arrive over the register ring, weights over the weight
stream. This page gives everything that is visible at the ports and in the
ring registers. The timing figures of each port are in the specification.

Ports
-----

All ports are synchronous to ``clk`` except the ring ports, which are
synchronous to ``ring_clk``, and the two reset inputs, which may change at
any time.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.066 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``act_valid``
     - in
     - ``clk``
     - activation beat offered
   * - ``act_ready``
     - out
     - ``clk``
     - activation beat taken when ``act_valid`` and ``act_ready`` are both high at a rising edge
   * - ``act_data[127:0]``
     - in
     - ``clk``
     - one pixel of 16 INT8 input channels, channel *i* in bits 8\ *i*\ +7 to 8\ *i*
   * - ``act_last``
     - in
     - ``clk``
     - high on the last beat (beat 179) of each frame
   * - ``wgt_valid``
     - in
     - ``clk``
     - weight beat offered
   * - ``wgt_ready``
     - out
     - ``clk``
     - weight beat taken when ``wgt_valid`` and ``wgt_ready`` are both high
   * - ``wgt_data[255:0]``
     - in
     - ``clk``
     - one weight memory word; the temporal memory takes bits 127 to 0
   * - ``wgt_last``
     - in
     - ``clk``
     - high on the last beat of a load
   * - ``wgt_dest``
     - in
     - ``clk``
     - destination of a load: 0 spatial weights, 1 temporal weights
   * - ``out_valid``
     - out
     - ``clk``
     - output beat offered
   * - ``out_ready``
     - in
     - ``clk``
     - output beat taken when ``out_valid`` and ``out_ready`` are both high
   * - ``out_data[127:0]``
     - out
     - ``clk``
     - one output pixel, output channel *o* in bits 8\ *o*\ +7 to 8\ *o*
   * - ``out_last``
     - out
     - ``clk``
     - high on the last beat (beat 127) of each frame
   * - ``ring_clk``
     - in
     -
     - register ring clock, 200 MHz, asynchronous to ``clk``. It may stop
       between ring accesses, but must run while either reset is low,
       because both minimum lengths count its periods
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_shift``
     - in
     - ``ring_clk``
     - shift the ring segment by one bit
   * - ``ring_update``
     - in
     - ``ring_clk``
     - commit the settings field of the ring segment
   * - ``ring_capture``
     - in
     - ``ring_clk``
     - load the held settings and the status into the ring segment
   * - ``ring_in``
     - in
     - ``ring_clk``
     - serial input from the previous ring segment
   * - ``ring_out``
     - out
     - ``ring_clk``
     - serial output to the next ring segment
   * - ``scan_en``
     - in
     - both
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in[8:0]``
     - in
     - both
     - scan chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out[8:0]``
     - out
     - both
     - scan chain outputs

Each stream uses the usual valid/ready rules. Out of reset, ``wgt_ready``
is high whenever no layer runs, and ``act_ready`` is low only while both
input buffers are full and the input skid holds two beats. A source must
hold its beat until it is taken, and ``act_ready``, ``wgt_ready`` and ``out_valid`` are
registered, so a ready can fall while valid is low. Every output is driven
from a register, gated only by the reset synchronizer of its domain.

Data formats
------------

Activation frames
~~~~~~~~~~~~~~~~~

A frame is the 10 x 18 haloed input tile in row-major order: beat *n*
carries input row *n* / 18, column *n* mod 18 (integer division), for *n*
from 0 to 179. The halo is part of the data, so you send zeros where the
tile touches the picture edge. ``act_last`` must be high on beat 179 and
low on the other beats. The block always counts 180 beats a frame. An
``act_last`` on any other beat, or a beat 179 without it, sets the sticky
``framing_error`` status bit and changes nothing else. The bit is set
when the input reader writes that beat into an input buffer, so while both
input buffers are full it waits with the beat in the input skid.

The frames of a tile follow each other, tile after tile, with no gap or
marker. The sequencer counts ``tile_frames`` frames a tile and
``layer_tiles`` tiles a layer. Input buffers are filled in order, so the
first frames of the next layer can arrive while the current layer runs.

Output frames
~~~~~~~~~~~~~

Each input frame gives one output frame of 128 beats, pixel (*r*, *c*) of
the 8 x 16 tile at beat 16\ *r* + *c*. Channels from ``out_channels`` to
15 are zero. ``out_last`` is high on beat 127. While ``out_ready`` is high,
beat *n* of a frame is offered at most 36\ *G*\ (*n* + 2) + 40 ``clk``
cycles after the frame starts (Layers), with *G* as in Spatial weights.

Arithmetic
~~~~~~~~~~

All values are two's complement. For output pixel (*r*, *c*) of frame *f*
and intermediate channel *m*:

.. math::

   a_f[m] = \sum_{d_r=0}^{2}\sum_{d_c=0}^{2}\sum_{i=0}^{15}
            x_f[r+d_r][c+d_c][i] \cdot W_s[m][3d_r+d_c][i]

   y_f[m] = q(a_f[m], \mathit{sp\_mult}, \mathit{sp\_shift})

and for output channel *o*:

.. math::

   z_f[o] = \sum_{\tau=0}^{2}\sum_{m=0}^{M-1} y_{f-\tau}[m] \cdot W_t[o][\tau][m]

   \mathit{out}_f[o] = q(z_f[o], \mathit{tp\_mult}, \mathit{tp\_shift})

*M* is ``mid_channels``. Tap τ = 0 is the current frame, τ = 1 the one
before, τ = 2 the one before that, all within the same tile. In frame *k*
of a tile (counting from 0), every tap with τ > *k* reads zero.

The requantizer *q* multiplies the accumulator (24 bits) by the unsigned
16-bit multiplier, rounds half up at the shift and clamps:

.. math::

   v = \begin{cases} a\cdot\mathit{mult} & \mathit{shift} = 0 \\
       \lfloor (a\cdot\mathit{mult} + 2^{\mathit{shift}-1}) / 2^{\mathit{shift}} \rfloor
       & \mathit{shift} > 0 \end{cases}

   q = \min(\max(v, -128), 127)

No intermediate result overflows: the product fits in 40 bits.

Spatial weights
~~~~~~~~~~~~~~~

With *C* spatial columns (``SPATIAL_COLUMNS``, 6 in this block) the
intermediate channels are computed in *G* = ⌈*M* / *C*⌉ groups of *C*. The
spatial array runs 36 cycles a group, cycle *k* = 36\ *g* + 4\ *t* + *p*
for group *g*, tap *t* = 3\ *d_r* + *d_c* and input channel quarter *p*
(channels 4\ *p* to 4\ *p* + 3). Column *c* then uses the four weights
W_s[*Cg* + *c*][*t*][4\ *p* + *j*], *j* = 0 to 3. The weights are stored in
this order, 32 to a word: weight *j* of column *c* in cycle *k* has index
*n* = 4\ *Ck* + 4\ *c* + *j* and sits in word *n* / 32, bits 8(*n* mod 32)
+ 7 to 8(*n* mod 32). At eight columns word *k* holds cycle *k*, column *c*
in bits 32\ *c* + 31 to 32\ *c*. Weights of channels at or above *M* in the
last group are read but their results are dropped. A layer of *M*
intermediate channels uses 4.5\ *CG* words: 36\ *G* at eight columns
(216 at 48 channels) and 27\ *G* at six.

Temporal weights
~~~~~~~~~~~~~~~~

The temporal array computes four output channels at a time, one a lane,
in *R* = ``out_channels`` / 4 rounds of 3\ *H* cycles, *H* = *M* / 4. Word
*w* = (3\ *r* + τ)\ *H* + *h* holds W_t[4\ *r* + *l*][τ][4\ *h* + *j*] for
lane *l* and *j* = 0 to 3 in bits 8(4\ *l* + *j*) + 7 to 8(4\ *l* + *j*). A
layer uses 3\ *RH* words (144 at 48 intermediate and 16 output channels).

Weight loads
~~~~~~~~~~~~

A load is a run of beats that ends with ``wgt_last``. Its destination is
the ``wgt_dest`` of its first beat, and ``wgt_dest`` is ignored on the
other beats. Beat *n* of a load is written to word *n* mod 256 of that
memory, so every load starts at word 0. A layer that keeps a memory's
weights reads them with its own channel counts and the layouts above. ``wgt_ready`` is low while a layer
runs (from its start until it has drained through the temporal array) and
while the core is in reset. A weight beat offered during a layer waits
until the layer has ended; it is never dropped and never written while the
memories are read.

Register ring
-------------

The ring segment is a 78-bit shift register on ``ring_clk``. The bits
leave at ``ring_out`` from bit 0 and enter at ``ring_in`` into bit 77, so
a word is shifted in and out least significant bit first and takes 78
shifts. At each rising edge of ``ring_clk``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - inputs
     - effect on the segment
   * - ``ring_capture`` high
     - bits 72 to 0 take the held settings, which are undefined until the
       first accepted update, and bits 77 to 73 the status; ``ring_shift``
       is ignored at this edge
   * - ``ring_shift`` high, ``ring_capture`` low
     - bit 77 takes ``ring_in``, bit *b* takes bit *b* + 1
   * - both low
     - unchanged

``ring_update`` is judged at the same edge against the segment as it was
before the edge. If no commit is open it copies bits 72 to 0 into the held
settings and opens a commit. If a commit is open it is refused and
nothing changes, so a second write can neither replace nor tear the first.
``ring_out`` always shows bit 0.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - meaning
   * - 2:0
     - ``mid_groups``
     - intermediate channels / 8, 1 to 6 (``mid_channels`` 8 to 48); 0 and 7 are reserved
   * - 4:3
     - ``out_groups``
     - output channels / 4 - 1 (``out_channels`` 4 to 16)
   * - 12:5
     - ``tile_frames``
     - frames a tile, 1 to 255; 0 stands for 256
   * - 28:13
     - ``layer_tiles``
     - tiles a layer, 1 to 65,535; 0 stands for 65,536
   * - 44:29
     - ``sp_mult``
     - spatial requantizer multiplier, unsigned
   * - 49:45
     - ``sp_shift``
     - spatial requantizer shift, 0 to 31
   * - 65:50
     - ``tp_mult``
     - temporal requantizer multiplier, unsigned
   * - 70:66
     - ``tp_shift``
     - temporal requantizer shift, 0 to 31
   * - 71
     - ``keep_sp_weights``
     - the layer uses the spatial weights already in memory
   * - 72
     - ``keep_tp_weights``
     - the layer uses the temporal weights already in memory

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bit
     - field
     - meaning
   * - 73
     - ``commit_open``
     - a commit is open on the ring side, or the core is in reset or has
       just left it, or the ring side settles after a ring reset (Resets);
       ``ring_update`` is refused
   * - 74
     - ``pending_full``
     - the core holds a committed setting that it has not applied yet
   * - 75
     - ``layer_running``
     - a layer has started and has not drained yet
   * - 76
     - ``framing_error``
     - sticky: an ``act_last`` disagreed with the beat count since the last core reset
   * - 77
     - ``saturation``
     - sticky in B0: a temporal result lay outside -127..127 since the last
       core reset (see B0 stepping); reads 0 in A0

Bits 74 to 76 come from the core clock through two-flop synchronizers, so
a capture shows them two or three ring clock cycles late.

Committing settings
~~~~~~~~~~~~~~~~~~~

A commit crosses to the core with a four-phase request and acknowledge.
The held settings stay unchanged while the commit is open, and the core
copies them into its pending register only when that register is empty.
The commit closes once the core has copied the settings, or dropped them
in a core reset (Resets), and the ring side has seen the acknowledge rise
and fall again. ``commit_open`` covers the
whole handshake, so you poll it before the next ``ring_update``.

The core applies the pending settings only when it is idle, with no layer
running and none waiting for its weights. A commit made while a layer
runs or waits for its weights therefore stays in the pending register
for the layer after it, and a further commit stays open on the ring side,
with ``commit_open`` high, until the pending register has been applied
and is free again. Settings therefore apply in
commit order, and none is lost or merged outside a core reset.

Layers
~~~~~~

A layer starts when all of these hold:

1. no layer is running, and pending settings have been applied;
2. for each weight memory, either its ``keep_*_weights`` bit is set, or a
   load into it has ended with ``wgt_last`` since the previous layer
   started (or since the core reset);
3. no weight load is in progress.

The layer starts, and ``wgt_ready`` falls, at most two ``clk`` edges after
the last of them holds (for a load, after the edge at which its
``wgt_last`` beat is taken). While the layer runs, ``wgt_ready`` is low,
the frames are processed in order, and a frame starts once its 180 beats
have arrived and the spatial array has finished the frame before it. The layer
ends when its last frame has drained through the temporal array. Its
output beats may still wait at the output port. The next layer then
waits for its own settings and weights as above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - weight beat offered while a layer runs
     - waits with ``wgt_ready`` low until the layer has ended
   * - layer ready to start while a weight load is in progress
     - the layer waits for the load's ``wgt_last``
   * - ``ring_update`` while a commit is open
     - refused; the held settings keep the first commit
   * - ``ring_update`` and ``ring_shift`` at one edge
     - the update takes the segment from before the shift
   * - ``ring_capture`` and ``ring_shift`` at one edge
     - the capture wins and the shift is lost
   * - ``ring_capture`` while a layer runs
     - allowed; status bits may be two or three ring cycles old
   * - commit arriving in the cycle that a layer ends
     - the end of the layer applies the old pending settings first; the
       new commit is copied in a later cycle and waits for the next layer
   * - commit while the pending register is full
     - stays open on the ring side until the pending register is applied
   * - slot bank write against a temporal read of the same bank
     - the write wins; a read of a word in the slot being written is
       issued only after that word has been written

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may fall and rise at any
time. Each passes a two-flop synchronizer in its own domain. The
synchronizer output gates ``act_ready``, ``wgt_ready`` and ``out_valid``
(core) and ``ring_out`` and the ring controls (ring) directly, so these
ports fall in the first cycle in which the logic is in reset, two clock
edges after the reset input falls. Nothing is accepted from then until the
reset has ended. ``act_ready`` and ``wgt_ready`` are high again in the
first cycle after the logic leaves reset, two ``clk`` edges after
``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 ``ring_clk`` periods plus 4 ``clk`` periods (26 ``clk`` cycles at
       the nominal clocks)
     - clears the core: layer state, running and pending settings, input
       buffers, frames in flight, the output stream and ``framing_error``,
       and drops every commit that it meets. Weight memory contents are
       kept, but loads count again from zero. The next activation beat
       taken is beat 0 of a frame and the next weight beat is the first
       beat of a load, so both sources start again at a frame and a load.
       A weight beat taken at the edge at which the logic enters reset is
       not written. The ring segment keeps running.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods
     - clears the ring segment's shift register. The held settings and an
       open commit are kept. The core keeps its running and pending
       settings and goes on with its layer.

While the core is in reset it holds its acknowledge high. A commit that
the core has taken, pending or running, is cleared with the rest of the
core, and a commit that is open when the reset comes, or that the ring
side accepts before the acknowledge has crossed, is closed without a
copy. The acknowledge makes ``commit_open`` read 1, and ``ring_update`` is
refused, from at most three ``ring_clk`` cycles after the core enters
reset until at most three ``ring_clk`` cycles after it leaves reset. After
the reset an update is refused at the first two rising edges of
``ring_clk``, may be refused at the third and is accepted from the
fourth, when no commit is open. Every commit accepted before the core leaves reset is therefore
dropped, and every commit accepted after it is taken and runs once.

No layer starts after a core reset until you commit. You therefore wait
until ``commit_open`` reads 0 after a core reset and commit the settings
again before the next layer, and that commit runs exactly once. An update
made while ``commit_open`` still reads 1 is refused, as at any other time.

A ring reset keeps every accepted commit. The request stays open until the
core has taken it, and ``commit_open`` reads 1 until the handshake has
ended, so after a ring reset you poll ``commit_open`` as after any update.
Once it reads 0, every commit accepted before the reset has been taken
and runs once, in commit order. ``ring_update`` is refused at the first
six ``ring_clk`` edges after ``ring_rst_n`` rises (seven when the
synchronizer misses the rise), that is in the 4 cycles after the ring
logic leaves reset, and then while ``commit_open`` is high.

Both resets together act as the core reset alone, with the ring reset's
refusal on top. The ring side keeps an open commit, and the core drops
it.

These rules hold from the C2 stepping on. Steppings A0 to C1 follow an
earlier rule, under which you cannot always tell whether a commit
survived a reset (C2 stepping).

B0 stepping
-----------

The B0 stepping has the same ports, timing, settings and status bits as
A0, and differs in two things that you can see: the temporal clamp and
status bit 77.

The temporal requantizer clamps to -127..127. With *v* computed from
*z*\ :sub:`f`\ [*o*], ``tp_mult`` and ``tp_shift`` as in Arithmetic, the
output becomes

.. math::

   \mathit{out}_f[o] = \min(\max(v, -127), 127)

and no output byte is ever 0x80. A result of exactly -128 leaves as -127
(0x81). The spatial requantizer keeps its clamp of -128..127, so an
intermediate value can still be -128.

Status bit 77 is the sticky saturation flag. It is set by every temporal
result whose *v* lies outside -127..127, that is above 127 or at or below
-128, exactly -128 included. Every result of a layer counts, in every
output channel below ``out_channels``. Only a core reset clears the bit,
and a capture leaves it as it is.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - bit 77
   * - a result outside -127..127
     - reads 1 at every ``ring_capture`` from the fourth rising edge of
       ``ring_clk`` after the beat that holds the result is first offered
       (``out_valid`` high with that beat on ``out_data``)
   * - core reset alone
     - cleared at the first ``clk`` edge in reset (the third after
       ``rst_n`` falls), and reads 0 from the fourth rising edge of
       ``ring_clk`` after that edge. With a reset
       of at least the minimum length, every capture after ``rst_n`` rises
       reads 0 until a result saturates again.
   * - ring reset alone
     - kept in the core. The segment is cleared as in A0, and the first
       capture after the ring reset reads the flag as the core holds it.
   * - both resets
     - cleared, as by the core reset alone

Bit 77 can read 1 before the beat reaches the port, because the flag is
set when the result is registered inside the requantizer, at least one
``clk`` cycle before its beat is offered. A beat held back by
``out_ready`` does not delay the flag. A result that would be registered
at the first ``clk`` edge in reset is lost with the rest of the pipeline
and does not set the flag.

C0 stepping
-----------

The C0 stepping has B0's ports, settings, status bits, clamp and flag,
with the same cycle counts, so everything in B0 stepping holds for it. It
differs in its speed grades: besides the 1.066 GHz of A0 and B0, it can
run ``clk`` at 0.833 ns (1.2 GHz) with the outside delays of Port timing
unchanged. The reset lengths and the flag's rules, which count ``clk``
periods, then count periods of 0.833 ns.

Inside, each input skid loads its data registers whenever it offers room,
with or without a beat, and keeps its valid low when no beat came. Nothing
of this shows at the ports: ``act_ready`` and ``wgt_ready`` follow the
same rules, and a beat is taken exactly when its valid and ready are high
at a rising edge of ``clk``.

C1 stepping
-----------

The C1 stepping is C0 with one more setting: the temporal clamp becomes a
field of each commit, so that a layer can run with either A0's or B0's
clamp. Ports, timing, speed grades, the other settings and the status
bits are C0's.

``ring_update`` copies bits 73 to 0 of the segment into the held
settings. Bit 73 is the new field; bits 77 to 74 are still ignored on a
write. A capture still puts ``commit_open`` into bit 73, so the field
cannot be read back. Write it on every commit.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bit
     - field
     - meaning
   * - 73
     - ``tp_clamp_full``
     - 1: the temporal requantizer clamps to -128..127 (A0's clamp);
       0: to -127..127 (B0's and C0's clamp)

With ``tp_clamp_full`` = 1 the output follows Arithmetic, and a result of
-128 leaves as 0x80. With 0 it follows B0 stepping. The saturation flag
keeps B0's rule in both cases: every result outside -127..127, exactly
-128 included, sets bit 77, so the flag means the same whichever clamp a
layer runs with.

The field travels with the other settings of its commit. It is held on
the ring side at the accepted update, copied into the pending register
when the core takes the commit, and applied with the rest of the pending
settings when the core is idle. A layer therefore runs with the clamp of
the commit that started it, and a commit made while a layer runs changes
only the layers after it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - clamp of the next layer
   * - core reset alone
     - B0's clamp (the running copy clears to 0 with the other running
       settings) until a commit is applied
   * - ring reset alone
     - unchanged. The core keeps its pending and running settings with
       their clamp fields, and a commit that the ring reset meets keeps
       its own field, whether it runs (C2) or is dropped (C1, see C2
       stepping)
   * - both resets
     - as for the core reset alone

C2 stepping
-----------

The C2 stepping is C1 with the settings handshake at both resets as
Resets describes. Ports, timing, speed grades, settings, status bits and
cycle counts are C1's, so a commit that meets no reset behaves as in C1.
One difference shows outside a commit: ``commit_open`` reads 1, and
``ring_update`` is refused, while the core is in reset and for up to
three ``ring_clk`` cycles after it.

Steppings A0 to C1 differ in two cases, in which software cannot tell
from the status whether a commit will run:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - event
     - A0 to C1
     - C2
   * - ring reset while a commit is open
     - the request is dropped. The core may already have copied the
       settings, and ``pending_full`` does not always show it
     - the commit stays open until the core takes it
   * - request still high when a core reset ends: an update during the
       reset, a commit that the core copied just before it, or the
       request flop's power-up state
     - taken as a new commit, so a commit made again after the reset can
       run twice, and a power-up state can start a layer on its own
     - dropped

With A0 to C1 you avoid both cases by never resetting one domain while
``commit_open`` reads 1, by making no update while the core is in reset,
and by releasing ``ring_rst_n`` with ``ring_clk`` running before
``rst_n`` rises after power-up, which clears the request before the core
leaves reset.
