Scan enable timed in shift
==========================

Both SDCs held ``scan_en`` by case analysis, low in ``func`` and high in ``shift``, so no sign-off mode timed it as
data and its port budget of 3.0 ns in ``shift`` constrained nothing.
The layout flow times with the functional SDC, so it held ``scan_en`` low as well, and it neither buffered the slice's
``scan_en`` port nor repaired the hold of the scan enable pins.
We changed the shift SDCs to leave ``scan_en`` free and ran partial sign-off runs (``--only`` slack, electrical,
clocks, sdc, constrained, exceptions, placement) on the released layouts first and then on each attempt.

Released layouts, scan_en free in shift
---------------------------------------

The slice (layout of 13ac676) fails two checks, the top (0a40c6d) passes slack and electrical.
The misses sit at scan flops near the slice's west edge, where the port reaches them through little wire while their
clock comes late.

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        33 of 36 items passed
          fail hold/shift/SS: -0.037649 ns (at least 0), scan_en to spare_status_19/SE; 4 of 22575 endpoints miss
          fail hold/shift/TT: -0.029608 ns (at least 0), scan_en to spare_status_19/SE; 4 of 22575 endpoints miss
          fail hold/shift/FF: -0.022945 ns (at least 0), scan_en to reset_n_q$_DFF_P_/SE; 4 of 22575 endpoints miss

Attempt 1: scan_en free in the flow at both levels
--------------------------------------------------

The functional SDC left ``scan_en`` free whenever the layout flow read it, with its functional budget (30% of the
period) and no exception.

* Slice: the port was buffered and the misses repaired (partial run: setup +0.120 ns, hold +0.0116 ns, every check
  passing), but setup repair of the scan enable tree at the functional period added 56 um2 of cells, and utilization
  rose to 54.54%, outside the band of 54 +/- 0.5% that ``make check-slice-utilization`` holds. The outline cannot grow
  a step (151.2 um a side is over the goal of 22,700 um2).
* Top: the final stage ended at WNS -1.304 ns (TNS -9.05 ns). ``scan_en`` reaches the far slices through about
  640 ps of buffered channel, and each slice gates its ``scan_out`` with it, so the path from ``scan_en`` to
  ``scan_out[9]`` through ``u_slice2`` missed the functional budget by 851 ps. Those paths exist only in shift.

Attempt 2: the slice's flow at the shift rate, the top's flow unchanged
-----------------------------------------------------------------------

The slice's functional SDC gives ``scan_en`` eight core cycles for setup and keeps hold at the launch edge whenever
the flow reads it (``SDC_SCAN_ENABLE_FREE``); sign-off never reads that branch. The top's flow keeps ``scan_en`` low.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - utilization
     - cell area (um2)
   * - released slice, flow final stage
     - +0.089
     - +0.013
     - 54.3%
     - 4,868.3
   * - slice, flow final stage
     - +0.091
     - +0.011
     - 54.3%
     - 4,871.3
   * - slice, partial sign-off
     - +0.106
     - +0.0109
     - 54.3%
     - 4,871.3
   * - released top, flow final stage
     - +0.137
     - +0.022
     -
     - 2,447.7
   * - top on the new slice, flow final stage
     - +0.113
     - +0.023
     -
     - 2,451.7

At the top ``scan_en`` also reaches the register port's chain on ``csr_clk``, which is a crossing, and the sign-off
command requires every crossing to keep a bound.

* Timing it against ``csr_clk`` as well (``-add_delay``), with each arrival cut from the other clock's flops by false
  paths, passed slack but failed ``constrained``: the false paths left 87 scan enable pins on ``csr_clk`` and 3,134 on
  ``clk`` without a bound.
* A bound of 4,176 ps (the crossing bound of 1,176 ps after the port budget of 3,000 ps) failed setup at 70 scan
  enable pins by up to 0.146 ns and at ``scan_out[19]`` by 2.59 ns, because the budget counts from a register clock pin
  0.55 ns into the tree.
* A bound of one shift period (10,000 ps) passes every check: setup +0.112 ns and hold +0.0218 ns at the top.

Whole runs
----------

``make`` builds the layouts of the second attempt from 7df8342 in every clean clone, with the same DEFs. Their four
whole runs, first as record runs and then as release runs inside ``make signoff`` in one piece, all ended in SIGNOFF
PASS (``make_signoff_2.rst``): slice setup +0.106 ns and hold +0.011 ns, top +0.112 ns and +0.022 ns, flat timing
+0.106 ns and +0.0086 ns. The pictures are ``img/fwe_slice_signoff_6.png`` and ``img/fwe_top_signoff_5.png``.
