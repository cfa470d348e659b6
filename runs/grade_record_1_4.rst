Record runs of the 1 GHz grade for release 1.4
==============================================

The grade's top was placed again with its decode set (1c14203), its slice is signed off with the 500 ps ``op_mask``
budget and the minimums of the channels at FF (83cfc95, 6e5d58e), and its revision B comes in metal alone as well
(``fwe_slice_1ghz_eco_metal``, ``fwe_top_1ghz_eco_metal``). Each configuration whose figures moved was run whole with
``--record`` in a clean clone with an empty build folder, at ``THREADS=8``, and its figures were copied into
``runs/signoff.csv`` (69a2ec8 and the commit that adds this record). These are record runs, not release runs.
``make signoff GRADE=1ghz`` then ran in one piece with ``--release`` from a clean clone of 95dad56, built the same
files and gave the same figures (``make_signoff_grade_4.rst``).

Runs
----

* ``/var/cache/grade-pre``, a clone of b18893d: ``make signoff GRADE=1ghz THREADS=8 SIGNOFF_RUN_FLAGS=--record``,
  which built revisions A and B at both levels, ran their whole runs and the own checks. The whole run of
  ``fwe_top_1ghz_eco`` was killed by the kernel's out-of-memory handler 1,158 s in, while two other top runs and a
  layout build shared the machine, and was run again alone in the same folder with ``make
  signoff-whole-fwe_top_1ghz_eco SIGNOFF_RUN_FLAGS=--record``.
* ``/var/cache/grade-pre-m``, a clone of 6e5d58e: the build targets of ``make signoff GRADE=1ghz`` (revisions A, B
  and B in metal alone at both levels), then ``make signoff-whole-fwe_slice_1ghz_eco_metal`` and
  ``signoff-whole-fwe_top_1ghz_eco_metal`` with ``--record``, the metal-only own checks and ``make check-views-M``.

The commits between b18893d and 6e5d58e change the grade slice's minimums in sign-off and the make files of the
metal-only stage, neither of which the layouts read, and both clones built the same files.

======================== ================ ============ ============ ========== ======== ==========
configuration            verdict          setup (ns)   hold (ns)    power (mW) time (s) clone
======================== ================ ============ ============ ========== ======== ==========
fwe_slice_1ghz           SIGNOFF PASS, 27 +0.041       +0.0087      74.20      820      b18893d
fwe_top_1ghz             SIGNOFF PASS, 28 +0.0507      +0.0167      332.11     2,868    b18893d
fwe_slice_1ghz_eco       SIGNOFF PASS, 28 +0.042       +0.0087      74.20      1,095    b18893d
fwe_top_1ghz_eco         SIGNOFF PASS, 29 +0.0507      +0.0167      332.11     2,281    b18893d
fwe_slice_1ghz_eco_metal SIGNOFF PASS, 28 +0.041       +0.0087      74.20      1,156    6e5d58e
fwe_top_1ghz_eco_metal   SIGNOFF PASS, 29 +0.0507      +0.0167      332.11     2,183    6e5d58e
======================== ================ ============ ============ ========== ======== ==========

Every run passed its bench, coverage, gate-level simulation, equivalence and mutant checks, with mutants caught at
100% (control mutants 85% at the top, 100% in the slice), as in release 1.2. Lock and record are not applicable in a
clone with ``--record``. The top's figures in ``runs/signoff.csv`` moved
beyond the record check's tolerance only in counts: 15 exceptions against 14 (the ``op_mask`` bound), and 1,752
excepted endpoints. The top's setup slack rose from +0.0462 ns to +0.0507 ns.

Files
-----

============================================ ======== ===========================================
file (under ``build/1ghz``)                  SHA-256  against release 1.2
============================================ ======== ===========================================
``synth/fwe_slice/synth.v``                  b8553f4b the same
``synth/fwe_top/synth.v``                    0298f352 the same
``flow/fwe_slice/6_final.v``                 596ec4dd the same
``flow/fwe_slice/6_final.def``               d0d5c65b the same
``eco/flow/fwe_slice/7_eco.v``               944a983c the same
``eco/flow/fwe_slice/7_eco.def``             d24233ba the same
``flow/fwe_top/6_final.v``                   66f2ee27 new (9f85c05c in release 1.2's build)
``flow/fwe_top/6_final.def``                 996c8fa6 new (f89f4cd6)
``eco/flow/fwe_top/7_eco.v``                 5b3b21c7 new (f693c4b2)
``eco/flow/fwe_top/7_eco.def``               40e0c497 new (92e91f20)
``eco_metal/flow/fwe_slice/7_metal.v``       a66134d2 new configuration
``eco_metal/flow/fwe_slice/7_metal.def``     9f80902e new configuration
``eco_metal/flow/fwe_top/7_metal.v``         ee266d3a new configuration
``eco_metal/flow/fwe_top/7_metal.def``       0ef98316 new configuration
============================================ ======== ===========================================

Both clones gave the same SHA-256 for every file they both built. The metal-only slice's DEF is also the one that
its attempts built at four threads (``runs/eco_metal_grade_slice.rst``).

Own checks
----------

====================================== ====== =================================================================
check                                  result figures
====================================== ====== =================================================================
``check-flat-timing`` (A)              pass   +0.0031 ns setup (``wk1_seq[4]``, a top output, func SS),
                                              +0.0087 ns hold; far-slice boundary paths +0.107 ns
                                              (``u_slice2``) and +0.121 ns (``u_slice3``)
``check-flat-timing-eco-metal``        pass   +0.0031 ns setup, +0.0087 ns hold
``clock-report-flat`` (A, M)           pass   15.6 ps (SS) and 2.1 ps (FF) against 30 ps
``check-ir-sum`` (A, M)                pass   0.757% at most (VSS at ``u_slice2`` and ``u_slice3``) against 3%
``check-eco-cells`` (B)                pass   slice 14 added, top 1 added (an XOR2), none moved
``check-eco-metal-cells``              pass   0 added or moved; slice 22 of 42 spares, top 7 of 60
``eco-metal-checks``                   pass   scan shift (4 and 20 chains), reset from unknown on both netlists
``check-slvt-share-fwe_top``           pass   7.34% against 25%
``check-slice-utilization``            pass   53.87%
``make op-mask-channel`` (M)           pass   118.5 to 283.9 ps of channel, 216.1 ps of room at the least,
                                              +345.5 ps on the worst flat path through the pins
``make channel-budgets`` (A, M)        done   ``doc/integration.rst``, 1 GHz grade
``check-views-M``                      pass   setup within 16.9 ps (shift, slow) of sign-off against 20 ps,
                                              hold within 3.4 ps against 5 ps
====================================== ====== =================================================================

``check-ir-sum-eco`` and ``check-views`` failed in the first clone because the killed run of ``fwe_top_1ghz_eco``
had left no report (revision A's views passed). After the run was made again, these passed in the same folder:

====================================== ====== =================================================================
check                                  result figures
====================================== ====== =================================================================
``check-ir-sum-eco``                   pass   0.757% at most
``check-views-B``                      pass   setup within 17.0 ps (shift, slow) of sign-off, hold within 3.4 ps
``make op-mask-channel`` (B)           pass   125.7 to 289.8 ps, +391.4 ps on the worst flat path
``check-flat-timing-eco``              pass   +0.0061 ns setup, +0.0087 ns hold
``clock-report-flat-eco``              pass   15.6 ps (SS) and 2.0 ps (FF)
====================================== ====== =================================================================

``check-bad`` passed in the first clone (150 s), with every own check failing its bad input, the ``op_mask`` channel
among them.

Not run
-------

* ``make signoff GRADE=1ghz`` in one piece with ``--release`` was not run in these clones; it ran later from a clean
  clone of 95dad56 (``make_signoff_grade_4.rst``).
* Further DRC seeds of the grade's top on its new placement: its record run and seeds 2 and 3 drew 667 of 1,536
  windows, all clean (``drc_windows.rst``).
