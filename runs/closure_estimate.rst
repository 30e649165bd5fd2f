Estimated against extracted parasitics
======================================

At the second sign-off run the flow read +12.8 ps of setup slack after
placement and sign-off read -30.3 ps. This record compares the flow's
figures with the routed design's extraction on the same paths, for the
run of this session: placement, tree and global route of commit 3e860b9,
detailed route, then ``flow/cieza_ce/correlate.tcl`` (``make
correlate``, 4 threads) on the routed database.

The extraction is OpenRCX with the kit's rules (``rcx_patterns.rules``),
written as one SPEF and read for each corner on its own. The table takes
the 40 endpoints with the least slack on that extraction, setup at the
slow corner and hold at the fast one, and times each again on the
placement estimate (``estimate_parasitics -placement``, the platform's
layer RC, clock wires on M4 and M5).

.. code-block:: text

   setup, slow corner: placement minus extraction mean +53.8 ps, worst +73.7 ps
   hold, fast corner:  placement minus extraction mean +20.1 ps, worst +33.3 ps

   endpoint                                   extracted  placed
   u_reader.beat[78]$_DFF_P_/D                   -18.3     55.4
   u_slots.u_slot0.u_bank_a.u_macro/wd_in[43]     -4.5     47.5
   u_slots.u_slot2.u_bank_a.u_macro/we_in (hold)  -7.4     19.0

The stage figures of the same run, each on its own estimate:

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack
     - worst hold slack
   * - placement (ideal clocks)
     - +27.1 ps
     - not judged
   * - clock tree, after repair (placement estimate)
     - +5.8 ps
     - +9.7 ps
   * - global route, after repair (guides)
     - -0.7 ps
     - +2.3 ps
   * - routed, extracted
     - -18.3 ps
     - -7.4 ps

Global route reads 17.6 ps better than extraction at the worst path, and
placement up to 74 ps better on the worst paths. The gap is largest on
paths that start or end at a memory (``u_in_buf0`` read data into
``u_reader.beat``, and the slot banks' write inputs), whose clock runs
over long wires from buffers in the pin channels. It is smaller on
register-to-register paths, such as the requantizer's, where it was
43 ps before the multiplier was copied into the lanes.

The guide column of ``correlation.txt`` is not usable. Guides read back
into a session with the routed database miss pins of nets that the route
stage changed, so those nets are estimated short (guides minus
extraction +180 ps on average, EST-0026 warnings) and the resizer stops
on them (RSZ-0074). The global route stage's own figure above is the
one to compare.

This extraction agrees with sign-off's own on the routed database to the
tenth of a picosecond: setup -18.3 ps against sign-off's -0.018295 ns
(``u_reader.beat[78]``, 15 endpoints) and hold -7.4 ps against
-0.007372 ns (``u_slot2`` bank A ``we_in``, 10 endpoints), in the whole
sign-off run recorded in ``closure_signoff.rst``. The flow's stages after
routing can therefore work on it.

What follows from it:

* The post-route repair stage (``flow/cieza_ce/eco.tcl``) works on the
  extraction itself and makes no estimate, so the resizer sees the
  routed figures. A first version estimated by placement before reading
  the SPEF and repaired one setup endpoint of the many that extraction
  showed.
* The repair margins before routing stay as they were (10 ps for setup
  at the tree, 10 ps for hold at the tree and at global route). The
  measured gap says the setup margin at the tree would have to be about
  20 ps to leave routing met; that was not tried in this session.
