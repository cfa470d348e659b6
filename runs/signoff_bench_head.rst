Bench, coverage and mutants on the released bench
=================================================

After the run of ``make signoff`` at 2adfd8c, the bench gained one directed case, ``head_write_behind_kept_walk``
(6aef5f5, extended in 2badc41), for control mutant 104 of revision B's top, and make learned to fail a bench run
whose list of known misses cannot be read (4d8ed3f). The RTL, constraints, layouts and configurations are unchanged
apart from two comments. We ran the sign-off command's bench, coverage and mutant checks again at 8194741 on the
same build folders, four threads each:
``signoff run signoff/NAME.toml --only bench,coverage,mutants -j 4`` for ``fwe_slice``, ``fwe_top`` and
``fwe_top_eco`` (revision B's slice shares the slice's bench, as its configuration shows).

=============== ======== ============= =============== ========================= ===========================
configuration   bench    lines         branches        mutants, all              mutants, control
=============== ======== ============= =============== ========================= ===========================
fwe_slice       12 of 12 99.86%        99.63%          30 of 30 (1 equivalent)   20 of 20 (1 equivalent)
fwe_top         14 of 14 99.92%        99.80%          30 of 30                  17 of 20
fwe_top_eco     14 of 14 99.83%        99.81%          30 of 30                  17 of 20
=============== ======== ============= =============== ========================= ===========================

Each ended in SIGNOFF PARTIAL, as every ``--only`` run does, with all three checks passed. The survivors of both
tops are 93, 99 and 108 (``doc/design_review.rst``: 93 and 108 proved equivalent, 99 open). Mutant 104 of revision
B's top, which survived the earlier draw, is caught by ``+test=directed``.

Not checked: these runs read the bench only; the layouts and every other check stand as ``make_signoff_1.rst``
records them.
