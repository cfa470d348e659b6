First layout of the top
=======================

We placed and routed ``fwe_top`` from its synthesis netlist (11,850 cells) with the slice as a hard block, read
from the slice's LEF and Liberty views. The views were written from the slice's global-route database, one corner
a session, with the port drivers left out of the SDC and ``scan_en`` free so that the scan ports keep their arcs.
Timing rests on those views and on typical-only SRAM models, so it is an estimate.

.. image:: img/fwe_top_route.png
   :width: 360

The outline follows from the slice: two slices of 149.04 um, a 12 um channel and the margins give 316.44 um of
height, and the 3:2 outline 474.66 um of width, which leaves a strip of 161.5 um on the west (planned about 145 um
for a slice of 136 um). The strip holds the top's logic, the two wake queues facing the channel's mouth and the two barrier banks
as a facing pair above them. All 428 bus pins stand on the strip's north edge in the hub's order.

Clock tree
----------

The tree builder balanced the top's registers against the slices' internal insertion delay from their views. The
slice clock pins are reached at about 215 ps, and the top's registers at up to 600 ps, about the slices' own
register arrival. The report of skew at the top counts the slice pin and not the registers behind it, so it shows
422 ps; by the timer, registers of ``clk`` lie 115 ps apart over all paths. ``csr_clk`` got its own tree of 11
buffers (latency 169 to 174 ps).

The trunk was read from the final DEF of the later run (b035a47). The root buffer stands by the ``clk`` pin at
mid-height of the west edge, the next level in the strip, and the branch to the slices runs along the horizontal
channel: one leaf buffer at the channel's mouth (x = 162 um) drives the clock pins of ``u_slice0`` and
``u_slice1``, one at the crossing of the channels (x = 321 um) those of ``u_slice2`` and ``u_slice3``.

The grid reaches every slice: the final DEF has 756 via stacks from the top's M7 straps down to each slice's M6
supply pins, with a cut pitch of 78 nm.

Figures
-------

Flow at aea04ab:

============ ========= ========= ========= ========== ============
stage        WNS (ns)  TNS (ns)  hold (ns) cells      utilization
============ ========= ========= ========= ========== ============
placement    0.097     0.000     (ideal)   14,824     62.7%
clock tree   0.047     0.000     0.005     15,036     62.8%
global route 0.097     0.000     0.012     16,710     62.9%
detailed     0.111     0.000     0.007     16,710     62.9%
============ ========= ========= ========= ========== ============

Utilization counts the slices as macros. Global route ended with an overflow of 6 tracks on 5 gcell edges, and
detailed routing with no violation. ``scripts/check_floorplan.py`` passes on both DEFs: channels of 12.0 um
(vertical) and 11.98 um (horizontal), aspect 1.5, chains 16 to 18 on ``clk`` (1,035, 1,035 and 1,034 flops) and
chain 19 on ``csr_clk`` (87 flops).

Final stage and GDS
-------------------

A later top netlist from the same flow (b035a47, 15,282 cells at placement) routed with no violation, WNS
0.019 ns and hold 0.002 ns, and the final stage kept those figures. The worst path runs from ``wk1_ready``, whose
590 ps budget counts from the mean clock arrival (579 ps), to ``u_wake_merge.u_lane1.buffer_count_q[2]``, which
the tree reaches 74 ps earlier than that mean. The GDS holds the four slices from the slice's own GDS.

Not checked
-----------

- Flat timing across both levels, and ``signoff`` on this layout, were not run.
- The views came from the slice's global route, not from its routed database, so the slice's latency at the top
  can differ by some tens of picoseconds.
