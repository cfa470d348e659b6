Release 1.4 at 850 MHz: make signoff in one piece
=================================================

``make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release`` ran in a fresh clone of 041a1d9 with an empty build folder
and an empty home, and passed its 13 build steps and all 34 steps in 11,273 s. It built revision A, the placement-frozen revision B and
revision B in metal alone at both levels to GDS, ran the six whole sign-off runs as release runs one at a time, then
every own check, the hand-off views of all three revisions and their checks, and every bad input. The grade's record
runs and drc seeds shared the machine for most of it, so the whole runs took about twice their time alone.

What 041a1d9 adds to release 1.3 at 850 MHz is sign-off against each slice port's measured channel: each port's
budget and minimum in ``constraints/fwe_slice_func.sdc`` and the three slice configurations, read by sign-off, the
hand-off views and the own checks, while synthesis and layout keep the budgets that release 1.3 was closed with
(``SDC_FLOW_BUDGETS``, ``runs/channels_1_4.rst``), and the ``op_mask`` channel among the own checks.

Netlists and final DEFs
-----------------------

Every netlist and final DEF equals release 1.3's (``make_signoff_3.rst``, the files of its clean clone of c05bc89),
byte for byte.

============================================ ================================================================
file (under ``build``)                       SHA-256, the same as release 1.3's
============================================ ================================================================
synth/fwe_slice/synth.v                      450030d6ddcbc917807189cbc29c06d66b8caa6e60570cd02356890a3abf45ee
synth/fwe_top/synth.v                        24eb4dc340931dabe934b94ad99547878f0154a313d5342e7ada110d51845262
flow/fwe_slice/6_final.v                     79be5cd737fecf76710ade1deeae3b76c00a56f5fb239b5d34a6b7822dee2827
flow/fwe_top/6_final.v                       6568f7096d85cdab4e1b7ec9dc5eccb63e5e41c96ee12344d1a2689a61f44ecd
flow/fwe_slice/6_final.def                   3b132b7c46b5ed59813c77000020757f15c30f5c0746b8ea436cdc7ce6e905bd
flow/fwe_top/6_final.def                     c66f2f77b262d1f9e615352c331efc16d4b0e3d47c4e57added113323c374584
eco/synth/fwe_slice/revision_b/synth.v       e075f23ef4af33c6229a994df6f6be788b7be61a72c4278e47aa6bf2aae34b8b
eco/synth/fwe_top/revision_b/synth.v         9bdcd86042b3754a722e3381aedf9b7e092ee4deecfa3eaa890cd3d92b6df5be
eco/flow/fwe_slice/7_eco.v                   3f793f805fa7f60b51196087b647a470c88f40a19da2eacffc05a0f69bd3a82e
eco/flow/fwe_top/7_eco.v                     88657f2b2433df56288d4c782d43e31623810874e8d786ecfe1a1fa62f165a6e
eco/flow/fwe_slice/7_eco.def                 96acc11b3a269527b1db736e764934e7f5308bc48003f24b1ee19417a31c7e6a
eco/flow/fwe_top/7_eco.def                   a0c1ede1157b8f2f778573c3c7ec90ba1818f5f33d7f7b8d8bbfccd6883b6a0d
eco_metal/flow/fwe_slice/7_metal.v           26da9d9ada05c3e498cc2b0f387359cca0ed7424c1a2a4afc137dcd3a806e29a
eco_metal/flow/fwe_top/7_metal.v             17c1a57c0ecd877624b69cc2fbe9d2c107d0a888ce8a4862113de2926b3c1ed9
eco_metal/flow/fwe_slice/7_metal.def         781e674379bcd007232e63e89cded864d1af5003f0b30bf97d77da1b52e64ff1
eco_metal/flow/fwe_top/7_metal.def           1e4e4903ed341d35cb2653df679c094fba407be7899ebed0abc91bfaf9da6e48
============================================ ================================================================

Whole runs
----------

===================== ================ ============ ============ ========== ======== ==================================
configuration         verdict          setup (ns)   hold (ns)    power (mW) time (s) not applicable
===================== ================ ============ ============ ========== ======== ==================================
fwe_slice             SIGNOFF PASS, 28 +0.106       +0.0109      68.6       1,083    lock, frozen, antenna, rebuilt,
                                                                                     levels, faults
fwe_top               SIGNOFF PASS, 29 +0.112       +0.0217      305.8      2,719    lock, frozen, antenna, rebuilt,
                                                                                     faults
fwe_slice_eco         SIGNOFF PASS, 29 +0.106       +0.0109      68.6       846      lock, antenna, rebuilt, levels,
                                                                                     faults
fwe_top_eco           SIGNOFF PASS, 30 +0.112       +0.0217      305.8      2,021    lock, antenna, rebuilt, faults
fwe_slice_eco_metal   SIGNOFF PASS, 29 +0.106       +0.0109      68.6       968      lock, antenna, rebuilt, levels,
                                                                                     faults
fwe_top_eco_metal     SIGNOFF PASS, 30 +0.0997      +0.0217      306.2      1,989    lock, antenna, rebuilt, faults
===================== ================ ============ ============ ========== ======== ==================================

Each run's record check compared its figures with ``signoff.csv`` and passed, and every figure equals release 1.3's.
The slices' worst setup and hold paths lie inside the slice, so the new port budgets move no slice figure; every
port's own slack is in ``runs/channels_1_4.rst``. Lock is not applicable in a clone; ``signoff lock`` passes in the
checkout.

Own checks
----------

=========================================== ==============================================================
check                                       result
=========================================== ==============================================================
flat timing, revision A                     setup +0.1058 ns, hold +0.0109 ns (func and shift, SS and FF)
flat timing, revision B                     setup +0.1057 ns, hold +0.0109 ns
flat timing, revision B in metal alone      setup +0.0991 ns, hold +0.0109 ns
clock offsets, top's final stage            13.5 ps (SS), 6.3 ps (FF), against 30 ps
clock offsets, flat (A, B, metal alone)     9.7, 9.7 and 9.6 ps (SS), 12.4 ps (FF) in each
drop sum (A, B, metal alone)                at most 0.653%, 0.653% and 0.654% (VSS at ``u_slice3``)
``op_mask`` channel (revision B)            121.6 to 532.6 ps against 570 ps, 37.4 ps of room at the
                                            least, +272.8 ps on the worst flat path through the pins
revision B cells                            slice 8 added, 1 spare rewired; top 5 added, 8 spares rewired
metal alone cells                           0 added or moved; slice 24 of 42 spares and 3 buffers rewired,
                                            top 9 of 60 spares and 2 register inputs
scan shift, reset from unknown              pass on all three revisions' netlists
hand-off views (A, B, M)                    pass; hold within 0.6 ps, setup within 18.1, 11.7 and 21.5 ps
                                            of sign-off (23.5 ps allowed)
bad inputs                                  every check failed on its bad input (``check-bad``)
=========================================== ==============================================================

Every figure is release 1.3's, since the layouts are. The hand-off SDC of the slice now carries the per-port budgets
and minimums, and the views' check passed with them.

Not run
-------

* ``make signoff GRADE=1ghz`` was not run in this clone. It ran in one piece from a clean clone of 95dad56, whose
  850 MHz inputs are those of 041a1d9, and passed (``make_signoff_grade_4.rst``), and release 1.4 is declared on both.
