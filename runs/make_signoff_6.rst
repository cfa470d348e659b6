Release runs of the mended RTL, 850 MHz grade
=============================================

``make signoff THREADS=14 SIGNOFF_RUN_FLAGS=--release`` runs in a fresh clone of 21cbc63 with an empty build folder
and an empty home, from 16:52 UTC on 2026-12-27. Its build phase (13 steps, ``THREADS=10``, which gives the layout
its fixed 8 threads) passed, and the run was then stopped and started again with 14 threads for the whole runs,
which found every build step up to date. Our own checks run beside the whole runs in the same clone with 2 threads,
each once the runs that it reads have ended.

Netlists and final DEFs
-----------------------

Every netlist and final DEF of the three revisions equals the one of the runs of record (``runs/signoff_mend.rst``,
the clean clone of 2fa1d5e and earlier commits on the same design), byte for byte: the synthesized netlists, the final
netlists, the slice's slow view and the final DEFs (slice 3b132b7c..., top 6955f6a8..., revision B 96acc11b... and
816597fc..., metal-only 781e6743... and e10a60a5...). The streamed GDS files differ in their bytes, as in earlier
releases, and the drc check holds each to its database first.

Whole runs
----------

============================ ============================================ ============ ============ ========
configuration                verdict                                      setup (ns)   hold (ns)    time (s)
============================ ============================================ ============ ============ ========
fwe_slice                    SIGNOFF PASS (release run)                   +0.0790      +0.0109      914
fwe_top                      SIGNOFF PASS (release run)                   +0.0357      +0.0215      2,977
fwe_slice_eco                SIGNOFF PASS (release run)                   +0.0796      +0.0109      800
fwe_top_eco                  SIGNOFF PASS (release run)                   +0.0357      +0.0217      2,940
fwe_slice_eco_metal          SIGNOFF PASS (release run)                   +0.0807      +0.0109      830
============================ ============================================ ============ ============ ========

A release run compares its figures with ``runs/signoff.csv`` and allows no open item. At a release the top's
mutant check counts the locked testbench alone, 29 of 30 (96.7%, mutant 9 surviving) and control 17 of 20 (85%).

Own checks
----------

On those runs: flat timing +0.0274 ns setup and +0.0025 ns hold in func, +0.314 and +0.0025 ns in shift; clock
offsets 4.1 ps (SS) and 9.7 ps (FF) on the top's final stage, 3.4 and 12.0 ps flat; drop summed at most 0.653%;
SLVT 0% at both levels; slice utilization 54.29%; scan shift, reset from unknown (RTL and netlists), the floorplan
checks, revision B's cell count (8 and 4 added) and the metal-only count (none added or moved) pass.

On revision B's runs: flat timing +0.0280 ns setup and +0.0024 ns hold in func; clock offsets 3.3 ps (SS) and 12.0 ps
(FF) flat; drop summed at most 0.653%; the ``op_mask`` channel leaves at least 30 ps of its budget in every copy
(least slack 573.7 ps at ``u_slice2/op_mask[7]``).

Every own check failed its bad input (``make check-bad``, 309 s, once revision B's runs had ended).

Not run yet
-----------

The whole run of ``fwe_top_eco_metal``, the own checks that read it and the hand-off views' check. No release is declared until they pass.
