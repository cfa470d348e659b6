make signoff in one piece
=========================

We ran ``make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release`` once, in a fresh clone of commit 2adfd8c with an empty
build folder (``/var/cache/signoff-clone``), from 10:23 to 12:11 (6,476 s). It built both revisions at both levels
to GDS, ran the four whole sign-off runs one after the other as release runs, then the project's own checks, the
hand-off view checks and every check's bad case, and ended with exit status 0.

The layouts it built are the ones the run records describe, byte for byte: the final DEFs of the slice
(``signoff_slice_5.rst``), the top (``signoff_top_4.rst``) and both revision B stages (``eco_b2.rst``) have the same
SHA-256 as those of the runs of record.

Build
-----

::

    PASS synth-fwe_slice 5 s
    PASS flow-fwe_slice-final 35 s
    PASS flow-gds-fwe_slice 40 s
    PASS flow-fwe_slice-views 7 s
    PASS synth-fwe_top 2 s
    PASS flow-fwe_top-final 37 s
    PASS flow-gds-fwe_top 155 s
    PASS eco-gds-fwe_slice 97 s
    PASS eco-views 10 s
    PASS eco-gds-fwe_top 227 s
    10 passed, 0 failed

Whole runs
----------

Every run is a release run (``--release``), which allows no open item. ``lock`` is not applicable in a clone, since
the locked limits are compared from the project's own checkout (``signoff lock``: LOCK PASS). The ``record`` check
compared every main figure with ``runs/signoff.csv`` and passed.

=============== ================ ============ ============ ========== ========== ===========================
configuration   verdict          setup (ns)   hold (ns)    power (mW) time (s)   not applicable
=============== ================ ============ ============ ========== ========== ===========================
fwe_slice       SIGNOFF PASS, 28 +0.101       +0.012       68.5       787        lock, frozen, antenna,
                                                                                 rebuilt, levels, faults
fwe_top         SIGNOFF PASS, 29 +0.137       +0.022       305.8      1,861      lock, frozen, antenna,
                                                                                 rebuilt, faults
fwe_slice_eco   SIGNOFF PASS, 29 +0.101       +0.012       68.5       710        lock, antenna, rebuilt,
                                                                                 levels, faults
fwe_top_eco     SIGNOFF PASS, 30 +0.138       +0.022       305.8      2,021      lock, antenna, rebuilt,
                                                                                 faults
=============== ================ ============ ============ ========== ========== ===========================

Lines from the top's run::

    PASS  slack        36 of 36 items passed, 838 s
    PASS  ir           2 of 2 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 1678 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fwe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and from revision B's top::

    PASS  frozen       2 of 2 items passed, 271 s
    SIGNOFF PASS fwe_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Own checks
----------

=============================== ====== ====================================================================
check                           result figure
=============================== ====== ====================================================================
scan shift, slice and top       pass   4 chains of the slice, 20 of the top with its slices
reset from unknown              pass   RTL and final netlists of both levels
flat timing, revision A         pass   setup +0.101 ns (func, SS), hold +0.012 ns (FF), 4 slice copies
flat timing, revision B         pass   the same worst figures
clock offset, top stage         pass   slices' flops 15.9 to 17.5 ps ahead of the strip at SS (limit 30)
clock offset, flat              pass   within 5.8 ps at both corners
drop sum, both revisions        pass   at most 0.686% (top 0.351% + slice 0.335%) against 3%
SLVT share                      pass   0% at both levels
slice utilization               pass   54.3%
floorplan, both levels          pass   channels 12.0 and 11.98 um
ECO cells                       pass   slice 9 added, 1 of 42 spares rewired (limit 200); top 4 added,
                                       5 of 42 spares rewired (limit 50)
revision B scan and reset       pass   ``eco-checks``
hand-off views                  pass   LEF, netlists, Liberty, SPEF, SDC and GDS of both revisions; top
                                       timing within 9.8 ps (A) and 11.7 ps (B) of sign-off (23.5 allowed)
bad cases                       pass   every own check fails on its planted input
=============================== ====== ====================================================================

Not checked
-----------

- The DRC deck ran on the windows that the command draws (45 of 225 in the slice, 308 of 1,536 at the top).
- The kit has no antenna rules and no LVS deck, so ``antenna`` is not applicable and ``lvs`` traces metal to the
  cells' pins.
- Commits after 2adfd8c change tests, make files and documents only. Among them is a bench case for mutant 104
  (2badc41), so the bench of the release differs from the one these runs read; the bench, coverage and mutant checks
  were run again at that commit (``signoff_bench_head.rst``).
