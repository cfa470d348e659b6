Second whole sign-off run of the top
====================================

The top was rebuilt at 3401450 with the grid of the first run's fix (M7 pairs over every slice and RAM column,
each RAM with M5 straps of its own) and against the views of the slice's fourth run. ``signoff run
signoff/fwe_top.toml --record`` (``build/signoff/fwe_top``, 28 minutes) passed every check on the design. Its
verdict was SIGNOFF FAIL only because ``signoff/pending`` then held rows for the top's drop and M4 spacing, and
nothing failed under them any more:

::

    fail pending/drop/VDD: nothing fails under the pending row fwe_top:ir:drop/VDD: remove the row
    fail pending/rule/M4.S.2: nothing fails under the pending row fwe_top:drc:rule/M4.S.2: remove the row

Those rows were dropped in 8b058bf.

=================== =============== ===============
figure              first run       second run
=================== =============== ===============
setup WNS           +0.091 ns       +0.059 ns
hold WNS            +0.009 ns       +0.007 ns
drop on VDD         1.92%           0.54%
drop on VSS         1.92%           0.96%
M4.S.2 markers      12              0
power               305.8 mW        305.8 mW
=================== =============== ===============

Drop beside the wake queues
---------------------------

::

    0.95586 % (at most 1), 6.69 mV at clkbuf_leaf_63_clk (133.11, 193.86)

The worst point moved from the slices to a clock leaf buffer (``BUFx12f``) just east of ``u_wake_queue0``. Rows
beside a RAM start 2 um from it, and the core's M5 straps over the RAM and its halo are gone, so the first strap
that the buffer's rails reached lay 5 um away along M1 and M2. Replaying the run's drop with its own instance
powers on the grid with the core M5 pitch halved to 2.7 um gave 3.29 mV (0.47%) there. We kept that change
(7d44e42). A narrower halo of the RAM grids did not help, because the rows stay 2 um out.

Setup slack fell by 32 ps against the first run, and is still positive at every corner. A start of the third run
that was stopped at once (another whole run was going) emptied this run's folder, so its worst paths were not
read. The third run is made on the layout with the denser M5.
