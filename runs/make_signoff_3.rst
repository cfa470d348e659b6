Release 1.3: make signoff in one piece
======================================

``make signoff THREADS=14 SIGNOFF_RUN_FLAGS=--release`` ran in a fresh clone of c05bc89 with an empty build folder
and an empty home, and passed all 33 steps in 7,303 s. It built revision A, the placement-frozen revision B and
revision B in metal alone at both levels to GDS (13 build steps), ran the six whole sign-off runs as release runs one
at a time, then every own check, the hand-off views of all three revisions and their checks, and every bad input.
Other runs shared the machine for its first hour, which slowed the whole runs.

Final DEFs
----------

Against release 1.1 (``make_signoff_2.rst``), revision A's slice and the placement-frozen revision B's slice are the
same byte for byte, after the slice SDC's comment change of d71639d. The top differs, since its layout gained the
``decode`` spare set (4413e36), and the metal-only layouts are new.

==================================== ================================================================ ===========
DEF (under ``build``)                SHA-256                                                          release 1.1
==================================== ================================================================ ===========
flow/fwe_slice/6_final.def           3b132b7c46b5ed59813c77000020757f15c30f5c0746b8ea436cdc7ce6e905bd the same
flow/fwe_top/6_final.def             c66f2f77b262d1f9e615352c331efc16d4b0e3d47c4e57added113323c374584 new
eco/flow/fwe_slice/7_eco.def         96acc11b3a269527b1db736e764934e7f5308bc48003f24b1ee19417a31c7e6a the same
eco/flow/fwe_top/7_eco.def           a0c1ede1157b8f2f778573c3c7ec90ba1818f5f33d7f7b8d8bbfccd6883b6a0d new
eco_metal/flow/fwe_slice/7_metal.def 781e674379bcd007232e63e89cded864d1af5003f0b30bf97d77da1b52e64ff1 new
eco_metal/flow/fwe_top/7_metal.def   1e4e4903ed341d35cb2653df679c094fba407be7899ebed0abc91bfaf9da6e48 new
==================================== ================================================================ ===========

The six DEFs are those of the record runs (``eco_metal.rst``).

Whole runs
----------

===================== ================ ============ ============ ========== ======== ==================================
configuration         verdict          setup (ns)   hold (ns)    power (mW) time (s) not applicable
===================== ================ ============ ============ ========== ======== ==================================
fwe_slice             SIGNOFF PASS, 28 +0.106       +0.0109      68.6       917      lock, frozen, antenna, rebuilt,
                                                                                     levels, faults
fwe_top               SIGNOFF PASS, 29 +0.112       +0.0217      305.8      1,247    lock, frozen, antenna, rebuilt,
                                                                                     faults
fwe_slice_eco         SIGNOFF PASS, 29 +0.106       +0.0109      68.6       411      lock, antenna, rebuilt, levels,
                                                                                     faults
fwe_top_eco           SIGNOFF PASS, 30 +0.112       +0.0217      305.8      1,300    lock, antenna, rebuilt, faults
fwe_slice_eco_metal   SIGNOFF PASS, 29 +0.106       +0.0109      68.6       410      lock, antenna, rebuilt, levels,
                                                                                     faults
fwe_top_eco_metal     SIGNOFF PASS, 30 +0.0997      +0.0217      306.2      1,517    lock, antenna, rebuilt, faults
===================== ================ ============ ============ ========== ======== ==================================

Each run's record check compared its figures with ``signoff.csv`` and passed. For ``fwe_top_eco`` that is release
1.1's row, since its record run on the provisioned top was not recorded (``eco_metal.rst``). Lock is not applicable
in a clone; ``signoff lock`` passes in the checkout. The frozen checks of the metal-only runs compared ports, base
layers, clock tree, pins, pin order, outline and the held layers with revision A's final DEF and found no change
(10 items in the slice, 12 at the top), and the ``levels`` check of both tops passed on the slices' GDS of the same
build.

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
revision B cells                            slice 8 added, 1 spare rewired; top 5 added, 8 spares rewired
metal alone cells                           0 added or moved; slice 24 of 42 spares and 3 buffers rewired,
                                            top 9 of 60 spares and 2 register inputs
scan shift, reset from unknown              pass on all three revisions' netlists
hand-off views (A, B, M)                    pass; hold within 1.5 ps, setup within 18.1, 11.7 and 21.5 ps
                                            of sign-off (23.5 ps allowed)
bad inputs                                  every check failed on its bad input (``check-bad``)
=========================================== ==============================================================

The metal-only views' setup comes within 2 ps of the tolerance at SS (+0.0782 ns against sign-off's +0.0997 ns on
the ID bits' path), where the router's extraction, which the views carry, reads the change's long taps heavier than
the sign-off command's. Revision A's flat clock offset at SS rose from 3.7 to 9.7 ps with the top placed again, and
stays well inside the 30 ps that the port budgets hold.

The 1 GHz grade's layouts
-------------------------

The build targets of ``make signoff GRADE=1ghz`` (both levels of both revisions to GDS, with the slice's views),
run with ``THREADS=8`` in a fresh clone of db2493f with an empty build folder and an empty home, passed in 699 s. They
gave the four final DEFs of release 1.2 byte for byte, so the decode set and the other changes of this release leave
the grade as it was. The grade's whole runs were not repeated.

================================== ====================================================================
DEF (under ``build/1ghz``)         SHA-256, the same as release 1.2's (``make_signoff_grade.rst``)
================================== ====================================================================
flow/fwe_slice/6_final.def         d0d5c65bd169460796c7a73897727044dba78eb4a02402e66851210d75e8e4fa
flow/fwe_top/6_final.def           f89f4cd671e17658abad15407e356bbcdbfbf5f225db2c279d39492481c0be8b
eco/flow/fwe_slice/7_eco.def       d24233baa0fd9894634c113d210de2483cf74a571698a52e66cadfb42daa67fa
eco/flow/fwe_top/7_eco.def         92e91f209d658b3f2c96ed011d4ea2989f13b62852b002f6b6294b61842a3dc9
================================== ====================================================================

Release 1.3
-----------

Release 1.3 is declared at the commit that adds this record, with the design of c05bc89. It adds revision B in
metal alone at 850 MHz (``fwe_slice_eco_metal``, ``fwe_top_eco_metal``) to release 1.2, and the top's third spare
set that it needs, so the 850 MHz top of revisions A and B is placed again; the slice's layouts and the grade's are
unchanged. The RTL and the ECO patches are release 1.1's. The commits after c05bc89 changed documents, run records,
the DRC window lists and the mapping report's counts (943315f, whose metal-only patch is the same byte for byte).

Other figures
-------------

Read from the release runs' reports and the own checks' logs in the clone:

=============================== =====================================================================
figure                          release 1.3
=============================== =====================================================================
synthesized cells               slice 24,010, top 12,361 (108,401 with four slices)
placed cells                    slice 32,850, top 18,874 (150,274 with four slices)
SLVT share                      0% at both levels
slice utilization               54.29%
inter-slice channels            12.0 and 11.98 um (floorplan check of the final top)
static drop                     slice 0.24% (VDD) and 0.29% (VSS), top 0.35% and 0.37%
coverage, slice                 99.9% of lines (700 of 701), 99.6% of branches (267 of 268)
coverage, top                   99.9% of lines (1,204 of 1,205), 99.8% of branches (509 of 510)
mutants                         30 of 30 at both levels, control 20 of 20 (slice) and 17 of 20 (top)
=============================== =====================================================================

The top's three control survivors are 93, 99 and 108, which the property proofs show equivalent
(``doc/design_review.rst``).
The frozen checks of the placement-frozen revision B found no change of placement or clock tree at either level.

Not measured
------------

``make signoff`` has no step for the slice's port channels, so they were not measured on release 1.3's top, which
was placed again. The channels in the integration notes (section 850 MHz channels) are those of release 1.1's top.
Flat timing, which holds the ports whose channels exceed the slice's budgets, passed at +0.0991 ns or more in every
revision above.
