Release 1.4 of the 1 GHz grade: make signoff GRADE=1ghz in one piece
=====================================================================

``make signoff GRADE=1ghz THREADS=8 SIGNOFF_RUN_FLAGS=--release`` ran in a fresh clone of 95dad56 with an empty build
folder and an empty home, from 13:20 UTC on 2026-12-26, and passed its 13 build steps (849 s) and all 34 steps
(7,776 s) in 8,625 s. It built revision A, the placement-frozen revision B and revision B in metal alone at both
levels to GDS, ran the six whole sign-off runs as release runs one at a time, then every own check, the hand-off
views of all three revisions and their checks, and every bad input. drc-only seed runs of the metal-only slices, with
4 threads and one at a time, shared the machine (``drc_windows.rst``).

What 95dad56 adds to release 1.2 in the grade: the slice signed off with the 500 ps ``op_mask`` budget and the
minimums of its channels at FF, the top placed again with its decode set and the ``op_mask`` wires held to 470 ps in
its flow and sign-off, revision B in metal alone at both levels, and the ``op_mask`` channel among the own checks
(``doc/plan.rst``, Slice budgets and the grade's metal-only revision). The 850 MHz half of release 1.4 ran at 041a1d9
(``make_signoff_4.rst``); the commits between 041a1d9 and 95dad56 change the grade's slice minimums (its SDC and three
configurations), documents and run records, among them the grade's rows of ``signoff.csv``; no 850 MHz input and no
850 MHz row of ``signoff.csv`` changed.

Netlists and final DEFs
-----------------------

The slice's files equal release 1.2's, byte for byte, compared with release 1.2's build of the grade (its DEFs are
listed in ``make_signoff_grade.rst``). The top was placed again, so its files are new; each equals the file that the
record clones built (``grade_record_1_4.rst``), and revision B in metal alone is new in release 1.4 at both levels.

============================================ ================================================================ ===========
file (under ``build/1ghz``)                  SHA-256                                                          release 1.2
============================================ ================================================================ ===========
synth/fwe_slice/synth.v                      b8553f4bc65341baf0341407cb6540aa675c932adc30c30d2b00b272f55c426e the same
synth/fwe_top/synth.v                        0298f3527daf7e59221210a066d4eaa95ff6bbf3a3bb438f83c49f8b59e973f1 the same
flow/fwe_slice/6_final.v                     596ec4dd83f6c76c6ec9862621c2d423be979d84a5c4c6023fe8a7e0ce3b1099 the same
flow/fwe_top/6_final.v                       66f2ee27da41efab4f24a26a97b36fa8f82af9eee4db1027415c6c5d6816a59a new
flow/fwe_slice/6_final.def                   d0d5c65bd169460796c7a73897727044dba78eb4a02402e66851210d75e8e4fa the same
flow/fwe_top/6_final.def                     996c8fa6f08ed95dd52ad25e769c167f8aa73e3da681465541a807acedee5467 new
eco/synth/fwe_slice/revision_b/synth.v       87134c250c47bde322c2a989101ec6651973ec635377df1f86c4e9995bf2b84f the same
eco/synth/fwe_top/revision_b/synth.v         cfd9125fe6477099775c7ce20a3117069c517109cdd9d321da8c2859103d3629 the same
eco/flow/fwe_slice/7_eco.v                   944a983ca1cfa3ef3e0941504f747003cd9822892d33e77f6ae1dbd11d5ad6a8 the same
eco/flow/fwe_top/7_eco.v                     5b3b21c7cd643f2d30fd425f819f6b82bacf7bcfe8b52616b96110f7549586cf new
eco/flow/fwe_slice/7_eco.def                 d24233baa0fd9894634c113d210de2483cf74a571698a52e66cadfb42daa67fa the same
eco/flow/fwe_top/7_eco.def                   40e0c497ebfd5ea41bf156c1818df22848018a8b637bc2876bed6c207b955ff7 new
eco_metal/flow/fwe_slice/7_metal.v           a66134d23fbbf9afbf79bdbf94c7bf8a0975616064d4b81149bd10422b607d2c new
eco_metal/flow/fwe_top/7_metal.v             ee266d3acd11d0a8a71a5e94431437e1012ef7854f405caa485d33c6f469563a new
eco_metal/flow/fwe_slice/7_metal.def         9f80902e12603d7c70679acf12e2ff840bdc566afe806c451791670fe110ea45 new
eco_metal/flow/fwe_top/7_metal.def           0ef983162d6e2ce9d0e7f0029e40e153a3aa1c2159f236d6f4355b4a0f541563 new
============================================ ================================================================ ===========

The top's synthesized netlists of both revisions are release 1.2's: the top was placed again, not synthesized again.

Whole runs
----------

========================= ================ ============ ============ ========== ======== ==================================
configuration             verdict          setup (ns)   hold (ns)    power (mW) time (s) not applicable
========================= ================ ============ ============ ========== ======== ==================================
fwe_slice_1ghz            SIGNOFF PASS, 28 +0.0409      +0.0087      74.2       598      lock, frozen, antenna, rebuilt,
                                                                                         levels, faults
fwe_top_1ghz              SIGNOFF PASS, 29 +0.0507      +0.0167      332.1      1,710    lock, frozen, antenna, rebuilt,
                                                                                         faults
fwe_slice_1ghz_eco        SIGNOFF PASS, 29 +0.0419      +0.0087      74.2       646      lock, antenna, rebuilt, levels,
                                                                                         faults
fwe_top_1ghz_eco          SIGNOFF PASS, 30 +0.0507      +0.0167      332.1      1,784    lock, antenna, rebuilt, faults
fwe_slice_1ghz_eco_metal  SIGNOFF PASS, 29 +0.0409      +0.0087      74.2       706      lock, antenna, rebuilt, levels,
                                                                                         faults
fwe_top_1ghz_eco_metal    SIGNOFF PASS, 30 +0.0507      +0.0167      332.1      1,725    lock, antenna, rebuilt, faults
========================= ================ ============ ============ ========== ======== ==================================

The last lines of the six logs::

    SIGNOFF PASS fwe_slice_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fwe_top_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS fwe_slice_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fwe_top_1ghz_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS fwe_slice_1ghz_eco_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fwe_top_1ghz_eco_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

and, from the metal-only top's log, the checks that judge the change::

    PASS  equiv        6 of 6 items passed, 77 s
    PASS  frozen       12 of 12 items passed, 267 s
    PASS  slack        36 of 36 items passed, 941 s
    PASS  drc          3 of 3 items passed, 1714 s
    PASS  record       18 of 18 items passed, 0 s

Each report says ``release: true``. Each run's record check compared its figures with ``signoff.csv`` and passed;
every figure is that of the record runs (``grade_record_1_4.rst``). Mutants were caught at 100% at both levels
(control mutants 100% in the slice, 85% at the top), drc found no violation in the whole runs' windows, and the
frozen checks of both forms of revision B passed, the metal-only top with 0 cells added, removed, resized or moved.
Lock is not applicable in a clone; ``signoff lock`` passes in the checkout.

Own checks
----------

=========================================== ==============================================================
check                                       result
=========================================== ==============================================================
flat timing, revision A                     setup +0.0031 ns, hold +0.0087 ns (func and shift, SS and FF)
flat timing, revision B                     setup +0.0061 ns, hold +0.0087 ns
flat timing, revision B in metal alone      setup +0.0031 ns, hold +0.0087 ns
clock offsets, top's final stage            20.2 ps (SS), 6.1 ps (FF), against 30 ps
clock offsets, flat (A, B, metal alone)     15.6 ps (SS), 2.1, 2.0 and 2.0 ps (FF) in each
drop sum (A, B, metal alone)                at most 0.757% in each (VSS at ``u_slice3``)
``op_mask`` channel (revision B)            125.7 to 289.8 ps against 500 ps, +391.4 ps on the worst flat
                                            path through the pins (``u_slice2/op_mask[7]``)
revision B cells                            slice 14 added, 3 removed, 1 spare rewired; top 1 added,
                                            5 spares rewired
metal alone cells                           0 added or moved; slice 22 of 42 spares and 18 other cells
                                            rewired, top 7 of 60 spares and 2 other cells
SLVT share, utilization                     slice 4.76%, top 7.34%; slice 53.87%
scan shift, reset from unknown              pass on all three revisions' netlists
hand-off views (A, B, M)                    pass; setup within 17.0 ps and hold within 3.4 ps of sign-off
                                            (20.0 ps and 5.0 ps allowed)
bad inputs                                  every check failed on its bad input (``check-bad``)
=========================================== ==============================================================

The flat setup margin of +3.1 ps is the path to the top output ``wk1_seq[4]`` at SS, as in the record runs: it
passes, but thinly. These views are the grade's hand-off views of record for release 1.4 (``doc/integration.rst``).

Not run
-------

* The run was made once. Its figures were compared with the record runs and ``signoff.csv``, not with a second
  release run.
* The hand-off views were checked by ``make check-views`` in the clone and are not committed.
