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
   build folder and empty HOME               at 8 threads, beside a
                                             detailed route
   here, clone of commit 98fef26, the same   the same, nothing else     715 s
                                             running
   here, clone of commit 4c77919, the same   C0 placed beside A0, both  817 s
                                             at 6 threads, beside a
                                             detailed route on 8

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

The run of commit 98fef26, alone on the machine, gave: synthesis about
60 s, floorplan 20 s, placement 528 s (``place`` step 627 s), then the
floorplan checks 14 s, ``--early`` 37 s and the scan simulation 32 s side
by side; 715 s in all, with the function run beside placement. Its
placement was byte-equal to the build folder's. Alone, placement took
528 s against 573 s beside the route, so it gains little from free
cores at 8 threads.

What changed
------------

Placement gives the same database byte for byte at 4, 6 and 8 threads
(``runs/rebuild_spread.rst``), so ``scripts/ci.sh`` gives it every core
of the machine (``nproc``). The first version of that change, in commit
98fef26, read ``THREADS``, which the Makefile exports with its own
default of 8, so it still placed at 8 threads (the run above); it now
reads ``CI_THREADS`` and otherwise ``nproc``. No step was dropped. The
time with every core was not measured here: CI's own run on the landing
gives it. With placement scaling as weakly as the two runs above show,
the gain is likely small; CI is under the 20-minute aim either way
(567 s on release 1.0, 715 s here).

C0's placement in CI
--------------------

Release 1.1 asks CI to place C0 beside A0 if the two fit in 20 minutes,
and else to place C0 instead of A0. Since commit 4c77919,
``scripts/ci.sh`` starts C0's placement as soon as C0's synthesis ends,
beside A0's placement, and after A0's checks of the placed design runs
the same three on C0's (the floorplan, spare and Vt checks,
``signoff run signoff/cieza_ce_c0_1200.toml --early`` and the scan shift
simulation). A clone of that commit with an empty build folder and an
empty HOME, run here with ``CI_THREADS=6`` beside a detailed route on 8
threads of the same 15 cores, passed 19 of 19 steps in 817 s:

.. code-block:: text

   model, cases, cases_b0, masks_check, rtl_c0    3 s
   place (A0, make place)                         529 s   critical path
   place_c0 (after C0's synthesis, beside A0's)   ended 119 s after A0's
   floorplan, early, scan (A0, side by side)       47 s
   floorplan_c0, early_c0, scan_c0 (side by side)  41 s

Both placements came out byte-equal to the build folder's (A0 md5
``b40cfb7f``, C0 ``f3d232ae``). So CI places both. CI's own time comes
with the landing of that commit.

CI's own run of the landing of commit 2f0d3f1, the first with C0 placed
beside A0, passed in 1,135 s, within the 20 minutes. Its log is not kept
(CI keeps logs of failed runs only), so the split between the steps on
CI's machine is not known.

A clean clone of commit a4fe37c (C0's chain with the post-route repair
stage, which CI does not run), with an empty build folder and an empty
HOME, run here with ``CI_THREADS=8`` and nothing else running, passed 19
of 19 steps in 951 s (A0's placement 583 s, C0's ending 133 s after it).

CI's run of the landing of commit 9717061 passed in 1,144 s. A clean
clone of commit c121d0d (the mended B0 bench, and C0's 1.2 GHz bench with
no pending row), with an empty build folder and an empty HOME, run here
with ``CI_THREADS=6`` beside C0's detailed route on 8 threads, passed 19
of 19 steps in 895 s (A0's placement 586 s, C0's ending 121 s after it);
``function_c0_1200`` now passes every bench run at 0.833 ns.

CI's run of the landing of commit 764c76b passed in 1,044 s. A clean
clone of commit bbcf990 (C1's bench, cases and mask-check test added),
with the frozen check's except list of C1 copied in because it was not
yet committed, an empty build folder and an empty HOME, run here with
``CI_THREADS=6`` beside C1's ECO route in another clone, passed 22 of 22
steps in 990 s (A0's placement 647 s, C0's ending 132 s after it). C1's
bench at 1.066 GHz runs beside the placers and adds no time to the
critical path.

A clean clone of commit 85f56a3 (C2's bench at 1.066 GHz added beside
C1's, and ``make rtl_c2 tb_c2``), with an empty build folder and an empty
HOME, run here with ``CI_THREADS=6`` and nothing else running, passed 24
of 24 steps in 924 s (A0's placement 578 s, C0's ending 128 s after it).
A clone of commit 005a7f9 run beside C2's two sign-off runs and its
mutant run passed the same 24 steps in about 1,480 s, A0's placement
taking 970 s there.

CI's run of the landing of commit 04e2a19 passed in 1,346 s, over the
20-minute aim. Its log is not kept (CI keeps logs of failed runs only),
so which step took the extra time on CI's machine is not known; the
clean clone of commit 85f56a3 above, with the same steps, took 924 s
here. No step was changed to shorten it.

A clean clone of commit 186b55a (documents only since 04e2a19), with an
empty build folder and an empty HOME, run here with ``CI_THREADS=6`` and
nothing else of this work running, passed 24 of 24 steps in 1,061 s
(A0's placement step 659 s, C0's ending 140 s after it), within the aim
here but 137 s slower than the same steps at commit 85f56a3.
