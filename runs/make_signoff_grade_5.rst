Release 1.5 of the 1 GHz grade: make signoff GRADE=1ghz in one piece
=====================================================================

``make signoff GRADE=1ghz THREADS=8 SIGNOFF_RUN_FLAGS=--release`` ran in a fresh clone of 102f639 with an empty build
folder and an empty home, from 18:46 UTC on 2026-12-26, and passed its 13 build steps and all 34 steps in 7,579 s.
It built revision A, the placement-frozen revision B and revision B in metal alone at both levels to GDS, ran the
six whole sign-off runs as release runs one at a time, then every own check, the hand-off views of all three
revisions and their checks, and every bad input. The three slice runs of ``grade_budgets_1_5.rst`` (2 threads each)
and one CI run shared the machine for part of it.

What 102f639 adds to release 1.4 in the grade: the slice's sign-off budgets from the channels of the grade's own top
(``op_kind`` 420 ps, ``wk_seq`` 420, ``op_offset`` 570, ``wk_reason`` 400, ``op_cond`` 280, ``rst_n`` 210 and
``wk_waiter`` 440) in its SDC and its three sign-off configurations, with synthesis and layout kept on the budgets
that the layouts were closed with (``grade_budgets_1_5.rst``).

Netlists and final DEFs
-----------------------

Every file equals release 1.4's, byte for byte, compared with release 1.4's grade run (the clean clone of 95dad56,
``make_signoff_grade_4.rst``), so the new budgets reached no layout.

============================================ ================================================================ ===========
file (under ``build/1ghz``)                  SHA-256                                                          release 1.4
============================================ ================================================================ ===========
synth/fwe_slice/synth.v                      b8553f4bc65341baf0341407cb6540aa675c932adc30c30d2b00b272f55c426e the same
synth/fwe_top/synth.v                        0298f3527daf7e59221210a066d4eaa95ff6bbf3a3bb438f83c49f8b59e973f1 the same
flow/fwe_slice/6_final.v                     596ec4dd83f6c76c6ec9862621c2d423be979d84a5c4c6023fe8a7e0ce3b1099 the same
flow/fwe_top/6_final.v                       66f2ee27da41efab4f24a26a97b36fa8f82af9eee4db1027415c6c5d6816a59a the same
flow/fwe_slice/6_final.def                   d0d5c65bd169460796c7a73897727044dba78eb4a02402e66851210d75e8e4fa the same
flow/fwe_top/6_final.def                     996c8fa6f08ed95dd52ad25e769c167f8aa73e3da681465541a807acedee5467 the same
eco/synth/fwe_slice/revision_b/synth.v       87134c250c47bde322c2a989101ec6651973ec635377df1f86c4e9995bf2b84f the same
eco/synth/fwe_top/revision_b/synth.v         cfd9125fe6477099775c7ce20a3117069c517109cdd9d321da8c2859103d3629 the same
eco/flow/fwe_slice/7_eco.v                   944a983ca1cfa3ef3e0941504f747003cd9822892d33e77f6ae1dbd11d5ad6a8 the same
eco/flow/fwe_top/7_eco.v                     5b3b21c7cd643f2d30fd425f819f6b82bacf7bcfe8b52616b96110f7549586cf the same
eco/flow/fwe_slice/7_eco.def                 d24233baa0fd9894634c113d210de2483cf74a571698a52e66cadfb42daa67fa the same
eco/flow/fwe_top/7_eco.def                   40e0c497ebfd5ea41bf156c1818df22848018a8b637bc2876bed6c207b955ff7 the same
eco_metal/flow/fwe_slice/7_metal.v           a66134d23fbbf9afbf79bdbf94c7bf8a0975616064d4b81149bd10422b607d2c the same
eco_metal/flow/fwe_top/7_metal.v             ee266d3acd11d0a8a71a5e94431437e1012ef7854f405caa485d33c6f469563a the same
eco_metal/flow/fwe_slice/7_metal.def         9f80902e12603d7c70679acf12e2ff840bdc566afe806c451791670fe110ea45 the same
eco_metal/flow/fwe_top/7_metal.def           0ef983162d6e2ce9d0e7f0029e40e153a3aa1c2159f236d6f4355b4a0f541563 the same
============================================ ================================================================ ===========

The slice's hand-off SDC of each revision now carries the new budgets (``set_input_delay 420.000000 ... -max`` on
``op_kind[0]``, 330 in release 1.4).

Whole runs
----------

========================= ================ ============ ============ ========== ======== ==================================
configuration             verdict          setup (ns)   hold (ns)    power (mW) time (s) not applicable
========================= ================ ============ ============ ========== ======== ==================================
fwe_slice_1ghz            SIGNOFF PASS, 28 +0.0409      +0.0087      74.2       540      lock, frozen, antenna, rebuilt,
                                                                                         levels, faults
fwe_top_1ghz              SIGNOFF PASS, 29 +0.0507      +0.0167      332.1      1,532    lock, frozen, antenna, rebuilt,
                                                                                         faults
fwe_slice_1ghz_eco        SIGNOFF PASS, 29 +0.0419      +0.0087      74.2       555      lock, antenna, rebuilt, levels,
                                                                                         faults
fwe_top_1ghz_eco          SIGNOFF PASS, 30 +0.0507      +0.0167      332.1      1,556    lock, antenna, rebuilt, faults
fwe_slice_1ghz_eco_metal  SIGNOFF PASS, 29 +0.0409      +0.0087      74.2       529      lock, antenna, rebuilt, levels,
                                                                                         faults
fwe_top_1ghz_eco_metal    SIGNOFF PASS, 30 +0.0507      +0.0167      332.1      1,478    lock, antenna, rebuilt, faults
========================= ================ ============ ============ ========== ======== ==================================

The last lines of the six logs::

    SIGNOFF PASS fwe_slice_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fwe_top_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS fwe_slice_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fwe_top_1ghz_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS fwe_slice_1ghz_eco_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fwe_top_1ghz_eco_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

Each report says ``release: true``, and each run's record check passed against ``signoff.csv``. Of the 89 to 102
figures in each report, only the RTL simulation's run time differs from release 1.4's, and the per-port slacks of the three slice runs equal those of ``grade_budgets_1_5.rst`` on every port
at both corners. The tops read the slice's Liberty views and abstract, which the layout flow writes and which are
release 1.4's byte for byte, so their figures could not move, and they passed with the slices' new reports. Lock is not applicable in a clone.

Own checks
----------

Every own check gave release 1.4's figure.

=========================================== ==============================================================
check                                       result
=========================================== ==============================================================
flat timing, revision A                     setup +0.0031 ns, hold +0.0087 ns (func and shift, SS and FF)
flat timing, revision B                     setup +0.0061 ns, hold +0.0087 ns
flat timing, revision B in metal alone      setup +0.0031 ns, hold +0.0087 ns
clock offsets, top's final stage            20.2 ps (SS), 6.1 ps (FF), against 30 ps
clock offsets, flat (A, B, metal alone)     15.6 ps (SS), 2.1, 2.0 and 2.0 ps (FF)
drop sum (A, B, metal alone)                at most 0.757% in each (VSS at ``u_slice2`` and ``u_slice3``)
``op_mask`` channel (revision B)            125.7 to 289.8 ps against 500 ps, +391.4 ps on the worst flat
                                            path through the pins (``u_slice2/op_mask[7]``)
revision B cells                            slice 14 added, 3 removed, 1 spare rewired; top 1 added,
                                            5 spares rewired
metal alone cells                           0 added or moved; slice 22 of 42 spares and 18 other cells
                                            rewired, top 7 of 60 spares and 2 other cells
SLVT share, utilization                     slice 4.76%, top 7.34%; slice 53.87%
hand-off views (A, B, M)                    pass; setup within 17.0 ps and hold within 3.4 ps of sign-off
                                            (20.0 ps and 5.0 ps allowed)
bad inputs                                  every check failed on its bad input (``check-bad``)
=========================================== ==============================================================

These views are the grade's hand-off views of record for release 1.5 (``doc/integration.rst``).

The 850 MHz grade
-----------------

Release 1.4's ``make signoff`` at 041a1d9 (``make_signoff_4.rst``) stands for the 850 MHz grade, because no input
of its build or sign-off changed since. Outside ``doc/``, ``runs/`` and the README, ``git diff --stat 041a1d9 102f639``
lists only::

    constraints/fwe_slice_1ghz_func.sdc
    eco/README.rst
    signoff/fwe_slice_1ghz.toml
    signoff/fwe_slice_1ghz_eco.toml
    signoff/fwe_slice_1ghz_eco_metal.toml

The grade's files are read only with ``GRADE=1ghz``, and ``eco/README.rst`` is the ECO's notes, which no make rule
reads. In ``runs/``, ``signoff.csv`` changed only in rows of the grade's tops and of ``fwe_slice_1ghz_eco``.

Not run
-------

* The run was made once. Its figures were compared with release 1.4's run and ``signoff.csv``, not with a second
  release run.
* The 850 MHz ``make signoff`` was not run again.
* The hand-off views were checked by ``make check-views`` in the clone and are not committed.
