Fourth whole sign-off run of the slice
======================================

The top's first run (``signoff_top_1.rst``) found M4.S.2 markers at the pin column of the slice's ``u_watch_way3``,
which the slice's own runs had not drawn among their DRC windows. We gave each RAM M5 straps of its own, 0.6 um
clear of both edges, and rebuilt the slice from its grid stage at 3401450 with the netlist of the third run.

``signoff run signoff/fwe_slice.toml --record`` (``build/signoff/fwe_slice``, 11 minutes) ended in SIGNOFF PASS
with 27 checks passed, and rewrote the slice's rows of ``runs/signoff.csv``.

The DRC deck runs on 45 of the slice's 225 windows, drawn by a seed. To cover the die we ran
``signoff run signoff/fwe_slice.toml --only drc --seed N`` for N from 2 to 8 as well
(``build/layout_checks/slice_drc_seedN``): all seven passed, each on 45 other windows.

=============================== ============ ============
figure                          third run    fourth run
=============================== ============ ============
setup WNS                       +0.094 ns    +0.095 ns
hold WNS                        +0.005 ns    +0.005 ns
drop on VDD                     0.92%        0.35%
drop on VSS                     0.93%        0.60%
placed cells                    31,065       30,515
cell area                       4,731.7 um2  4,743.5 um2
wire length                     217.8 mm     218.1 mm
power                           68.5 mW      68.9 mW
=============================== ============ ============

The drop fell because the RAMs' current now reaches the M6 straps over seven M5 pairs each (regfile) or fifteen
(waiter banks) instead of one or two. The worst point moved from a watch way to a clock buffer
(``clkbuf_4_7_0_clk``, 4.18 mV on VSS).

The router's own figures at this layout were +0.082 ns setup and +0.005 ns hold, with no violation left, and the
global route ended with an overflow of 6 tracks on 6 gcell edges.
