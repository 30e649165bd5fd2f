Mutant survivor in the spatial requantizer
==========================================

Run: ``signoff run signoff/cieza_ce.toml --only coverage,mutants`` at
commit 08fd4c1, repeated after commit 77f42ff.

Coverage passed (3 of 3 items) and mutants passed (2 of 2 items) with one
survivor, drawn among the control mutants:

.. code-block:: text

   note: survivor 110 (control): rtl/cieza_spatial_requant.sv:99: u_sp_requant.hold_last_q inverted

The mutant inverts the register's output both for its reader and for its
own hold path, so between two loads the value seen by the reader flips
every cycle. Its only reader is the pixel-last term of the serial channel
walk, which is read on the last channel only. Every load restarts the
channel count at 0, and the last channel falls an odd number of cycles
after the load (5 at six columns, 7 at eight), where the flipped value
equals the true one. Group ends are at least 36 gated cycles apart, so no
second load can fall inside a walk.

A k-induction proof (sby with yices, from a core reset, group ends at
least 36 cycles apart) showed that the mutant changes no output at
either column count, so no test can catch it. The bench was not changed
for it and the design was not changed to remove it. It stays a listed
survivor, which the mutant bars allow for.
