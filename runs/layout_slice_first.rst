First layout of the slice
=========================

We took ``fwe_slice`` from the first synthesis netlist (21,503 cells, ``INGRESS_DEPTH`` 8) through the layout flow,
then from the netlist of the chosen depth 16 (23,949 cells, 7,154 registers) to detailed routing. Timing is at SS
with the functional SDC (5% OCV, 35 ps setup and 8 ps hold uncertainty, 10% on the SRAMs), scan flops and clock
gates in. Hold is read at FF. The SRAMs have a typical view only, so every figure here is an estimate.

.. image:: img/fwe_slice_route.png
   :width: 320

The picture shows the routed slice: watch ways in facing pairs by the ports (south-west), waiter banks along the
north edge, ports on the west edge (red).

Die size
--------

With the die fixed at 136.08 um a side, the first netlist filled the core to 59.5% at placement and 60.7% at global
route, against 54% on the routed slice. Cell area grew by a factor of about 1.39 from synthesis to global route
(scan flops, clock tree, repair and hold buffers). The floorplan now sizes a square core from the netlist:
macro area plus 1.39 times the cell area, over 0.54, rounded up to a multiple of 2.16 um so that rows and M4 tracks
both fit and the pins stay on tracks when the top mirrors the slice. The depth-16 netlist gives 149.04 um.

============ ============ ============== ============ =============
die (um)     netlist      placed util    routed util  run
============ ============ ============== ============ =============
136.08       21,503 cells 59.5%          (60.7% grt)  before
149.04       23,949 cells 51.9%          53.8%        aea04ab
============ ============ ============== ============ =============

Router violations at the watch ways
-----------------------------------

The first detailed route left 343 violations, and the router stopped after five rounds because the count no longer
fell. 336 of them lay on the west edge of ``u_watch_way2`` (x = 64.80 um): shorts and spacing on M4 and M5 between
the stubs of neighbouring pins.

::

    175 Metal Spacing, 84 Short, 73 Lef58EolKeepOut, 6 Cut Spacing, 5 Lef58SpacingEndOfLine
    307 on M4, 30 on M5, 6 on V5

That RAM's pins (pitch 0.144 um) had their centres exactly on M5 tracks, so every pin was reached by a via onto
one and the same M5 track, and the stubs of a whole column met. The other RAMs had their pin columns between tracks
and routed clean. The floorplan now moves each RAM east until its pin column lies midway between two M5 tracks.
That left one violation: the M4 obstructions of ``u_waiter_bank1`` and ``u_waiter_bank2``, which stand back to
back, were 0.04 um apart. They now keep a gap of 0.5 um.

=========================================== ===========
floorplan                                   violations
=========================================== ===========
pin columns where the arithmetic put them   343
pin columns between M5 tracks               1
and 0.5 um between the back-to-back banks   0
=========================================== ===========

Figures
-------

Flow at aea04ab, depth-16 netlist:

============ ========= ========= ========= ========== ============ ===========
stage        WNS (ns)  TNS (ns)  hold (ns) cells      cell um2     utilization
============ ========= ========= ========= ========== ============ ===========
placement    0.077     0.000     (ideal)   27,478     4,365.4      51.9%
clock tree   0.070     0.000     0.006     30,060     4,691.9      53.5%
global route 0.056     0.000     0.005     30,865     4,760.3      53.8%
detailed     0.089     0.000     0.004     30,865     4,760.3      53.8%
============ ========= ========= ========= ========== ============ ===========

Global route ended with an overflow of 1 track on 1 gcell edge. Detailed routing ended with no violation and no
antenna fault. ``scripts/check_floorplan.py`` passes on the placed and routed DEF: four chains of 1,789, 1,789,
1,789 and 1,787 flops on ``clk``, each ending in an AND with ``scan_en``, and 283 um2 free in the loop channel for
revision B.

Final stage, GDS and ECO trial
------------------------------

At b035a47 the final stage added fillers of all three thresholds (decap cells are left out, since beside finished
wires they can break spacing) and kept the routed figures: WNS 0.089 ns, TNS 0, hold 0.004 ns, no router
violation. The GDS was merged in KLayout with the kit's technology file. The kit's RAMs have no layout and stay as
LEF views in it.

``signoff run signoff/fwe_slice.toml --early`` on the placed DEF gave SIGNOFF PARTIAL with all five checks that it
makes passed (lock, placement taps, exceptions, constrained, sdc).

The ECO stage was tried once with a two-cell patch written for the trial (an AND and a scan flop beside
``u_match.op_set_q[3]``), not with revision B, which does not exist yet. It added 2 cells, moved none, put the flop
on its neighbour's clock leaf and into chain 0 (1,790 flops), routed with no violation and left WNS at 0.089 ns.

Not checked
-----------

- The routed figures come from the router's own extraction (``rcx_patterns.rules``), not from sign-off.
- No whole run of ``signoff`` has been made on this layout.
- Between the two netlists one intermediate route (146.6 um die) left 3 violations at one pin of ``u_watch_way2``
  beside its VSS rail. The 149.04 um run has none, and the cause was not followed further.
