Third whole sign-off run of the top
===================================

The top was rebuilt at 7d44e42 with its core M5 straps at 2.7 um, against the views of the slice's fourth run
(``signoff_slice_4.rst``). ``signoff run signoff/fwe_top.toml --record`` (``build/signoff/fwe_top``, 30 minutes,
started from a clean checkout of eb0cb7e) ended in SIGNOFF PASS with 29 checks passed. The ``levels`` check found
the slice's run (``build/signoff/fwe_slice``) passed on the same GDS and RTL, and all three goals of the bench were
met. The run wrote the top's rows of ``runs/signoff.csv``.

.. image:: img/fwe_top_signoff.png
   :width: 360

The picture shows the routed top: the strip with the barrier banks and the wake queues on the west, the four
slices, and the buses along the horizontal channel. The bus pins (red) stand on the strip's north edge.

==================== ============ ============ ============
figure               first run    second run   third run
==================== ============ ============ ============
setup WNS (SS)       +0.091 ns    +0.059 ns    +0.049 ns
hold WNS (FF)        +0.009 ns    +0.007 ns    +0.006 ns
drop on VDD          1.92%        0.54%        0.35%
drop on VSS          1.92%        0.96%        0.37%
DRC markers          12           0            0
placed cells         17,129       17,756       17,885
power                305.8 mW     305.8 mW     305.7 mW
==================== ============ ============ ============

The worst drop is back at the middle of the slices' supply pins (2.56 mV at ``u_slice2``), 0.37 um from the M7
pair over each column. The clock leaf buffer beside ``u_wake_queue0`` that set the second run's figure is now
2.7 um at most from an M5 strap.

An earlier whole run with the same configuration (in a folder of its own) started at 04:42, while the final
stage of this layout was being written, and gave exactly the second run's figures (17,756 placed cells, 0.96% drop
at ``clkbuf_leaf_63_clk``). It had read the DEF of 3401450, although its input hashes name the 7d44e42 files that
stood there when it ended. This run replaces its account, and its figures are the ones in ``runs/signoff.csv``.

Timing
------

The worst setup path runs from the ``wk0_ready`` port, whose 590 ps budget counts from the mean clock arrival, to
``u_wake_merge.u_lane0.buffer_count_q[2]`` (+0.049 ns). The tree reaches that register 0.09 ns later than the
launching register that the budget is referred to. The worst hold path runs from ``wr_value[22]`` to
``u_input.wr_entry_q[1][40]`` at FF (+0.006 ns). Clock skew over the ports' registers was 13 ps (at most 59 ps),
and the worst clock-pin slew 27.6 ps (at most 60 ps).

Setup fell by 10 ps against the second run, and the router's own figure by 17 ps (+0.050 ns against +0.067 ns).
The denser M5 takes tracks from vertical wires, which is the likely cause; the paths of the two layouts were not
compared. With both slacks positive, no timing ECO was made.

Not checked
-----------

- The slices are timed by their Liberty views at this level. Flat timing across both levels, the project's own check,
  was run afterwards on this run and the slice's fourth (``make check-flat-timing``): every mode and corner passes,
  worst setup +0.060 ns (func, slow), worst hold +0.002 ns.
- The top's drop loads each slice with the 68.5 mW that ``signoff/fwe_top.toml`` names; the slice's fourth run
  measured 68.9 mW.
- DRC ran on 308 of the die's 1,536 windows.
