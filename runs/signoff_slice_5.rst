Fifth whole sign-off run of the slice
=====================================

The slice was rebuilt at 13ac676 in ``build/flow/fwe_slice`` with 8 threads: the RTL of fdf3d0c, which mends the
walk on a self-linked record and gives status bit 7 a register of its own, and the layout flow of f6b6130, which
adds two spare sets, buffers on the ``op_mask`` pins and repair margins of 40 ps (setup) and 10 ps (hold). The plan
derives the sets and the margins (section Floorplan, Spare cells and repair margins). Synthesis, every stage to
``6_final``, the GDS and the three views took under two minutes.

``signoff run signoff/fwe_slice.toml --record`` (``build/signoff/fwe_slice``, 12 minutes) ended in SIGNOFF PASS
with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable), and rewrote the slice's
rows of ``runs/signoff.csv``. Its input hashes match 13ac676 for every file but the bench, ``tb/fwe_tb.sv``, which
was read as it was later committed at 280f7b7 (with the mixed random run), since the run read the shared checkout.

.. image:: img/fwe_slice_signoff_5.png
   :width: 360

The picture shows the routed slice from ``scripts/layout_picture.py``: the watch table in two facing pairs at the
south, the waiter banks along the north edge, and the ports on the west edge (red).

Layout
------

The router's own figures, with setup at the slow corner and hold at the fast one:

============ ========== ========== ========== ========== ============== ===========
stage        WNS (ns)   TNS (ns)   hold (ns)  cells      cell area um²  utilization
============ ========== ========== ========== ========== ============== ===========
placement    +0.103     0.000      +0.013     28,038     4,391.8        52.1%
clock tree   +0.075     0.000      +0.010     31,008     4,712.2        53.6%
global route +0.068     0.000      +0.010     32,091     4,807.0        54.0%
routed       +0.089     0.000      +0.013     33,283     4,868.3        54.3%
final        +0.089     0.000      +0.013     33,283     4,868.3        54.3%
============ ========== ========== ========== ========== ============== ===========

Global routing ended with 8 gcell edges over their adjusted capacity by one track each, all with free tracks, in
the walker's area east of the centre (tightest at 113 to 115 um east, 68 to 71 um north). Detailed routing left no
violation. The die stays 149.04 um square (22,213 um², goal at most 22,700 um²).

The ``loop`` set stands at 62.7 to 64.5 um east and 38.6 to 41.0 um north, between the watch way pairs, and the
``status`` set at 3.3 to 5.1 um east and 58.9 to 61.3 um north, beside the status ports. Each has 18 gates and
buffers and 3 scan flops, each with its tie cell, so 84 of the 33,283 cells are spares or their ties
(``reports/6_final.spares``). All 84 kept the places they were given at placement and are dont_touch. The spare
flops sit on ``clknet_leaf_85_clk`` and ``clknet_leaf_44_clk``, and the four chains hold 1,788, 1,788, 1,788 and
1,787 flops, the six spares among them. The eight ``op_mask`` buffers stand at their pins, and the slow view gives
each pin 0.62 fF where the fourth run's gave 0.01 fF.

The margins cost area. The layout has 5,282 hold buffers against the fourth run's 2,840, and 1,192 of them came
from the repair on extracted wires, which padded every end under about 12.5 ps once the extracted hold had fallen
to 8.7 ps. Cell area rose by 2.6% and utilization to 54.3%, inside the 54% target's half-point band.

Results
-------

==================== ============ ============
figure               fourth run   fifth run
==================== ============ ============
setup WNS (SS)       +0.095 ns    +0.101 ns
hold WNS (FF)        +0.005 ns    +0.012 ns
drop on VDD          0.35%        0.33%
drop on VSS          0.60%        0.31%
placed cells         30,515       33,283
cell area            4,743.5 um²  4,868.3 um²
utilization          53.7%        54.3%
wire length          218.1 mm     218.3 mm
power                68.9 mW      68.5 mW
==================== ============ ============

The worst setup path runs from ``u_walk_queue.set_q[1][3]`` to ``ce_in`` of ``u_waiter_bank2.u_macro``
(+0.101 ns). The worst hold path, at FF in both modes, is the scan hop from ``spare_status_21/QN`` to
``spare_status_19/SI`` (+0.012 ns), so every hold end of the slice keeps the 10 ps margin at sign-off. The worst
drop is 2.34 mV on VDD at ``clkbuf_5_4__f_clk``.

The structure check still lists ``op_mask`` as unread, because the buffers' outputs are open in revision A, and
finds the five reserved status bits (``st_flags[2]`` to ``[6]``) constant. The allow entries of
``signoff/fwe_slice.toml`` cover both, and the spares' open outputs and tied inputs raised nothing.
``make equiv-placed-fwe_slice`` proved the placed netlist, spares included, equivalent to the RTL. It ran in
``build/flowdev``, whose netlist and stages equal the main build's byte for byte.

Not checked
-----------

- Flat timing across both levels has not been run on this layout. It needs the top rebuilt on these views.
- Revision B's ECO has not been rebuilt on this layout, so no spare has been used yet.
- The DRC deck ran on 45 of the die's 225 windows in the whole run. ``signoff run signoff/fwe_slice.toml --only drc
  --seed N`` for N from 2 to 4 (``build/layout_checks/slice5_drc_seedN``) passed as well, each on the 45 windows
  that its seed drew, so parts of the die are still unchecked.
