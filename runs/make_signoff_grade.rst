1 GHz grade: make signoff in one piece
======================================

``make signoff GRADE=1ghz THREADS=14 SIGNOFF_RUN_FLAGS=--release`` ran in a fresh clone of e129fbe with an empty
build folder and an empty home, and passed all 26 steps in 4,368 s. It built both revisions at both levels to GDS,
ran the four whole sign-off runs as release runs, then every own check, the hand-off views and their checks, and
every bad input.

Its four final DEFs have the same SHA-256 as those of the grade's record runs at f842cc6
(``grade_1ghz_signoff.rst``):

============================= ====================================================================
DEF (under ``build/1ghz``)    SHA-256, the same in both builds
============================= ====================================================================
flow/fwe_slice/6_final.def    d0d5c65bd169460796c7a73897727044dba78eb4a02402e66851210d75e8e4fa
flow/fwe_top/6_final.def      f89f4cd671e17658abad15407e356bbcdbfbf5f225db2c279d39492481c0be8b
eco/flow/fwe_slice/7_eco.def  d24233baa0fd9894634c113d210de2483cf74a571698a52e66cadfb42daa67fa
eco/flow/fwe_top/7_eco.def    92e91f209d658b3f2c96ed011d4ea2989f13b62852b002f6b6294b61842a3dc9
============================= ====================================================================

==================== ================ ============ ============ ======== ==================================
configuration        verdict          setup (ns)   hold (ns)    time (s) not applicable
==================== ================ ============ ============ ======== ==================================
fwe_slice_1ghz       SIGNOFF PASS, 28 +0.041       +0.0087      364      lock, frozen, antenna, rebuilt,
                                                                         levels, faults
fwe_top_1ghz         SIGNOFF PASS, 29 +0.046       +0.015       1,358    lock, frozen, antenna, rebuilt,
                                                                         faults
fwe_slice_1ghz_eco   SIGNOFF PASS, 29 +0.037       +0.0087      429      lock, antenna, rebuilt, levels,
                                                                         faults
fwe_top_1ghz_eco     SIGNOFF PASS, 30 +0.046       +0.015       1,280    lock, antenna, rebuilt, faults
==================== ================ ============ ============ ======== ==================================

Each run's record check compared its figures with ``signoff.csv`` and passed. Lock is not applicable in a clone;
``signoff lock`` passes in the checkout.

The own checks gave the figures of the record runs: flat timing +0.0355 ns (setup) and +0.0055 ns (hold), clock
offsets within 5.1 ps (SS) and 22.5 ps (FF) in both revisions, drop sum at most 0.757%, SLVT 4.76% and 6.92%,
utilization 53.87%, revision B 14 and 5 cells. The hand-off views of both revisions passed their check, with the top's
hold within 1.9 ps of sign-off and setup within 19.5 ps (shift, slow) against the 20 ps allowed.

Release 1.2
-----------

Release 1.2 was declared at 1a42da1, the commit that added this record, with the design of e129fbe. It adds the
1 GHz grade, whose constraints, layout flow settings and sign-off configurations are those that the release runs
above judged at e129fbe. The commits between e129fbe and 1a42da1 changed documents and run records only.

The RTL and the ECO patches are release 1.1's (``make_signoff_2.rst``, Release 1.1), and ``make signoff`` still
builds release 1.1's four final DEFs byte for byte (``release_1_1_rebuild.rst``, at f842cc6). After f842cc6 only the
hand-off views' scripts changed, in 101f10c, and no layout stage. For the 850 MHz levels, release 1.2 differs from
release 1.1 in two points:

- The hand-off constraints take their port budgets' reference register with every corner loaded, and their check
  passes on release 1.1's layouts (``grade_1ghz_signoff.rst``, Hand-off views).
- ``make signoff`` has the extra step ``clock-report-flat-eco``.
