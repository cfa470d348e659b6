Release 1.6 of the 1 GHz grade
==============================

``make signoff GRADE=1ghz BUILD=build/1ghz THREADS=14 SIGNOFF_RUN_FLAGS=--release`` ran in a fresh clone of 4aa3cfb
with an empty build folder and an empty home, from 21:59 UTC on 2026-12-27. Its 13 build steps passed in 27 minutes,
and its first five whole runs passed as release runs. The sixth, ``fwe_top_1ghz_eco_metal``, ended in an error when
the machine's disk filled (scratch DRC runs and old build folders beside it, since removed), and the own checks that
the run started next read a cell model file cut short by the same fault. The run was stopped there. The failed whole
run was run again by name in the same clone and build folder, and every own check after it, as listed below. The
own checks' results of the first try were discarded.
4aa3cfb holds the design of 21cbc63, the same files as the present commit's.

Netlists and final DEFs
-----------------------

Every netlist and final DEF of the three revisions equals the one of the grade's runs of record in the clean clone
of 2fa1d5e (``runs/signoff_mend.rst``), byte for byte.

============================================ ================================================================ ========
file (under ``build/1ghz``)                  SHA-256                                                          record
============================================ ================================================================ ========
synth/fwe_slice/synth.v                      b8553f4bc65341baf0341407cb6540aa675c932adc30c30d2b00b272f55c426e the same
synth/fwe_top/synth.v                        fab39213d12cf4e64c50b697bc87c50594c71707026df81b1d3c7031a231d42a the same
flow/fwe_slice/6_final.v                     596ec4dd83f6c76c6ec9862621c2d423be979d84a5c4c6023fe8a7e0ce3b1099 the same
flow/fwe_top/6_final.v                       2adea156b47a914cba3bcdff7d111517aeda8c42c6fe782d4a2b25a7349cd3c2 the same
flow/fwe_slice/6_final.def                   d0d5c65bd169460796c7a73897727044dba78eb4a02402e66851210d75e8e4fa the same
flow/fwe_top/6_final.def                     7dd28f151213bfe830f95787333f5e0df89cff24d23a1dfc335be7d579d3929d the same
eco/synth/fwe_slice/revision_b/synth.v       87134c250c47bde322c2a989101ec6651973ec635377df1f86c4e9995bf2b84f the same
eco/synth/fwe_top/revision_b/synth.v         d3c0643a1e4a0ae9fa522da7530bcc3cd9dae2d0b0dfd0df052c231958f2bca5 the same
eco/flow/fwe_slice/7_eco.v                   944a983ca1cfa3ef3e0941504f747003cd9822892d33e77f6ae1dbd11d5ad6a8 the same
eco/flow/fwe_top/7_eco.v                     2c3f83816df8c668a50c7c1de489f50b3111908f2e4d5d4cfe5103ddae1bace9 the same
eco/flow/fwe_slice/7_eco.def                 d24233baa0fd9894634c113d210de2483cf74a571698a52e66cadfb42daa67fa the same
eco/flow/fwe_top/7_eco.def                   4fdb3e437e58d4dc93d310866e325a80a64707596f0667f681c12d96239ef65e the same
eco_metal/flow/fwe_slice/7_metal.v           a66134d23fbbf9afbf79bdbf94c7bf8a0975616064d4b81149bd10422b607d2c the same
eco_metal/flow/fwe_top/7_metal.v             80a01b3a75a282afef9faecf00b16129ebcf64f2a80b62428299701b2ebae398 the same
eco_metal/flow/fwe_slice/7_metal.def         9f80902e12603d7c70679acf12e2ff840bdc566afe806c451791670fe110ea45 the same
eco_metal/flow/fwe_top/7_metal.def           6fe38e0a19463cfb6d597f579c55b9bcc491aef0251a5fd83d80dd2b62946ce2 the same
============================================ ================================================================ ========

Whole runs
----------

============================ ============================================ ============ ============ ========
configuration                verdict                                      setup (ns)   hold (ns)    time (s)
============================ ============================================ ============ ============ ========
fwe_slice_1ghz               SIGNOFF PASS (release run), 28 checks        +0.0409      +0.0087      1,107
fwe_top_1ghz                 SIGNOFF PASS (release run), 29 checks        +0.0500      +0.0179      2,917
fwe_slice_1ghz_eco           SIGNOFF PASS (release run), 29 checks        +0.0419      +0.0087      874
fwe_top_1ghz_eco             SIGNOFF PASS (release run), 30 checks        +0.0500      +0.0179      3,092
fwe_slice_1ghz_eco_metal     SIGNOFF PASS (release run), 29 checks        +0.0409      +0.0087      902
fwe_top_1ghz_eco_metal       SIGNOFF PASS (release run, second try), 30   +0.0500      +0.0179      3,291
============================ ============================================ ============ ============ ========

Each release run compared its figures with ``runs/signoff.csv`` and allowed no open item. With the locked testbench
alone the top's mutant check caught 30 of 30 on revision A (mutant 9 included, which the locked bench misses at
850 MHz) and 29 of 30 on revision B (mutant 9 surviving); control 17 of 20 (85%), survivors 93, 107 and 109, which
``doc/design_review.rst`` proves equivalent.

The first try of ``fwe_top_1ghz_eco_metal`` ended so::

    ERROR drc          2 of 3 items passed, 953 s
    ...
      File "/opt/signoff/signoff/checks/timing.py", line 334, in slack

Own checks
----------

Run by name in the same clone (4 threads, beside the second try of the metal-only top), after the cell model file,
which the first own checks had written on the full disk, was removed so that make wrote it again.

=========================================== ==============================================================
check                                       result
=========================================== ==============================================================
flat timing, revision A                     setup +0.0512 ns, hold +0.0087 ns in func; +0.244 and +0.0087 ns
                                            in shift
flat timing, revision B                     setup +0.0509 ns, hold +0.0087 ns
flat timing, revision B in metal alone      setup +0.0498 ns, hold +0.0087 ns
clock offsets, top's final stage            11.9 ps (SS), 5.1 ps (FF), against 30 ps
clock offsets, flat (A, B, metal alone)     11.9 ps (SS), 3.6, 3.6 and 3.6 ps (FF)
drop sum (A, B, metal alone)                at most 0.757% in each (VSS at ``u_slice2`` and ``u_slice3``)
``op_mask`` channel (revision B)            118.7 to 205.1 ps, +463.6 ps on the worst flat path through the
                                            pins (``u_slice1/op_mask[4]``)
revision B cells                            slice 14 added, 3 removed, 1 of 42 spares rewired; top 2 added,
                                            5 of 60 spares rewired
metal alone cells                           0 added or moved; slice 22 of 42 spares and 18 other cells
                                            rewired, top 7 of 60 spares and 2 other cells
SLVT share, utilization                     slice 4.76%, top 9.61%; slice 53.87%
scan shift, reset from unknown, floorplan   pass at both levels
hand-off views (A, B, M)                    pass (424 s); setup within 2.9 ps and hold within 1.8 ps of
                                            sign-off in every revision (20.0 ps and 5.0 ps allowed)
bad inputs                                  every check failed on its bad input (``check-bad``, 322 s,
                                            after the views)
=========================================== ==============================================================

Hand-off views
--------------

The views were written after the clone had been moved to d468cf1, whose view writer (5faa89e) gives each level's SPEF
view from its own whole sign-off run, as in the 850 MHz grade's release (``make_signoff_6.rst``). Between 4aa3cfb and
d468cf1 only the view writer, documents and records changed. ``make check-views`` passed for all three revisions, with
the top timed on its views within 2.9 ps of setup (shift, fast) and 1.8 ps of hold (slow) of sign-off. Release 1.5's
views, from the router's extraction, came within 17.0 and 3.4 ps.

Release
-------

Every step of ``make signoff GRADE=1ghz`` has now passed on this build folder: the 13 build steps, the six whole runs
as release runs, every own check, the hand-off views and every bad input. Release 1.6 of the 1 GHz grade is declared
on the design of 21cbc63 (run at 4aa3cfb) with the hand-off views of d468cf1. Not done in one piece: the run was
stopped after a whole run failed on the full disk, and that run and every step after it were run by name, as above.
These views are the grade's hand-off views of record.

Not run
-------

* The run was made once, and its steps after the failure by name.
