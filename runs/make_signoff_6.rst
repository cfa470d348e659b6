Release 1.6 of the 850 MHz grade
================================

``make signoff THREADS=14 SIGNOFF_RUN_FLAGS=--release`` runs in a fresh clone of 21cbc63 with an empty build folder
and an empty home, from 16:52 UTC on 2026-12-27. Its build phase (13 steps, ``THREADS=10``, which gives the layout
its fixed 8 threads) passed, and the run was then stopped and started again with 14 threads for the whole runs,
which found every build step up to date. Our own checks ran beside the whole runs in the same clone with 2 threads,
each once the runs that it reads had ended, and those after the last whole run with 4.

The run was stopped by the end of a working session before its last whole run. That run, ``fwe_top_eco_metal``, and
the steps after it were run on their own in the same clone and build folder from 21:17 UTC, with
``make signoff-whole-fwe_top_eco_metal THREADS=14 SIGNOFF_RUN_FLAGS=--release`` and then each own check by name.
The hand-off views' check failed there, and passed once 8962941 and 5faa89e had changed how the views are written
(below). Between 21cbc63 and 5faa89e only the hand-off view writer, documents and records changed, so every whole run
and own check stands for 5faa89e as well.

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
fwe_top_eco_metal            SIGNOFF PASS (release run)                   +0.0355      +0.0217      2,549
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

On revision B in metal alone: flat timing +0.0299 ns setup and +0.0016 ns hold in func, +0.218 and +0.0016 ns in
shift; clock offsets 3.3 ps (SS) and 12.0 ps (FF) flat; drop summed at most 0.654% (VSS at ``u_slice2`` and
``u_slice3``).

Every own check failed its bad input (``make check-bad``, 309 s, once revision B's runs had ended). A first call of
it at 18:12, before the top's revision A run had ended, failed, and its log was overwritten by the second, so the
failing step is not on record. The likely cause is that the hand-off views' bad cases compare with that run's
report, which was written at 18:29.

Hand-off views
--------------

``make check-views`` at 21cbc63 failed revision A at the slow corner in both modes::

    FAIL timing func slow: setup +0.0419 ns (sign-off +0.0357), 6.2 ps apart, 23.5 ps allowed; hold +0.0514 ns
         (sign-off +0.0455), 5.9 ps apart, 5.0 ps allowed

The views and sign-off found the same worst hold path, ``sn_data[38]`` into ``u_input.sn_entry_q[0][64]``, but the
views' SPEF, from the router's own extraction, gave the port's net 7.40 fF against 5.75 fF in the sign-off run's
extraction, and its input buffer took 57.0 ps against 49.9 ps. Hold at the slow corner has 45 ps of slack, so no
miss was hidden, but the views did not time the wires that sign-off timed. The fix is in the views, not in the check:
from 8962941 each level's SPEF view is the extraction of its own whole sign-off run of the same revision, which the
Liberty and SDC sessions then read. At 8962941 the copy kept the sign-off file's date, so make left revision A's
shift Liberty views of 18:10, from the router's extraction, in place. ``make check-views`` passed on them (384 s),
and the stale files were found by reading the views' pin loads afterwards. 5faa89e dates the copy when it is made,
and the views were all written again. With the same Liberty and SDC and the sign-off SPEF, the top read +0.0354 /
+0.0444 ns at the slow corner before the change was made.

============================ ====================== ====================== =================================
revision                     setup, most apart      hold, most apart       verdict
============================ ====================== ====================== =================================
A, at 21cbc63                6.2 ps (func slow)     5.9 ps (func slow)     FAIL, 2 checks (hold at slow)
A, at 5faa89e                4.6 ps (shift fast)    1.1 ps (slow)          PASS
B, at 5faa89e                2.4 ps (shift fast)    1.1 ps (slow)          PASS
metal alone, at 5faa89e      0.1 ps                 1.0 ps (slow)          PASS
============================ ====================== ====================== =================================

``make check-views`` passed at 5faa89e (444 s) for all three revisions, and ``make check-views-bad`` (234 s) failed
each of its six spoilt views for its planted reason. These views are the grade's hand-off views of record.

Release
-------

Every step of ``make signoff`` has passed on this build folder: the 13 build steps, the six whole runs as release
runs, every own check, the hand-off views and every bad input. Release 1.6 of the 850 MHz grade is declared on the
design of 21cbc63 with the hand-off views of 5faa89e. Not done in one piece: the run was restarted after its build
phase and finished by its last steps by name, as above.
