Sign-off of the mended RTL's layouts, both grades
=================================================

Whole runs of the layouts of ``runs/layout_mend.rst``, each in its grade's clean clone, one at a time (a lock
serialized them), with 12 threads. Own checks ran beside them with 4 threads. The clones moved forward only between
runs; each run names the commit that its clone held.

Figures move with a new layout, and ``signoff run`` compares its main figures with ``runs/signoff.csv`` (the record
check), so the first run of each changed configuration failed that check alone. A run with ``--record`` writes the
figures of record instead of comparing them, and may not be a release run; the runs below that say "of record" are
such runs, and their rows are committed to ``runs/signoff.csv``.

Whole runs
----------

Times are each run's longest check, in seconds, with other work sharing the machine.

========================== ========= ===================================================== ============ ============ ========
configuration              clone at  verdict                                               setup (ns)   hold (ns)    time (s)
========================== ========= ===================================================== ============ ============ ========
fwe_slice                  685be61   SIGNOFF PASS (release run, release 1.4's budgets)     +0.1063      +0.0109      1,100
fwe_slice_1ghz             6061c7d   SIGNOFF PASS (release run, release 1.5's budgets)     +0.0409      +0.0087      1,133
fwe_top                    685be61   FAIL: record only (figures moved), 28 others passed   +0.0357      +0.0215      2,030
fwe_slice_eco              685be61   SIGNOFF PASS (release run, release 1.4's budgets)     +0.1062      +0.0109      814
fwe_top_1ghz               6061c7d   FAIL: electrical (port buffers), 27 others passed     \-           \-           2,427
fwe_top                    685be61   SIGNOFF PASS, of record                               +0.0357      +0.0215      3,114
fwe_slice                  7084c80   FAIL: record only (setup slack moved), budgets of     +0.0790      +0.0109      911
                                     601f9d2, 27 others passed
fwe_top_1ghz               7084c80   SIGNOFF PASS, of record (input buffers held)          +0.0500      +0.0179      4,423
fwe_slice                  7084c80   SIGNOFF PASS, of record, budgets of 601f9d2           +0.0790      +0.0109      1,222
fwe_slice_1ghz             d41cc15   SIGNOFF PASS, of record, budgets of bbca60b           +0.0409      +0.0087      1,086
fwe_slice_eco              7084c80   SIGNOFF PASS, of record, budgets of 601f9d2           +0.0796      +0.0109      970
fwe_slice_1ghz_eco         d41cc15   SIGNOFF PASS, of record, budgets of bbca60b           +0.0419      +0.0087      984
fwe_top_eco                2fa1d5e   SIGNOFF PASS, of record                               +0.0357      +0.0217      3,277
fwe_slice_eco_metal        2fa1d5e   SIGNOFF PASS, of record, budgets of 601f9d2           +0.0807      +0.0109      1,083
fwe_top_1ghz_eco           2fa1d5e   SIGNOFF PASS, of record                               +0.0500      +0.0179      3,360
fwe_slice_1ghz_eco_metal   2fa1d5e   SIGNOFF PASS, of record, budgets of bbca60b           +0.0409      +0.0087      1,096
fwe_top_eco_metal          2fa1d5e   SIGNOFF PASS, of record                               +0.0355      +0.0217      3,007
fwe_top_1ghz_eco_metal     2fa1d5e   SIGNOFF PASS, of record                               +0.0500      +0.0179      3,057
========================== ========= ===================================================== ============ ============ ========

The slices' layouts are release 1.4's and 1.5's byte for byte, and so are their figures at the old budgets.

850 MHz top
~~~~~~~~~~~

``fwe_top`` passed 28 checks, record not applicable in a run of record: func setup +0.0357 ns at SS (+0.112 before
the mend), hold +0.0215 ns at FF, shift setup +0.314 ns, power 306.6 mW, drop 0.50%, 13,410 synthesized and 20,884
placed cells (63.1% of the core), wire 263,844 um, 0 DRC violations in the 308 of 1,536 windows drawn, lines 99.9% and
branches 99.8%, mutants 96.7% and control 85%, 109,397 cells over both levels. Its first run had the same figures and
failed only the record check (setup, synthesized cells, cell area, endpoints and wire length moved).

Own checks on those runs (clone of 685be61): flat timing +0.0274 ns setup and +0.0025 ns hold in func (SS and FF),
+0.314 and +0.0025 ns in shift; clock offsets 4.1 ps (SS) and 9.7 ps (FF) on the top's final stage, 3.4 and 12.0 ps
flat; drop summed at most 0.653% (VSS at ``u_slice2`` and ``u_slice3``); SLVT 0% at both levels; slice utilization
54.29%; scan shift, reset from unknown and the floorplan checks pass at both levels.

850 MHz slice, new budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the budgets of 601f9d2 the slice passed every timing check, each port's slack as predicted in
``runs/channels_1_6.rst`` to 0.1 ps (least +78.98 ps setup on ``op_data``), and failed only the record check, since
its setup slack fell from +0.1063 to +0.0790 ns. Its run of record then passed with the same figures.

1 GHz top
~~~~~~~~~

``fwe_top_1ghz``'s first run failed ``electrical:port_buffers``: ``wr_addr[23]`` and ``wr_addr[32]`` met an INVx1 and
an OAI22 directly. The setup repair after the clock tree had removed the buffer that placement left on each. Since
7084c80 the grade's top holds every input port's buffer before each setup repair (``flow/fwe_top/1ghz.tcl``); the
top, its revision B and its metal-only revision B were laid out again in the clone (``runs/layout_mend.rst``).

On that layout ``fwe_top_1ghz`` passed 28 checks as a run of record: func setup +0.0500 ns at SS (+0.0507 before the
mend), hold +0.0179 ns at FF, shift setup +0.244 ns, power 333.0 mW, drop 0.40%, 13,474 synthesized and 20,044
placed cells, wire 268,404 um, 0 DRC violations in the 308 of 1,536 windows drawn, 111,553 cells over both levels.

Own checks on it with the grade slice's run of 6061c7d (clone of 7084c80): flat timing +0.0512 ns setup and
+0.0087 ns hold in func (the thin +0.0031 ns of release 1.5's layout at ``wk1_seq[4]`` is gone), +0.244 and
+0.0087 ns in shift; clock offsets 11.9 ps (SS) and 5.1 ps (FF) on the top's final stage, 11.9 and 3.6 ps flat; drop
summed at most 0.757% (VSS at ``u_slice2`` and ``u_slice3``); SLVT 9.61% in the top.

1 GHz slice, new budgets
~~~~~~~~~~~~~~~~~~~~~~~~

With the budgets of bbca60b (clone of d41cc15, whose rebuild left every slice and top file as it was) the grade's
slice passed as a run of record with its earlier figures (+0.0409 / +0.0087 ns); each port's slack equals its
prediction less the change (``runs/channels_1_6.rst``), and only its power's last digits moved in the record.

850 MHz revision B top
~~~~~~~~~~~~~~~~~~~~~~

``fwe_top_eco`` passed 29 checks as a run of record (clone of 2fa1d5e, whose design and layouts are those of
7084c80): func setup +0.0357 ns at SS, hold +0.0217 ns at FF, shift setup +0.292 ns, power 306.6 mW, drop 0.50%,
13,405 synthesized and 20,888 placed cells, 4 cells added and none moved, 0 DRC violations in the windows drawn,
mutants 100% and control 85% (survivors 93, 107 and 109, each proved equivalent in ``doc/design_review.rst``),
109,712 cells over both levels.

Own checks on it and on ``fwe_slice_eco``'s run of record (same clone): flat timing +0.0280 ns setup and +0.0024 ns
hold in func, +0.292 and +0.0024 ns in shift; clock offsets 3.3 ps (SS) and 12.0 ps (FF) flat; drop summed at most
0.653% (VSS at ``u_slice2`` and ``u_slice3``); cells added 8 in the slice and 4 in the top (limits 200 and 50); the
``op_mask`` channel leaves at least 30 ps of its budget in every copy (least slack 573.7 ps at
``u_slice2/op_mask[7]``); scan shift and reset from unknown pass on both final netlists.

850 MHz metal-only revision B slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fwe_slice_eco_metal`` passed 28 checks as a run of record (clone of 2fa1d5e): func setup +0.0807 ns at SS, hold
+0.0109 ns at FF, shift setup +3.67 ns, power 68.6 mW, drop 0.29%, 32,850 placed cells, none added or moved, and
``frozen`` found no change below M4 and above it (ports, pins, outline, clock tree, V4 to M6). The DRC deck ran on 45
of the slice's 225 windows with no violation. Own checks: 0 cells added or moved at either level (24 of 42 spares
rewired in place in the slice, 7 of 60 in the top), and scan shift and reset from unknown pass on both metal-only
netlists.

1 GHz revision B top
~~~~~~~~~~~~~~~~~~~~

``fwe_top_1ghz_eco`` passed 29 checks as a run of record (clone of 2fa1d5e, whose 1 GHz design and layouts are those
of d41cc15): func setup +0.0500 ns at SS, hold +0.0179 ns at FF, shift setup +0.244 ns, power 333.0 mW, drop 0.40%,
13,477 synthesized and 20,046 placed cells, 2 cells added and none moved, 0 DRC violations in the 308 of 1,536
windows drawn, mutants 100% and control 85% (survivors 93, 107 and 109), 111,372 cells over both levels.

Own checks on it and on ``fwe_slice_1ghz_eco``'s run of record (same clone): flat timing +0.0509 ns setup and
+0.0087 ns hold in func, +0.244 and +0.0087 ns in shift; clock offsets 11.9 ps (SS) and 3.6 ps (FF) flat; drop summed
at most 0.757%; cells added 14 in the slice and 2 in the top; the ``op_mask`` channel leaves at least 30 ps of its
budget in every copy (least slack 463.6 ps at ``u_slice1/op_mask[4]``); scan shift and reset from unknown pass on both
final netlists.

1 GHz metal-only revision B slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fwe_slice_1ghz_eco_metal`` passed 28 checks as a run of record (clone of 2fa1d5e): func setup +0.0409 ns at SS,
hold +0.0087 ns at FF, shift setup +3.68 ns, power 74.2 mW, drop 0.36%, 31,829 placed cells, none added or moved,
and ``frozen`` found no change. The DRC deck ran on 45 of the slice's 225 windows with no violation. Own checks: 0
cells added or moved at either level (22 of 42 spares rewired in place in the slice, 7 of 60 in the top), and scan
shift and reset from unknown pass on both metal-only netlists.

850 MHz metal-only revision B top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fwe_top_eco_metal`` passed 29 checks as a run of record (clone of 2fa1d5e): func setup +0.0355 ns at SS, hold
+0.0217 ns at FF, shift setup +0.218 ns, power 307.0 mW, drop 0.50%, 20,884 placed cells, none added or moved,
``frozen`` found no change (ports, pins, outline, clock tree, V4 to M7), 0 DRC violations in the 308 of 1,536 windows
drawn, mutants 100% and control 85%, 109,712 cells over both levels.

Own checks on it and on ``fwe_slice_eco_metal``'s run of record (same clone): flat timing +0.0299 ns setup and
+0.0016 ns hold in func, +0.218 and +0.0016 ns in shift; clock offsets 3.3 ps (SS) and 12.0 ps (FF) flat; drop summed
at most 0.654% (VSS at ``u_slice3``). The flat hold margin is the thinnest of the mended layouts, 0.8 ps under
revision B's.

1 GHz metal-only revision B top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fwe_top_1ghz_eco_metal`` passed 29 checks as a run of record (clone of 2fa1d5e): func setup +0.0500 ns at SS, hold
+0.0179 ns at FF, shift setup +0.244 ns, power 333.0 mW, drop 0.40%, 20,044 placed cells, none added or moved,
``frozen`` found no change (ports, pins, outline, clock tree, V4 to M7), 0 DRC violations in the 308 of 1,536 windows
drawn, mutants 100% and control 85%, 111,372 cells over both levels.

Own checks on it and on ``fwe_slice_1ghz_eco_metal``'s run of record (same clone): flat timing +0.0498 ns setup and
+0.0087 ns hold in func, +0.244 and +0.0087 ns in shift; clock offsets 11.9 ps (SS) and 3.6 ps (FF) flat; drop summed
at most 0.757% (VSS at ``u_slice3``).

In the 1 GHz clone, ``make check-views`` (559 s) and ``make check-bad`` (325 s) passed on these layouts: the top's
hand-off views of the three revisions time the top within 20 ps of setup and 5 ps of hold of the sign-off runs at
every corner (closest to the limit: shift setup at SS, 17.8 ps apart), and every own check failed its bad input.

Every configuration of both grades has now passed as a run of record on the mended RTL's layouts.

Not run yet
-----------

Release runs of the mended RTL (``make signoff SIGNOFF_RUN_FLAGS=--release``, each grade in its own clean clone).
