Synthesis at ingress depth 16
=============================

The slice's ``INGRESS_DEPTH`` default became 16 after the first synthesis (``synth_first.rst``). We synthesized both
levels of commit d58d0de again with ``make synth``, from a clean export of the commit, to confirm the counts
against the estimates. The slice RTL also changed in between (bank rotation of free records, one head write a
walk), and the top's register block lost its reserved status flops.

Cell counts
-----------

=========== ================= ================== ========== ============
level       7682e76           d58d0de            estimate   difference
=========== ================= ================== ========== ============
fwe_slice   21,503 (depth 8)  23,949 (depth 16)  24,000     -0.2%
fwe_top     11,833            11,850             14,000     -15.4%
=========== ================= ================== ========== ============

The slice has 7,154 flops and 80 clock gates, the top 3,198 flops and 2 clock gates (counts from ``cells.rpt``).

Timing by the synthesis estimate
--------------------------------

- fwe_slice: met with 2 ps to spare. The latest paths now run in the match loop, from ``u_match.op_set_q[3]`` to
  ``u_match.lp_walk_target_q[2]`` (1113 ps of 1114 ps) and to ``u_match.reserve_count_q[2]``.
- fwe_top: met with 5 ps to spare, from ``u_barrier.update_forward_q`` to the barrier bank's write data.

The layout flow placed this slice netlist with scan chains stitched: its own report gives a WNS of +0.077 ns at
the slow corner after placement (``build/flow/fwe_slice/reports/3_place.figures``, 27,478 placed cells).

Checks run
----------

======================================================== =========================================================
check                                                    result
======================================================== =========================================================
``make equiv-synth-fwe_slice``, ``equiv-synth-fwe_top``  equivalent
``make equiv-placed-fwe_slice`` (placed, scan stitched)  equivalent, scan_en held at 0; the 3,422 tap cells dropped
``signoff --early`` slice on ``3_place.def``             pass (lock, placement taps, sdc, constrained, exceptions)
``signoff --early`` top on its netlist                   pass
``signoff --only lock,design,bench``, both levels        pass (nine bench runs)
``signoff --only crossings`` top, linked netlist         pass in func and shift
======================================================== =========================================================

The bench, early and crossing runs were made on the working tree while these commits landed, not on the clean
export. No whole sign-off run has been made, so slack, power, drop and the layout checks are not judged yet.

Logic checks ahead of the layout
--------------------------------

We ran sign-off's logic checks with the layout variable pointed at a DEF linked from each synthesized netlist, and
at the slice's placed DEF (``-D layout=...``), to settle the configurations before the first whole run.

==================== ============================ ==================================================================
level                final netlist taken          result
==================== ============================ ==================================================================
fwe_slice            linked synthesized netlist   rtl and equiv pass; structure lists only scan_in and scan_out
fwe_slice            ``3_place`` (scan stitched)  structure, equiv, rtl and crossings pass
fwe_top              linked synthesized netlist   rtl, equiv and crossings pass; structure lists only the top's
                                                  own scan_in[19:16] and scan_out[19:16]
==================== ============================ ==================================================================

They led to the allowed unread inputs (``op_mask`` in the slice, address bits [2:0] and ``csr_addr[1:0]`` at the
top) and to the crossing entries of the register port's resets. Note that on the placed slice sign-off does not
search the shift mode for crossings, because that mode only shifts the chains.
