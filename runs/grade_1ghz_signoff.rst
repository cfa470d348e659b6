1 GHz grade: record runs
========================

``make signoff GRADE=1ghz THREADS=10 SIGNOFF_RUN_FLAGS=--record`` ran in the working checkout at f842cc6 with an
empty ``build/1ghz``. It built both revisions at both levels to GDS (every build step passing, the slice's final
stage with the same figures as trial t7 of ``grade_1ghz_trials.rst``), ran the four whole sign-off runs as record
runs one at a time, and then the project's own checks. It took 4,575 s. The figures of the four runs are committed
in ``signoff.csv`` (2334800).

Layout stages
-------------

The layout flow's own figures at each stage (router extraction once routed). Utilization is cell, tap and RAM area
over the core, on the fixed 21,573.7 um2 core of the slice.

=========== ========== ========== ========= ============ ======= ========== ========== ========= ============ =======
stage       slice wns  slice hold cells     cell area    util.   top wns    top hold   cells     cell area    util.
            (ns)       (ns)                 (um2)        (%)     (ns)       (ns)                 (um2)        (%)
=========== ========== ========== ========= ============ ======= ========== ========== ========= ============ =======
placement   +0.077     +0.005     28,657    4,439.4      52.3    +0.077     -0.002     15,855    2,204.9      62.8
clock tree  +0.014     +0.010     31,523    4,753.7      53.7    +0.035     +0.020     16,465    2,272.7      62.8
global rt.  +0.027     +0.010     31,765    4,777.2      53.9    +0.047     +0.020     17,865    2,389.1      62.9
routed      +0.045     +0.010     31,829    4,780.7      53.9    +0.049     +0.020     17,922    2,391.9      62.9
=========== ========== ========== ========= ============ ======= ========== ========== ========= ============ =======

Hold is not repaired at placement, and the top's placement reads a 2 ps miss that the clock stage repairs.

Whole runs
----------

==================== ================ ============ ============ ========== ======== ===========================
configuration        verdict          setup (ns)   hold (ns)    power (mW) time (s) not applicable
==================== ================ ============ ============ ========== ======== ===========================
fwe_slice_1ghz       SIGNOFF PASS, 28 +0.041       +0.0087      74.2       491      frozen, antenna, rebuilt,
                                                                                    levels, faults, record
fwe_top_1ghz         SIGNOFF PASS, 29 +0.046       +0.015       332.0      1,320    frozen, antenna, rebuilt,
                                                                                    faults, record
fwe_slice_1ghz_eco   SIGNOFF PASS, 29 +0.037       +0.0087      74.2       475      antenna, rebuilt, levels,
                                                                                    faults, record
fwe_top_1ghz_eco     SIGNOFF PASS, 30 +0.046       +0.015       332.0      1,358    antenna, rebuilt, faults,
                                                                                    record
==================== ================ ============ ============ ========== ======== ===========================

The bench ran at ``+period_ns=1.0`` in every run and met its goals as at 850 MHz (first wake after 8 cycles, 1.0
store per cycle, 0.5008 wakes per cycle a slice). The slice reads 53.87% with 31,829 placed cells, the top 17,922,
and the top counts 110,524 cells over both levels. The slice's worst paths are its ``op_data`` inputs::

    0.0409 op_data[47] -> u_ingress.gen_entry[15].data_q[47]$_DFF_P_

Own checks
----------

===================================== ======================================================================
check                                 result
===================================== ======================================================================
flat timing, revision A               PASS, setup +0.0355 ns (func, SS), hold +0.0055 ns (FF); far boundary
                                      paths +0.129 ns (``u_slice3``) and +0.141 ns (``u_slice2``)
flat timing, revision B               PASS, setup +0.0365 ns, hold +0.0044 ns
clock report, final stage             PASS, worst offset 2.5 ps (SS) and 18.4 ps (FF) against 30 ps
clock report, flat, revisions A and B PASS, worst offset 5.1 ps (SS) and 22.5 ps (FF) in both
drop sum, revisions A and B           PASS, at most 0.757% (VSS at ``u_slice2`` and ``u_slice3``, 0.396% + 0.361%)
SLVT share                            PASS, slice 4.76%, top 6.92%, against 25% (revision B 4.77% and 6.92% by
                                      ``scripts/slvt_share.py`` on its final netlists, outside ``make signoff``)
slice utilization                     PASS, 53.87%
floorplan, final, both levels         PASS
scan shift, reset from unknown        PASS at both levels, revision B's netlists too
ECO cells                             PASS, slice 14 added and 1 spare rewired (limit 200), top 5 added
                                      (limit 50)
bad inputs                            PASS, every own check failed on its bad input
hand-off views                        FAIL in this run, PASS after 101f10c (below)
===================================== ======================================================================

Hand-off views
--------------

The views' timing of the top at FF read hold +0.0201 ns against sign-off's +0.0149 ns, 5.2 ps apart where
``check-views`` allows 5 ps. The worst hold ends are input ports, and their input delays count from a reference
register that ``at_mean_arrival`` picks near the mean clock arrival. Sign-off picks it at each corner on its own
extraction. The hand-off SDC was written in a session with the slow corner alone and no parasitics, so at FF its
register's clock came 5 ps off the one that sign-off used::

    hand-off: -reference_pin [get_pins {u_barrier.queue_q[0][51]$_DFFE_PP_/CLK}]
    sign-off: -reference_pin [get_pins {u_input.wr_entry_q[1][117]$_DFFE_PP_/CLK}]   (FF)

Since 101f10c the constraints' sessions load all three corners with their extracted wires before the SDC, so that
the reference is the register with the least worst gap to the mean arrival over the three corners, and the written
SDC names the driving cell without its library, so that every corner's session reads it. Sign-off still picks its
register at each corner apart, so the two can differ, by the 1.9 ps below at most on this layout. On the grade's
views ``make GRADE=1ghz check-views check-views-bad`` then passed, with hold within 1.9 ps and setup within 19.5 ps
(shift, slow) of sign-off. The 850 MHz views, rebuilt with the same change from release 1.1's layouts, passed as
well (hold within 2.7 ps, setup within 11.8 ps).

Pictures
--------

``img/fwe_slice_1ghz_signoff.png`` and ``img/fwe_top_1ghz_signoff.png`` show the final placements.

Not done in this run
--------------------

- ``clock-report-flat-eco`` joined ``make signoff`` after the run had started, so it ran on its own afterwards with
  the figures above.
- DRC is sampled by the sign-off command, 45 of the slice's 225 windows and 308 of the top's 1,536 in each run.

More DRC seeds
--------------

After the release, ``signoff run signoff/fwe_slice_1ghz.toml --only drc --seed N`` ran for seeds 2 to 5 and the
top's configuration for seeds 2 and 3, on revision A's final layouts of the grade. Every run passed (``drc`` 3 of 3,
no violation), each on the 45 or 308 windows that its seed drew. We did not count how many distinct windows the seeds
cover together, so parts of both dies are still unchecked, as at 850 MHz. The seeds were run again later and their windows
counted with ``make drc-coverage``: 107 of the slice's 225 and 662 of the top's 1,536 (``drc_windows.rst``).

Bench checks
------------

The record runs of revision A read the same coverage as at 850 MHz: 99.9% of lines and 99.6% of branches in the
slice (700 of 701, 267 of 268), 99.9% and 99.8% at the top (1,204 of 1,205, 509 of 510). Every mutant was caught at
both levels (30 of 30), and the control mutants 20 of 20 in the slice and 17 of 20 at the top (85%), with the same
three survivors, 93, 99 and 108.
