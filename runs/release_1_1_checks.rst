Release 1.1: clock offsets, view pin load and DRC seeds
=======================================================

The integration notes still gave three figures from the layouts of 2adfd8c, and revision B's flat clock report had
never run. We measured them on the layouts of release 1.1 and drew more DRC windows than the whole runs check.
Everything was read from the clean clone of 04b784b in which ``make signoff`` ran (``make_signoff_2.rst``), called
``$CLONE`` below. Its final DEFs carry release 1.1's SHA-256 (slice 3b132b7c..., top 2a238b63...).
The commands ran from a fresh clone of 04b784b, whose design inputs are those of 7df8342, with 4 threads, and wrote
into a scratch folder under ``build/``, called ``$SCRATCH``. Nothing was rebuilt.

Clock offset between the levels
-------------------------------

For the final stage, the clone's top database and the slice's views (``fwe_slice.lef`` and the slow and fast
Liberty) were linked into a scratch build folder, and the database was marked old so that make would not rebuild it::

    make clock-report BUILD=$SCRATCH/build CLOCK_DIR=$SCRATCH/clock/final THREADS=4 \
        -o $SCRATCH/build/flow/fwe_top/6_final.odb

The flat reports ran on the whole runs of each revision. The second command is what ``make clock-report-flat-eco``
runs since afde7e3::

    make clock-report-flat CHECK_RUN_fwe_slice=$CLONE/build/signoff/fwe_slice \
        CHECK_RUN_fwe_top=$CLONE/build/signoff/fwe_top CLOCK_DIR=$SCRATCH/clock/flat_A THREADS=4
    make clock-report-flat CHECK_RUN_fwe_slice=$CLONE/build/eco/signoff/fwe_slice_eco \
        CHECK_RUN_fwe_top=$CLONE/build/eco/signoff/fwe_top_eco CLOCK_DIR=$SCRATCH/clock/flat_B THREADS=4

All six reports pass. The final stage's worst lines::

    CLOCK slow u_slice3: strip registers 517.9 ps (174, 503.8 to 521.9), slice flops 503.3 ps, offset -14.7 ps, widest 18.6 ps
    CLOCK slow PASS: worst offset between strip and slice flops 14.7 ps against 30 ps
    CLOCK fast PASS: worst offset between strip and slice flops 4.8 ps against 30 ps

Revision B's flat report::

    CLOCK slow PASS: worst offset between strip and slice flops 3.7 ps against 30 ps
    CLOCK fast PASS: worst offset between strip and slice flops 14.1 ps against 30 ps

Revision A's flat report gives the offsets that the record runs gave. The final stage and revision A's flat report
match, line for line, what the clone's own ``clock-report`` and ``clock-report-flat`` steps printed in
``make signoff``. Revision B's flat report differs from revision A's by at most 0.1 ps in an arrival.
The final stage, which models each slice by its view, gives offsets 8.7 to 12.0 ps lower than the flat report,
slice by slice. At SS it puts the slices' flops about 10 ps earlier (504 against 514 ps), while the strip registers
stay within 2 ps of the flat figures. We did not look into which part of the clock path makes the gap.

The top's ECO stage was not reported. The script reads routed parasitics only for the route and final stages, so it
would time ``7_eco`` on placement estimates.

``op_mask`` pin load
--------------------

The load is each ``op_mask`` pin's ``capacitance`` in the slice's Liberty views in ``$CLONE/build/flow/fwe_slice``,
which make wrote from the slice's final database (``views_slow.log`` reads ``6_final.odb``). The clone's hand-off
views of both revisions (``build/handoff/A`` and ``B``, ``func`` and ``shift``) give the same values.

=================================================== ==================== ======================= =======================
figure                                              layouts of 2adfd8c   release 1.1, rev. A     release 1.1, rev. B
=================================================== ==================== ======================= =======================
slice flops against top registers, final stage, SS  -17.5 to -15.9 ps    -14.7 to -14.3 ps       not run
slice flops against top registers, final stage, FF  -2.7 to -0.5 ps      +2.9 to +4.8 ps         not run
slice flops against top registers, flat, SS         -5.8 to -3.7 ps      -3.7 to -2.5 ps         -3.7 to -2.5 ps
slice flops against top registers, flat, FF         +3.2 to +5.8 ps      +11.7 to +14.1 ps       +11.7 to +14.1 ps
``op_mask`` pin load, slow / typical / fast view    0.62 fF (slow)       0.618 to 0.630 /        the same
                                                                         0.646 to 0.658 /
                                                                         0.689 to 0.701 fF
=================================================== ==================== ======================= =======================

The figures of 2adfd8c are those of ``signoff_top_4.rst`` and ``signoff_slice_5.rst``.

DRC seeds
---------

Each whole run checks a sample of the die's windows of about 10 um (45 of the slice's 225 and 308 of the top's
1,536), and ``--seed`` draws another sample. We ran seven more slice seeds and two more top seeds on revision A,
one at a time::

    signoff run signoff/fwe_slice.toml --only drc --seed N -j 4 \
        -D layout=$CLONE/build/flow/fwe_slice/6_final --out $SCRATCH/drc/slice_seedN
    signoff run signoff/fwe_top.toml --only drc --seed N -j 4 -D layout=$CLONE/build/flow/fwe_top/6_final \
        -D slice=$CLONE/build/flow/fwe_slice --out $SCRATCH/drc/top_seedN

The scratch checkout's ``build/signoff/fwe_slice`` was a link to the clone's whole run of the slice, and its
``build/synth`` to the clone's netlists. Each run's exported ``layout/final.def`` has release 1.1's SHA-256.
Every run ended as below, with 0 violations::

    PASS  drc          3 of 3 items passed, 1927 s
            note: the deck ran on 308 of the die's 1536 windows; --seed draws others
            note: 159946 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL fwe_top (not signed off): 1 passed; not run: lock, design, bench, ...

The report names no window, so each window's place was found from its own GDS in the run folder
(``drc/windowN.gds``, numbered in the order of the draw). A window keeps vias (V1 to V5) only inside itself and a
0.6 um halo, so the extent of its vias gives its column and row on the die's grid (15 x 15 at 9.936 um in the slice,
48 x 32 at 9.889 um at the top). For every window, the low edge, the high edge and the centre gave the same place.
As a cross-check, every stock marker of each run's ``drc/violations.txt`` lies in one of the windows found for that
run, and every such window holds at least one marker. Matched against seed 3's windows instead, 12,614 of seed 2's
21,341 markers fell outside. The script that does this was run from the scratch folder and is not in the
repository. Windows are compared with the whole runs in ``$CLONE/build/signoff/fwe_slice`` and ``fwe_top``, whose
markers give the same cross-check.
``scripts/drc_windows.py`` (``make drc-windows``) now does this, and ``drc_windows.rst`` ran these seeds again.

=================== ======== ============ ========== ================ ==========
run                 windows  new windows  distinct   stock markers    time (s)
=================== ======== ============ ========== ================ ==========
slice, whole run    45       45           45         21,250           346
slice, seed 2       45       20           65         21,341           374
slice, seed 3       45       19           84         20,401           362
slice, seed 4       45       14           98         21,135           370
slice, seed 5       45       12           110        20,696           347
slice, seed 6       45       3            113        21,888           352
slice, seed 7       45       5            118        21,989           381
slice, seed 8       45       1            119        21,551           349
top, whole run      308      308          308        160,421          978
top, seed 2         308      201          509        159,946          1,927
top, seed 3         308      161          670        162,509          1,890
=================== ======== ============ ========== ================ ==========

The whole runs took their time with 14 threads, the seeds with 4. The draw is not uniform. It favours windows that
hold cells, so later seeds mostly repeat earlier windows: seeds 6 to 8 added 9 windows between them.

What is still unchecked
-----------------------

Cells are counted by window from the final GDS, fill, taps and vias left out, with the RAMs' and slices' outlines
taken from the final DEF.

* Slice: 106 of 225 windows have never been drawn. 29 of them hold 805 of the 32,850 placed cells (2.5%), the
  largest 141 cells. The other 77 hold no cell, and 50 of those lie mostly over a RAM, which the deck sees only as
  its LEF pins. 113 of the 142 windows that hold cells are checked.
* Top: 866 of 1,536 windows have never been drawn. 96 of them hold 422 of the top's 18,746 placed cells (2.3%),
  561 lie mostly over a slice, 6 mostly over a RAM, and 203 hold neither cells nor most of a macro. The slice's own
  runs check its layout in 119 windows, but the top's wiring over the 561 slice windows is unchecked.

DRC of revision B's final layouts was not sampled beyond its whole runs.
