Revision B in metal alone at 850 MHz
====================================

Revision B's patch (``eco/``) was built a second time on revision A's final layouts, from spares, buffers of
revision A and wiring on M1 to M4 alone (``eco/README.rst``, section Revision B in metal alone). The slice took three
attempts. The top could not take the change on release 1.1's layout, so its layout gained a spare set by the
register port's address decode, and revision A and both forms of revision B of the top were closed and signed off
again on it. Figures are the sign-off command's unless a line says the router's.

Resources
---------

``make eco-metal-resources`` on the final layouts (the slice's mapping is the one of attempt 3 below, the top's the
one on the provisioned layout). Distances run from the box of the pins that each gate of the patch joins to the
nearest free spare.

============ ======================================= ================== ==================================
level        patch gates                             nearest spare      mapped onto
============ ======================================= ================== ==================================
fwe_slice    OR2, AOI32, NOR2, AND4, AND5, INV,      0 to 51 um         24 spares (status 15, loop 9) and
             OAI21; removes hold7460, rebuffer43,                       rebuffer42, rebuffer43, hold7460
             _33285_                                                    re-driven; _33285_ kept
fwe_top      INV, AND2, OR2, XOR2                    7 to 27 um         9 spares (decode 3, read 6)
============ ======================================= ================== ==================================

Needs against what the cells can give, counted on every spare and re-usable cell of the level::

    fwe_slice  need NAND2 9 (16 can), NOR2 6 (12 can), INV 7 (32 can), BUF 5 (7 can: 4 spares, 3 re-driven)
    fwe_slice  set status holds AOI22 2, BUF 2, INV 4, NAND2 4, NOR2 4, OAI22 2; takes AOI22 2, BUF 1, INV 2,
               NAND2 4, NOR2 4, OAI22 2
    fwe_slice  set loop   holds the same; takes AOI22 2, BUF 1, INV 1, NAND2 2, NOR2 3
    fwe_top    set decode holds AOI22 2, BUF 2, INV 4, NAND2 4, NOR2 4, OAI22 2; takes BUF 1, INV 1, NOR2 1
    fwe_top    set read   holds the same; takes AOI22 1, INV 1, NAND2 1, NOR2 2, OAI22 1

The ``op_mask`` channel at the top was measured on revision B's flat design before any metal-only layout
(``runs/op_mask_channel.rst``): 123.9 to 518.2 ps at SS, bit 4 of both far slices 218 and 209 ps over the slice's
300 ps budget, which leaves the slice 592.8 ps for its decode with 30 ps of clock offset. The metal-only slice's path
from the port to ``kind_q[1]`` is 269 ps (router), so release 1.1's top could take the slice's change.

Slice
-----

=========== ================================================== ============ ============= ===========================
attempt     mapping                                            setup (ns,   op_mask pin   result
                                                               router)      to kind_q
=========== ================================================== ============ ============= ===========================
1           cells chosen by wire length alone, the sticky      +0.053       570 ps        top: -90.4 ps at
            term's cone kept in the status set                                            ``u_slice2/op_mask[4]``
2           decode in the status set by the pins, kind[0] in   +0.077       310 ps        sign-off: electrical fails,
            the loop set, ``_12374_`` read through one                                    0.421 ns slew at
            inverter in the status set                                                    ``spare_status_7/A``
3           each spare function held to a reach within the     +0.089       269 ps        SIGNOFF PASS
            slew limit, two spare BUFx2 as repeaters
=========== ================================================== ============ ============= ===========================

* Attempt 1 put the ``op_mask`` decode in the loop set, 75 um from the pins and 70 um from ``rebuffer43``, and the
  path from the pin to the entries took 570 ps. The top, timed with the slice's views of that attempt, missed by
  90.4 ps at ``u_slice2/op_mask[4]``, whose channel is 518 ps (the router's top session). Before it, cells chosen
  without the sticky term's set tapped ``_12374_``, a NAND4xp25 on the ingress count path, from the loop set, which
  took that path from +53 to +15 ps.
* Attempt 2 moved the decode to the status set, 30 um from the pins, and took 260 ps off the path. ``_12374_``
  is read through one inverter in the status set (+77 ps on the count path). The whole run passed every check but
  the electrical one: the sticky term crossed 80 um from the loop set on a NOR2xp33 (0.421 ns at SS against 0.32 ns)::

      fail slew/func/SS: 1 pins over; worst spare_status_7/A 0.4207 ns (at most 0.32)

* Attempt 3 gives each spare function a reach (NOR2 30 um, AOI22 and OAI22 35, NAND2 45, INV 70, BUFx2 150) and a
  free spare BUFx2 beside any driver still past it. Two were placed, one in each set, and the run of record passed.

Top
---

=========== ================================================== ============================================================
attempt     change                                             result
=========== ================================================== ============================================================
1           read set alone, on release 1.1's top               sign-off: electrical fails, 0.329 ns at ``spare_read_8/A``,
                                                               ``_21638_/A1`` and ``_19730_/A1``
2           taps routed on M4 (global route adjustment 0.9     router: 352.7 ps at ``spare_read_8/A``, unchanged
            on M2 and M3)
3           the tap's net on the clock tree's double-spacing   router: 352.7 ps, unchanged
            rule
provisioned a spare set by the address decode in revision A    router: no pin over a limit, +78.2 ps setup and +88.9 ps
                                                               hold through the change
=========== ================================================== ============================================================

The patch reads ``_10565_``, a NAND2xp33 of the ID decode at (78.6, 207.6) um, whose nearest spare lay 61 um away in
the read set. The tap took the net to 7.4 fF of which 6.5 fF is wire (63.3 um), and the NAND2xp33 cannot drive
that within the 0.32 ns slew limit at SS. Neither a route on M4 nor double spacing changed the router's figure,
because the load is the tap's length, and freeing V4 and M5 would change the resistance and not that length.
Release 1.1's top therefore lacked a spare within about 50 um of the register port's decode. The 850 MHz top flow
now places a third set, ``decode``, of 18 gates without flops at the centre of the held request word's registers
(``flow/fwe_top/setup.tcl``), and its first mapping on the provisioned layout put the ID bits' XOR in that set too,
35 um from the OAI32xp33 that drives the old next state of bit 0 (0.370 ns, router). The final mapping keeps the ID
select in the decode set and the bits' gates in the read set, with each OAI32xp33 read through one inverter there
(``flow/fwe_top/eco_metal.args``).

Revision A's slice and both forms of revision B's slice are unchanged by this. At the top, revision A and the
placement-frozen revision B were built again: revision A at +0.121 ns setup and +0.023 ns hold (router) with 18,874
cells (18,746 before), revision B adding 5 cells and rewiring 8 spares (4 and 5 before).

Runs of record
--------------

Record runs in the working checkout, with ``SIGNOFF_RUN_FLAGS=--record``, on the layouts of 8fc1f9d (slice metal-only
layout and revision A's slice the same as at c343fd8's build). Their figures are in ``signoff.csv`` (c05bc89).

======================= ===================== ============ ============ ========== ======== =============================
configuration           verdict               setup (ns)   hold (ns)    power (mW) time (s) frozen
======================= ===================== ============ ============ ========== ======== =============================
fwe_slice_eco_metal     SIGNOFF PASS, 29      +0.106       +0.0109      68.63      665      10 items, 0 cells added,
                                                                                            removed, resized or moved;
                                                                                            67 nets rerouted
fwe_top (provisioned)   28 passed, levels     +0.112       +0.0217      305.8      2,456    not applicable
                        failed
fwe_top_eco_metal       29 passed, levels     +0.0997      +0.0217      306.2      2,896    12 items, 0 cells added,
                        failed                                                              removed, resized or moved;
                                                                                            22 nets rerouted
======================= ===================== ============ ============ ========== ======== =============================

Both tops failed ``levels`` alone::

    fail fwe_slice: no run of its own has judged this GDS; see 'signoff help levels'

A record run of the placement-frozen revision B's top on the provisioned layout read +0.112 ns and +0.0217 ns,
within 0.6 ps and 0.05 ps of release 1.1's row, but its power, drop and levels checks stopped because the slice
revision B's run folder was missing from the working build folder. Its figures were therefore not recorded, and
release 1.1's rows for ``fwe_top_eco`` stand, which the release run compares within 2%.

The slices' GDS files had been streamed again from the same DEFs after their runs, and a stream carries its date, so
the slices' runs had judged files with other SHA-256 sums. ``make signoff`` builds each GDS once before its runs, and
its release run is the verdict of record (``make_signoff_3.rst``). The held layers compared equal in both frozen
checks (V4, M5, V5 and M6 in the slice, and V6 and M7 as well at the top), and so did ports, base layers, clock
tree, pins, pin order and outline. The slice's drop is 0.288% and the top's 0.366%.

The project's own checks on the metal-only netlists passed: scan shift (4 chains in the slice, 20 at the top),
reset from unknown (4 and 7 control outputs), and ``make check-eco-metal-cells``::

    ECO CELLS fwe_slice: 0 added, 0 moved, 0 resized, 0 removed, 24 of 42 spares rewired in place, 3 other cells rewired; added and moved 0, limit 0
    ECO CELLS fwe_top: 0 added, 0 moved, 0 resized, 0 removed, 9 of 60 spares rewired in place, 2 other cells rewired; added and moved 0, limit 0

The slice's three other cells are the re-driven buffers, and the top's two are the ID bits' registers, whose data
inputs moved. Equivalence of each final netlist with revision B's RTL passed in the equivalence checker
(``make eco-metal-equiv-LEVEL``) on the first build and in each whole run's ``equiv`` and ``rtl`` checks.

DRC windows
-----------

The sign-off command draws its DRC windows by seed. ``make eco-metal-drc-boxes`` writes the boxes of the changed
nets' wiring (a branched net's new wiring alone, from the scratch routing) into ``drc_windows/boxes``, and
``make drc-coverage BOXES=... CONFIG=...`` names the windows that hold them and those never drawn. The slice's
record run and its drc-only runs with seeds 2 to 9 on the same layout (SHA-256 781e6743...), 4 threads each, and
the top's record run and seeds 2 and 3 (5 threads each, on 1e4e4903...), all passed; the lists are in
``drc_windows/``::

    fwe_slice_eco_metal (fwe_slice), layout 781e6743, grid 15 x 15 at 9.9360 x 9.9360 um
      DISTINCT fwe_slice_eco_metal 123 of 225 windows, 102 never drawn
      BOX _03380_: 9 windows, 2 never drawn: 4,6 5,6
      BOXES 47 names in 27 windows, 2 of them never drawn
    fwe_top_eco_metal (fwe_top), layout 1e4e4903, grid 48 x 32 at 9.8887 x 9.8887 um
      DISTINCT fwe_top_eco_metal 669 of 1536 windows, 867 never drawn
      BOXES 14 names in 7 windows, 0 of them never drawn

25 of the slice's 27 windows with rewired wiring and all 7 of the top's were drawn and clean. Left undrawn are the
slice's windows (4,6) and (5,6), which hold part of the re-routed ``_03380_`` (the sticky clear register's output).
The top's seeds also cover 669 of its 1,536 windows on the metal-only layout, whose base is release 1.3's.

Seeds 10 to 20 (20 draws in all, ``runs/drc_windows.rst``, Release 1.3) drew (5,6) as well, clean, and the slice's
lists now cover 141 of its 225 windows. Window (4,6) stayed undrawn after 20 draws. It holds 9.9 um of
``_03380_``'s M4 at y = 62.46 um, crossing the window with no via or pin inside, the lower part of RAM
``u_waiter_bank0`` and 93 cells in the rows below it. Seeds 21 to 34, run for release 1.4 on the same DEF, drew it
with seed 28, clean, so all 27 of the slice's windows with rewired wiring are drawn (``runs/drc_windows.rst``,
Metal-only slice).

What was not run or not met
---------------------------

* The attempts' layouts were built in scratch folders from the stage scripts of the commits named in the log
  (c343fd8 to 8fc1f9d) and are not kept; their figures are the router's, but for the two whole runs named.
* The top's second and third attempts were judged by the router's extraction alone, which read 352.7 ps where the
  sign-off command had read 329 ps on the first; no whole run was made of them.
* The top's revision A of release 1.3 has its whole run's DRC windows only (308 of 1,536). Its metal-only form,
  which differs from it on M1 to M4 of 12 nets, has 669 (seeds 2 and 3), and the 670 of ``drc_windows.rst`` were
  drawn on release 1.1's top, whose placement differs.
* The ``op_mask`` channel and paths were read at SS in the functional mode; hold and the fast corner are judged by
  the whole runs and flat timing only.
* The 1 GHz grade's metal-only revision was measured here, not made. It was made in release 1.4 on the grade's top as placed again (``runs/eco_metal_grade.rst``, ``runs/eco_metal_grade_slice.rst``).

Pictures
--------

.. image:: img/fwe_slice_eco_metal.png
   :width: 480

The metal-only slice (``make eco-metal-pictures``): the 47 rewired nets in magenta (a branched net's new wiring
alone) and the 27 cells that the change uses outlined in blue, the status spares by the ``op_mask`` pins on the
west edge, the loop spares in the middle and the re-driven buffers by the ingress, over the dimmed layout with its
RAMs.
