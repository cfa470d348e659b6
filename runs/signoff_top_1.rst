First whole sign-off run of the top
===================================

We rebuilt the top at bc61c3c against the views of the signed-off slice (``signoff_slice_3.rst``), written from the
slice's final stage, and ran ``signoff run signoff/fwe_top.toml`` (``build/signoff/fwe_top``). The run took 37
minutes and ended in SIGNOFF FAIL with 27 checks passed. The ``levels`` check found the slice's run and passed.

======== ======== =====================================================================================
check    verdict  cause
======== ======== =====================================================================================
ir       FAIL     1.92% drop on VDD and VSS against the top's 1% (layout)
drc      FAIL     12 M4.S.2 markers inside the slices, at the pin column of ``u_watch_way3`` (layout)
record   FAIL     no row for the top in ``runs/signoff.csv`` yet
======== ======== =====================================================================================

Timing passed in both modes at every corner, with setup +0.091 ns and hold +0.009 ns by sign-off's own
extraction (router: +0.067 ns and +0.005 ns). Power was 305.8 mW, of which 274 mW are the four slices at the
68.5 mW of their own run.

Drop at the slices and the wake queues
--------------------------------------

::

    fail drop/VDD: 1.9196 % (at most 1), 13.4 mV at u_slice0 (235.98, 237.276)
    fail drop/VSS: 1.9156 % (at most 1), 13.4 mV at u_slice2 (397.02, 236.892)

The top's grid is fed over its M7 straps. Sign-off's solver spreads a block's current evenly over its supply pins
and draws each share from the middle of its pin. For a slice that is the middle of each of its 27 M6 straps per
net, which the regular M7 straps (10.8 um pitch) missed by 5.4 um, the worst case: each share of 3.6 mA then ran
5.4 um along one M6 strap. The wake queues (11.4 mV) had the same cause on a smaller scale. Their only M5 strap
of each net lay 0.7 um from the middle of their M4 supply stripes and carried the whole RAM's current along its
0.12 um width.

We replayed sign-off's drop analysis on the top's grid stage with the macros' powers of this run, to judge the
changes before routing:

=============================================== ============ ============ ================
grid                                            slices       wake queues  barrier banks
=============================================== ============ ============ ================
this run's grid                                 13.4 mV      11.4 mV      2.8 mV
regular M7 offset set for the slice columns     5.6 mV       7.5 mV       2.7 mV
and M5 straps of each RAM's own at 1.08 um      5.6 mV       3.0 mV       1.8 mV
and one M7 pair over the middle of each column  2.6 mV       2.2 mV       1.1 mV
=============================================== ============ ============ ================

The grid stage now puts a VSS and VDD pair of M7 straps over the middle of every column of slices and RAMs, and
sets the regular pairs at the offset that keeps them furthest from those (1.49 um clear). Each RAM gets M5 straps
of its own at 1.08 um pitch, 0.6 um clear of both edges, which replace the core's M5 over it and its halo
(3401450). A denser regular M7 pitch (5.4 um) alone left the wake queues at 7.4 mV and was not kept.

DRC at a watch way
------------------

::

    fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (239.75, 166.42) in fwe_top,
    (239.78, 166.42) in fwe_top, (239.75, 149.83) in fwe_top and 9 more; stock blocks have none

All 12 markers lie in the slices' copies of ``u_watch_way3``, 32 nm east of its pin column. A core M5 strap of
the slice ran 48 nm inside the RAM's west edge, and its via onto the RAM's own M4 VDD stripe came within 32 nm of
the wires that end on the pins. The slice's own run had passed DRC because its deck ran on 45 of 225 windows,
none of which held that spot. The RAMs' own M5 straps keep 0.6 um from the pin edge, so no supply via lies near
a pin column any more. The slice was routed again and is run whole again before the top.

Not checked
-----------

- The replay used sign-off's resistances and source rule on the grid stage's DEF, with power on the slices and
  RAMs only, and it is not a sign-off figure. The second run gives the figures.
- DRC ran on 308 of the die's 1,536 windows.
