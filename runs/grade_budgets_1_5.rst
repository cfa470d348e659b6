Grade slice budgets from the grade's own top
============================================

Release 1.4 signed the grade's slice off with budgets derived from the 850 MHz top. On the grade's own top as placed
again, seven ports kept less than the 30 ps clock offset inside those budgets, and ``op_kind`` (386.7 ps of channel
at SS against 330 ps) was over its budget, so only flat timing covered them. Each grade slice port is now signed off
with the larger of its present budget and its longest channel at SS plus 30 ps, rounded up to 10 ps, from the
channels in the integration notes (release 1.4's grade top, the worst of revision A and revision B in metal alone).
No budget was lowered, and the minimums are release 1.4's.

Synthesis and the layout flow keep the budgets that the grade's layouts were closed with, through the SDC's
``SDC_FLOW_BUDGETS`` branch, while sign-off, the hand-off views and the own checks read the new ones. With the branch
set, the new SDC gives the same commands as release 1.4's, and without it only the 14 ``-max`` delays of the seven
ports differ. We compared both by sourcing the two files in a Tcl session whose SDC commands only print.

Prediction
----------

Slack moves one for one with a budget. The figures below are each raised port's worst setup slack at SS in func in
release 1.4's record runs of the grade's three slice configurations (clean clone of 95dad56), read from each run's
``sta.tsv``, and that slack less the budget's raise. These figures were written down before any run with the new
budgets. ``sta.tsv`` gives each endpoint's worst path only, so an input's figure is the worst endpoint whose worst
path starts at it, and a path from the port that is not the worst at its endpoint is not seen. The outputs' figures
are exact, since each output is an endpoint of its own.

=========== ========= ========= ====== ====================== ====================== ======================
port        budget    new       raise  ``fwe_slice_1ghz``     ``fwe_slice_1ghz_eco`` ``..._eco_metal``
            (ps)      (ps)      (ps)   now / expected (ps)    now / expected (ps)    now / expected (ps)
=========== ========= ========= ====== ====================== ====================== ======================
op_kind     330       420       90     +357.1 / +267.1        +387.9 / +297.9        +201.0 / +111.0
op_offset   550       570       20     +188.0 / +168.0        +188.7 / +168.7        +187.9 / +167.9
op_cond     260       280       20     +460.9 / +440.9        +461.9 / +441.9        +460.9 / +440.9
rst_n       190       210       20     +505.4 / +485.4        +505.7 / +485.7        +504.7 / +484.7
wk_waiter   430       440       10     +226.0 / +216.0        +223.6 / +213.6        +225.9 / +215.9
wk_reason   380       400       20     +300.4 / +280.4        +299.4 / +279.4        +297.4 / +277.4
wk_seq      390       420       30     +259.4 / +229.4        +258.5 / +228.5        +259.5 / +229.5
=========== ========= ========= ====== ====================== ====================== ======================

Every raised port should keep at least +111 ps, so no port is expected in ``signoff/pending``. The worst setup path of
each configuration starts at ``op_data`` (+40.9 ps, budget unchanged), so the figures of record should not move, and
hold is unchanged because no minimum moved. ``op_kind`` in revision B in metal alone keeps 156 ps less than in revision A on the same endpoint
(``u_ingress.gen_entry[9].kind_q[0]``), which these figures do not explain.

Measured
--------

The three slice configurations were run whole at 102f639 in a clone whose ``build/1ghz`` held the files of release
1.4's grade run (the clean clone of 95dad56, linked, not copied), with 2 threads each, beside the release run::

    signoff run signoff/fwe_slice_1ghz.toml -j 2 --out out/fwe_slice_1ghz

and the same for ``fwe_slice_1ghz_eco`` and ``fwe_slice_1ghz_eco_metal``. All three passed::

    SIGNOFF PASS fwe_slice_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fwe_slice_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fwe_slice_1ghz_eco_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every raised port's worst setup slack at SS equals the prediction to 0.1 ps in all three runs (read from ``sta.tsv``
as above). The figures of record did not move: setup +0.0409, +0.0419 and +0.0409 ns and hold +0.0087 ns, as in
release 1.4.

=========== ============ ============ ============ =================
port        A (ps)       B (ps)       M (ps)       least hold, FF (ps)
=========== ============ ============ ============ =================
op_kind     +267.1       +297.9       +111.0       +33.3
op_offset   +168.0       +168.7       +167.9       +45.9
op_cond     +440.9       +441.9       +440.9       +28.1
rst_n       +485.4       +485.7       +484.7       +36.6
wk_waiter   +216.0       +213.6       +215.9       +58.2
wk_reason   +280.4       +279.4       +277.4       +75.8
wk_seq      +229.4       +228.5       +229.5       +72.9
=========== ============ ============ ============ =================

A, B and M are ``fwe_slice_1ghz``, ``fwe_slice_1ghz_eco`` and ``fwe_slice_1ghz_eco_metal``. The least setup slack
of any port is ``op_data``'s +40.9 ps (budget unchanged), and ``doc/integration.rst`` lists every port.

``op_kind``'s lower figure in M has a cause in the layout. Revision B in metal alone reads the op's kind for its
sticky set term, and its DEF adds the spare gate ``spare_loop_6`` to ``net7403``, the output of ``op_kind[0]``'s first
hold buffer ``hold8545``, which in revision A drives only ``hold8546``. The tap's wire and pin slow every ingress
entry behind it.

No port failed, so ``signoff/pending`` stays empty.

Release 1.5's ``make signoff GRADE=1ghz`` in a clean clone of 102f639 ran the same three configurations as release
runs and gave the same per-port slacks on every port at both corners (``make_signoff_grade_5.rst``).

Not run
-------

* The tops' channels were not measured again. Their layouts are release 1.4's byte for byte, so the channels in the
  integration notes hold.
* A port's input figure is the worst endpoint whose worst path starts at it (``sta.tsv``). A path from the port that
  is not the worst at its endpoint is not seen, although sign-off's own slack check passes every endpoint.
