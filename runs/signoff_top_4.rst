Fourth whole sign-off run of the top
====================================

The top was rebuilt at 0a40c6d in ``build/flow/fwe_top`` with 8 threads, against the views of the slice's fifth run
(``signoff_slice_5.rst``, 13ac676): the RTL with status bit 7 as a real net at both levels (87c06c8), and the layout
flow with the slice trunk and its trim, two spare sets by the register block and repair margins of 40 ps (setup) and
20 ps (hold). The plan derives the clock structure and the margins (section Floorplan, Top clock tree and Top spare
cells and repair margins). Synthesis, every stage to ``6_final`` and the GDS took under four minutes.

``signoff run signoff/fwe_top.toml --record`` (``build/signoff/fwe_top``, 31 minutes) ended in SIGNOFF PASS with
29 checks passed (frozen, antenna, rebuilt, faults and record not applicable). The ``levels`` check found the
slice's fifth run passed on the same GDS and RTL, and all goals were met. The run rewrote the top's rows of
``runs/signoff.csv``.

.. image:: img/fwe_top_signoff_4.png
   :width: 360

The picture shows the routed top from ``scripts/layout_picture.py``: the strip with the barrier banks and the wake
queues on the west, the four slices, and the buses along the horizontal channel. The bus pins
(red) stand on the strip's north edge.

Layout
------

The router's own figures, with setup at the slow corner and hold at the fast one:

============ ========== ========== ========== ========== ============== ===========
stage        WNS (ns)   TNS (ns)   hold (ns)  cells      cell area um²  utilization
============ ========== ========== ========== ========== ============== ===========
placement    +0.119     0.000      -0.004     15,703     2,182.8        62.8%
clock tree   +0.076     0.000      +0.020     16,790     2,288.2        62.8%
global route +0.109     0.000      +0.020     18,085     2,401.8        62.9%
routed       +0.137     0.000      +0.022     18,928     2,447.7        62.9%
final        +0.137     0.000      +0.022     18,928     2,447.7        62.9%
============ ========== ========== ========== ========== ============== ===========

Global routing ended with 6 gcell edges over their adjusted capacity, all with free tracks. The tightest area, at
151.6 to 153.9 um east and 181.3 to 183.5 um north, is 86% of what detailed routing can fill, beside the
``status`` spare set. Detailed routing left no violation. The die stays 474.66 x 316.44 um (150,201 um², goal at
most 153,500 um²).

The tree builder left the slices' flops 38.2 ps ahead of the registers at SS (the router's estimate), and the trim
put a BUFx3 ahead of the trunk's feed, which brought them to 10.0 ps ahead, as aimed. The clock report
(``make clock-report``, ``build/checks/clock``) gives per stage:

============ =================== ================== ===================
stage        top flops SS (ps)   offset SS (ps)     offset FF (ps)
============ =================== ================== ===================
clock tree   530 / 538 / 541     -10.9 to -9.4      +2.2 to +3.0
global route 517 / 533 / 552     -6.1 to +0.3       +3.4 to +10.2
final        487 / 500 / 507     -17.5 to -15.9     -2.7 to -0.5
flat         488 / 500 / 506     -5.8 to -3.7       +3.2 to +5.8
============ =================== ================== ===================

The offset is each slice's flops against the 174 top registers that talk to it, and the limit is 30 ps. The flat row
comes from ``make clock-report-flat`` on this run and the slice's fifth run.

The spare sets stand at 142.6 um east, 186.9 um north (``status``, by 24 anchors) and 60.6 um east, 254.9 um north
(``read``, by 32 anchors), each with 18 gates and buffers and 3 scan flops and their ties, 84 cells in all. The
status bit 7 wires are buffered and timed to every slice: at the final stage ``st_flags[7]`` reaches the register
block through 3 cells from the near slices and 7 to 8 from the far ones, and ``st_clear[7]`` leaves it through 1
cell to the near slices and 8 to 9 to the far ones, with at least 0.278 ns of setup and 0.081 ns of hold on the
router's extraction.

Runs before this one
--------------------

The first whole run on the layout of 5dc2c5a failed ``electrical`` alone (28 checks passed), with 38 scan enable
pins over the slew limit at SS in both modes::

    fail slew/func/SS: 38 pins over; worst u_csr.u_port.held_wdata[19]$_DFFE_PP_/SE 0.3254 ns (at most 0.32)

One BUFx2 drove 35 scan enables and two buffers of the ``scan_en`` tree, 43 fF in all. Placement had sized it
BUFx8, and the repair after global routing took it down to BUFx2, because the functional SDC holds ``scan_en`` at 0
and the router reads no transition on a constant net. From 0a40c6d the top's routing script holds the 200 buffers
of the scan enable tree at the sizes that placement and the clock stage gave them. A run of the timing and
electrical checks on a copy of that layout (``build/topdev2``) passed before this run started.

Results
-------

==================== ============ ============ ============
figure               third run    first run    this run
==================== ============ ============ ============
setup WNS (SS)       +0.049 ns    +0.136 ns    +0.137 ns
hold WNS (FF)        +0.006 ns    +0.022 ns    +0.022 ns
electrical           pass         38 slews     pass
clock skew           13 ps        16 ps        17 ps
drop                 0.37%        0.47%        0.47%
placed cells         17,885       19,101       18,928
cell area            2,378.2 um²  2,455.9 um²  2,447.7 um²
wire length          254.7 mm     258.0 mm     257.7 mm
power                305.7 mW     305.8 mW     305.8 mW
==================== ============ ============ ============

The worst setup path runs from the ``wk0_ready`` port to ``u_wake_merge.u_lane0.buffer_count_q[2]`` (+0.137 ns), as
in the third run, and the worst hold path from ``u_barrier.update_q[80]`` to ``u_barrier.update_q[79]`` at FF
(+0.022 ns), just over the 20 ps margin. The worst drop is 3.29 mV on VSS at ``clkbuf_leaf_39_clk``, and 2.46 mV on
VDD at ``u_slice0``. The layout has 1,043 cells more than the third run's: 84 spares and ties, 5 cells of the clock trunk, and the
rest from repair to the new margins (not counted by kind).

Flat timing across both levels (``make check-flat-timing`` on this run and the slice's fifth run) passes in every
mode and corner. The worst setup (+0.101 ns, SS) and the worst SS hold (+0.035 ns) lie inside the slices and equal
the slice's own sign-off figures. At FF the worst hold is the top's output ``fs_addr[0]`` at +0.0121 ns, beside the
slices' own +0.0124 ns. The top alone reads no hold under +0.0216 ns, so the flat gap on its ports came to 10 ps,
inside the 20 ps margin. The boundary paths keep at least 0.178 ns of setup and 0.057 ns of hold.

Not checked
-----------

- The top is timed by the slices' Liberty views at sign-off. Flat timing, our own check, ran on this run's
  parasitics and is reported above.
- The DRC deck ran on 308 of the die's 1,536 windows.
- Revision B's ECO was not rebuilt for this record, so the spare sets' use is not shown here.
- The clock trim aims at the router's estimate at SS. Its aim of 10 ps comes from two trial layouts, and the
  canonical layout came out 7 ps further ahead at the final stage (-17.5 ps there, -5.8 ps flat).
