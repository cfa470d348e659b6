Revision B in metal alone on the 1 GHz grade's top
=================================================

Revision B changes the ID value, so the metal-only patch rewires the next state of the ID bits' registers
(``u_csr.response_q[0]`` and ``[1]``) behind the address decode of the held request word. The paths run from the held
word (``csr_clk``) under the crossing's 1.0 ns bound and from the top's own registers (``clk``) at 1.0 ns. On release
1.2's grade top the nearest spares were those of the read set, 40 to 65 um from the gates that the patch reads, and
the change missed by 222.8 ps (router). The grade's revision A was therefore placed again with a spare set between
those gates, and the change then met timing at its first mapping. Figures are the router's unless a line names the
sign-off command.

Cause on release 1.2's layout
-----------------------------

The patch reads ``_07667_``, driven by the decode's NAND2xp33 ``_16926_``, and the old next-state nets ``_10748_`` and
``_10759_``, driven by the OAI32xp33 gates ``_19993_`` and ``_20004_``. Their taps to the read set took the three nets
to 7.4 to 9.5 fF, and the xp33 gates became the slow part of the path, not the spare levels::

         3    9.5  435.7  207.5  974.4 ^ _16926_/Y (NAND2xp33_ASAP7_75t_R)
         3    7.4  235.7  147.7 1544.0 v _19993_/Y (OAI32xp33_ASAP7_75t_R)
                                -222.8   slack (VIOLATED)

On the same layout without the change ``_16926_`` takes 29 ps at 0.9 fF, and the ID bits keep +177.9 ps against the
crossing's bound and +252.1 ps at ``clk`` (bit 0, revision A's final SPEF).

Revision A placed again
-----------------------

Three changes went into the grade's top (``flow/fwe_top/1ghz.tcl`` and ``constraints/fwe_top_1ghz_func.sdc``):

* A ``decode`` set of 18 gates without flops, as at 850 MHz, whose anchors are the decode's ``_16926_`` and its AND4
  ``_20059_`` and the next-state gates ``_19993_`` and ``_20004_``. It was placed at (76.55, 208.67) um, 3 to 4 um from
  each of them. The status and read sets stay.
* 150 ps of margin on the paths into the ID bits in the layout flow alone: a setup uncertainty of 185 ps on their
  clock pins for ``clk`` paths, and a bound of 850 ps from ``csr_clk``. The flow's revision A stages set
  ``SDC_REVISION_B_MARGIN``, and the revision B stages and sign-off do not.
* Each ``op_mask`` wire from the top's launching register to a slice copy's pin is held to 470 ps, the slice's new
  500 ps input budget less the 30 ps clock offset, in the flow and in sign-off. It ignores clock latency, because the
  slice's budget counts from the slice's own mean clock arrival, so the wire counts from the launching register's
  clock pin and the 30 ps covers the offset between the two trees. Counted with latency, the top's insertion delay
  of about 540 ps would fall into the bound.

Synthesis gave the same netlist as release 1.2 (byte for byte), so the anchors' names hold. The floorplan and grid
stages also gave the same DEFs as release 1.2. Placement and the later stages changed.

With the margin in force, the ID bits kept +174 to +204 ps at global route, so the margin bound nothing and repair
spent little on them. At the final stage, without the margin, they keep +329.2 ps against the crossing's bound and
+358.0 ps at ``clk``. The worst ``op_mask`` wire is ``u_slice2/op_mask[7]`` at 301.8 ps against 470 ps.

Timing checks of the sign-off command on this layout (``--only sdc,constrained,exceptions,slack,electrical,clocks``,
SIGNOFF PARTIAL, 6 passed)::

    PASS  exceptions   3 of 3 items passed, 496 s
    PASS  sdc          21 of 21 items passed, 497 s
    figures: period_ns=1 setup_slack_ns=0.05069 hold_slack_ns=0.016691 timed_endpoints=18219 exceptions=15 excepted_endpoints=1752 max_delays_ns=11.47

The ``op_mask`` bound covers the 32 pins there and matches paths, and its reason is read. The timer warns that each
pin is not a valid endpoint (STA-1551, 32 times), since revision A's slice view gives the pins no check, and times
them as path ends all the same.

Revision B in metal alone
-------------------------

``eco/metal_map.py`` with no choice of set or tap (``flow/fwe_top/1ghz_eco_metal.args``) put every gate of the patch
into the decode set. One attempt decided it.

============ ================================================= ============ =========== ======================
attempt      mapping                                           setup (ps)   hold (ps)   pins over a limit
============ ================================================= ============ =========== ======================
release 1.2  8 spares of the read set, nets up to 125.5 um     -222.8       +119.1      not counted then
1            7 spares of the decode set, nets up to 8.2 um     +273.5       +51.3       0
============ ================================================= ============ =========== ======================

The ID select is ``NOR2(_07667_, NOT _10814_)``. Bit 1 is that select ORed into ``_10759_`` by a NOR2 and an OAI22
taken as an inverter, and bit 0 is ``_10748_`` XORed with it by one AOI22 fed by the two inverted inputs. The worst
path through the change is from the held word to bit 1::

         1    0.5   41.3   42.1  644.5 v _20004_/Y (OAI32xp33_ASAP7_75t_R)
         2    1.1   59.5   31.6  676.1 ^ spare_decode_6/Y (NOR2xp33_ASAP7_75t_L)
         1    0.6   30.4   28.5  704.6 v spare_decode_15/Y (OAI22xp5_ASAP7_75t_L)
                                 273.5   slack (MET)

The two spare levels cost 60 ps, and the xp33 gates that the patch taps now take 42 to 69 ps, against 148 to 208 ps
with the taps of release 1.2. The ``clk`` paths keep +284.0 ps.
12 nets were routed again below the held layers with no routing violation, and the stage's figures are +0.042 ns and
+0.020 ns. ``scripts/eco_cells.py`` (the check of ``make check-eco-metal-cells``, run for the top alone)::

    ECO CELLS fwe_top: 0 added, 0 moved, 0 resized, 0 removed, 7 of 60 spares rewired in place, 2 other cells rewired; added and moved 0, limit 0

The two other cells are the ID bits' registers, whose data inputs moved. No layer from V4 up was freed, so the change
needs the masks of M1 to M4 and V1 to V3 alone. ``runs/img/fwe_top_1ghz_eco_metal.png`` (``scripts/layout_picture.py``
with the arguments of ``make eco-metal-pictures``, top only) shows the change.

The placement-frozen revision B on the same layout builds the INV, AND2 and OR2 from five spares of the decode set
and adds one XOR2 cell, with no cell moved, and routes at +0.042 ns and +0.020 ns.

Before and after
----------------

=========================================== ============================ ============================
figure                                      release 1.2                  this layout
=========================================== ============================ ============================
revision A setup, hold (router)             +0.049 ns, +0.020 ns         +0.042 ns, +0.020 ns
revision A setup, hold (sign-off)           +0.0462 ns, +0.0149 ns       +0.0507 ns, +0.0167 ns
                                            (whole run)                  (timing checks only)
revision A cells                            17,922                       18,144
ID bit 0, crossing and ``clk`` (revision A) +177.9 ps, +252.1 ps         +332.1 ps, +359.4 ps
worst ``op_mask`` wire                      336.1 ps, not bounded        301.8 ps of 470 ps
metal-only setup, hold through the change   -222.8 ps, +119.1 ps         +273.5 ps, +51.3 ps
placement-frozen revision B                 not built on this layout     1 cell added, 5 spares
=========================================== ============================ ============================

The flow's own figures of revision A include the 150 ps margin on the ID bits, which binds no path.

Runs
----

The layouts were built at ``THREADS=8`` in a build folder of their own, with the grade slice's release 1.2 views
(revision A, revision B and the metal-only measurement) copied in. The synthesis, the floorplan and the grid matched
release 1.2, and each later stage ran once. Whole sign-off runs of revision A and of both forms of revision B on
this layout, ``make channel-budgets`` and the flat own checks were not run. The metal-only top's configuration
(``signoff/fwe_top_1ghz_eco_metal.toml``) also waits for the grade slice's metal-only layout and run, and it loads
each slice with the grade slice's revision A power (74.2 mW) until that run measures its own.
