Sign-off of the scan enable layouts
===================================

Timing ``scan_en`` in shift (``scan_enable.rst``) moved the slice's layout and so the top's and both revision B
stages. These are the runs that signed the new layouts off.

Build from a clean clone
------------------------

``make signoff THREADS=8`` in a fresh clone of 7df8342 with an empty build folder built both revisions at both
levels in 828 s, every build step passing. Its final DEFs have the same SHA-256 as those of the second attempt in
``scan_enable.rst``, which the partial runs judged. The whole runs of that first pass were refused, because they
were asked for as release and record runs at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record check of a release run compares each main figure with ``runs/signoff.csv`` within 2%, and the new slack
figures are up to 18% away from those of the released layouts, so the record had to be written first.

Record runs
-----------

In that clone the four whole runs then ran one after the other with ``--record`` (10 threads). The first attempt
stopped when the disk filled: the build folders of earlier work had reached the 132 GB that the disk allows, and
every run ended. Scratch folders were removed and the runs started again from the slice. Every one ended in
SIGNOFF PASS, and their figures are committed in ``runs/signoff.csv`` (04b784b).

=============== ================ ============ ============ ========== ========== ===========================
configuration   verdict          setup (ns)   hold (ns)    power (mW) time (s)   not applicable
=============== ================ ============ ============ ========== ========== ===========================
fwe_slice       SIGNOFF PASS, 27 +0.106       +0.011       68.6       671        lock, frozen, antenna,
                                                                                 rebuilt, levels, faults,
                                                                                 record
fwe_top         SIGNOFF PASS, 28 +0.112       +0.022       305.8      1,493      lock, frozen, antenna,
                                                                                 rebuilt, faults, record
fwe_slice_eco   SIGNOFF PASS, 28 +0.106       +0.011       68.6       568        lock, antenna, rebuilt,
                                                                                 levels, faults, record
fwe_top_eco     SIGNOFF PASS, 29 +0.112       +0.022       305.8      1,571      lock, antenna, rebuilt,
                                                                                 faults, record
=============== ================ ============ ============ ========== ========== ===========================

``record`` is not applicable in a run that writes it, and ``lock`` in a clone, which has no locked folder beside it
(``signoff lock`` passes in the checkout). The top's configuration still loads each slice with 68.5 mW, 0.2% under
the new slice's 68.6 mW.

Other figures of the two revision A runs: slice utilization 54.29%, clock skew 21.3 ps, drop 0.29% (VSS); top
18,746 placed cells, clock skew 23.3 ps, drop 0.48%, mutants 30 of 30 and control 17 of 20 (the three survivors
proved equivalent, ``doc/design_review.rst``). Lines from the top's run::

    PASS  slack        36 of 36 items passed, 736 s
    PASS  clocks       16 of 16 items passed, 1017 s
    PASS  constrained  19 of 19 items passed, 1017 s
    PASS  ir           2 of 2 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1404 s
    PASS  routing      6 of 6 items passed, 1484 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fwe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Own checks on the record runs
-----------------------------

Run in the same clone on the record runs of revision A, before revision B's runs ended:

=========================== ======================================================================================
check                       result
=========================== ======================================================================================
check-slice-utilization     PASS, 54.29% (54 within 0.5 points)
check-ir-sum                PASS, at most 0.653% (VSS at ``u_slice2`` and ``u_slice3``: top 0.366%, slice 0.288%)
check-flat-timing           PASS; setup WNS +0.106 ns (func, SS), hold WNS +0.0086 ns (func and shift, FF)
clock-report-flat           PASS; strip registers and slice flops at most 3.7 ps apart at SS and 14.1 ps at FF
=========================== ======================================================================================

Flat hold is 2.3 ps thinner than the slice's own +0.011 ns. The top's and revision B's mutant draws keep the same three control survivors (93, 99, 108).

make signoff in one piece
-------------------------

With the record committed, ``make signoff THREADS=14 SIGNOFF_RUN_FLAGS=--release`` ran once in a fresh clone of
04b784b with an empty build folder, from 16:30 to 17:47 (4,615 s; the layout flow keeps 8 threads, the sign-off
command took 14). It rebuilt both revisions at both levels to the same final DEFs, byte for byte, ran the four whole
runs as release runs, then every own check, the hand-off view checks and every check's bad case, and ended with exit
status 0::

    PASS signoff-whole-fwe_slice 382 s
    PASS signoff-whole-fwe_top 1466 s
    PASS signoff-whole-fwe_slice_eco 408 s
    PASS signoff-whole-fwe_top_eco 1444 s
    ...
    PASS check-views 91 s
    PASS check-bad 123 s
    25 passed, 0 failed

Every release run passed its ``record`` check against the committed figures (the top's: 18 of 18 items) and
reported the same slack, power and drop as the record runs. The own checks of revision B that the record runs had
not reached pass as well: flat timing of revision B (setup +0.106 ns, hold +0.0093 ns), its drop sum (at most
0.653%), and the ECO's cell count (slice 8 added and 1 of 42 spares rewired, top 4 added and 5 of 42 spares
rewired). The top's chains hold 1,787 to 1,788 flops in each slice chain, 1,042 to 1,043 in the top's own clk
chains and 87 on ``csr_clk``.

The hand-off views of both revisions time the top within 11.8 ps of sign-off on setup (revision A, shift, slow;
11.3 ps for revision B) and within 1.3 ps on hold, against 23.5 ps and 5 ps allowed.

Release 1.1
-----------

Release 1.1 was declared at 4e9b865 with the design of 7df8342. Its RTL, constraints, layout flow, ECO patches and
sign-off configurations are those that the release runs above judged at 04b784b. The commits from 7df8342 up to
4e9b865 changed only the mutant proofs' make file and harness, documents, run records and the record's figures. The
RTL is the mended RTL of fdf3d0c, with status bit 7 as a real net since 87c06c8 (``doc/plan.rst``, Changes after the
freeze).

Release 1.0 was the design of 2adfd8c (``make_signoff_1.rst``), with the slice's layout of 13ac676 and the top's of
0a40c6d. Release 1.1 differs from it in two points:

- Since 9df6c61 ``scan_en`` is timed in shift at both levels, and the slice's layout flow buffers its port and
  repairs its hold, which moved the slice's layout and so the top's (``scan_enable.rst``).
- The hand-off view check has a different hold tolerance.
