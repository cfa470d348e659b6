Third whole sign-off run of the top
===================================

The top was rebuilt at 7d44e42, whose core M5 straps stand at half the pitch of the second run, against the views
of the slice's fourth run. ``signoff run signoff/fwe_top.toml --record`` (``build/lead/signoff_top``, 31 minutes)
ended in SIGNOFF PASS with 29 checks passed and the rest not applicable (frozen, antenna, rebuilt, faults, and
record, which wrote the top's rows of ``runs/signoff.csv``).

::

    PASS  ir           2 of 2 items passed, 1386 s
            note: static, with ideal supplies: VDD over its 49 pin shapes on M7; VSS over its 49 pin shapes on M7
    SIGNOFF PASS fwe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================== =============== ===============
figure              second run      third run
=================== =============== ===============
setup WNS           +0.059 ns       +0.059 ns
hold WNS            +0.007 ns       +0.007 ns
worst drop          0.96%           0.96%
DRC markers         0               0
power               305.8 mW        305.8 mW
=================== =============== ===============

The figures equal the second run's. The replay of the drop analysis that motivated 7d44e42 gave 0.47%, but the run
read 0.96% again, so the denser M5 straps did not move the worst drop that sign-off finds. The cause was not
followed up.

Not checked
-----------

- DRC ran on 308 of the die's 1,536 windows, as the command draws them. No further seeds were drawn at the top.
- The four top-level mutant survivors (93, 96, 99, 108) stand as judged in ``doc/design_review.rst``.
- The slices are timed at the top by their Liberty views; flat timing across the levels is the project's own
  check (``make check-flat-timing``), last run on the second run's layouts.
