Settings applied while a layer waited for its weights
=====================================================

Run: ``signoff run signoff/cieza_ce.toml --only design,bench`` on the first
complete RTL, before commit 08fd4c1.

Four of the nine bench runs failed (``+test=weights``, ``+test=ring`` and
both ``+test=stress`` seeds). The bench's own lines:

.. code-block:: text

   weights, cycle 19154: two_layers layer 1 frame 0 beat 0
     expected 00000000d0d3fba2b802441bc1ebe003
     seen     0000000000000000bc01411ac4ede302
   ring, cycle 64320: channels_small frame 0 beat 0 expected ...381521c4, seen ...411926ba

The sequencer applied pending settings in every state but RUN and DRAIN,
so also while a layer waited for its weights. A commit made during the
previous layer was copied into the freed pending register and applied
at once over the settings of the layer that was about to start, which
then ran with the next layer's channel counts and multipliers.

The fix applies pending settings only from IDLE, and the WEIGHTS state
leaves on the weight rule alone. The specification (Cieza-CE interface,
Committing settings) now says that a commit made while a layer runs or
waits for its weights stays pending for the layer after it.

.. list-table::
   :header-rows: 1

   * - runs
     - before
     - after
   * - bench runs passing
     - 5 of 9
     - 9 of 9
