CI time
=======

The aim is 20 minutes for ``.ci/run`` from an empty build folder.

Runs on record
--------------

.. code-block:: text

   run                                       steps                      time
   CI of commit 7ce9efe                      one after another          1,521 s
   CI of commit 880a0be (release 1.0)        side by side (scripts/ci.sh)  567 s
   here, clone of commit e109219, empty      side by side, placement    755 s
   build folder and empty HOME               at 8 threads

CI keeps its log only for a run that fails, so the two CI runs give their
totals alone; the README's figure of 1,521 s was the first of them, older
than the side-by-side steps. The run made here went beside a detailed
route on 8 threads of the same 15 cores, so its steps ran slower than
they would alone. Its steps, from ``scripts/ci.sh``'s own lines and the
files' times:

.. code-block:: text

   model, cases, cases_b0, masks_check       4 s
   place (make place: synthesis 71 s,        663 s   critical path
     floorplan 16 s, placement 573 s)
   function (lock, design, bench,            about 150 s, beside place
     coverage, mutants)
   four_state                                beside place
   floorplan (make check_place)              14 s  \
   early (signoff run --early)               38 s   } side by side after place
   scan (scan shift simulation)              37 s  /

Placement is the critical path: 573 of 755 s. A run of ``place.tcl``
alone at 6 threads (beside the same route) took 405 s, of which global
placement took 359 s (two timing-driven passes and the routability
passes), the spare cells and scan 6 s, port buffering and repair 34 s
and legalization 6 s. None of it can leave CI, since the early sign-off,
the floorplan checks and the scan simulation judge that database.

What changed
------------

Placement gives the same database byte for byte at 4, 6 and 8 threads
(``runs/rebuild_spread.rst``), so ``scripts/ci.sh`` now gives it every
core of the machine (``nproc``) instead of 8; the function run, which
ends long before placement, shares them at the start. No step was
dropped. The time after this change is CI's own on the landing of
release 1.0.1; no cold run of it was made here.
