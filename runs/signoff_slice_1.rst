First whole sign-off run of the slice
=====================================

We ran ``signoff run signoff/fwe_slice.toml`` on the routed slice of a4c58d4 (``build/signoff/fwe_slice``): the
depth-16 netlist of 64a290a's RTL, 30,865 placed cells, final stage and GDS rebuilt from that commit. The run took
11 minutes and ended in SIGNOFF FAIL.

======================= ======== ==========================================================================
check                   verdict  cause
======================= ======== ==========================================================================
electrical              FAIL     8 ports reach logic with no buffer between (layout)
bench                   OPEN     ``refusal_records`` in the directed run, listed in ``signoff/pending``
coverage, mutants       FAIL     both need the directed run to pass first
gatesim                 FAIL     directed run as above, and the wake lane's queue assertion from a random start
record                  FAIL     no row for the slice in ``runs/signoff.csv`` yet
the other 22            PASS
======================= ======== ==========================================================================

Timing passed in both modes at every corner: setup +0.101 ns and hold +0.006 ns by sign-off's own extraction,
against +0.089 ns and +0.004 ns by the router's. Power was 68.6 mW, and the drop on each supply passed its 2% limit.
DRC ran on 45 of the die's 225 windows, as the command does.

Ports without a buffer
----------------------

::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: rst_n, scan_out[0], scan_out[1],
    scan_out[2], scan_out[3] and 3 more

The timing reports name the other three as ``st_clear[0]``, ``st_clear[1]`` and ``wk_credit``. The flow buffered
nets for slew and load only, so a port with a light load kept the gate that synthesis had put behind it, and each
chain's AND with ``scan_en`` drove its ``scan_out`` directly. ``scan_en`` itself is held by case analysis in both
modes and is not judged.

The placement stage now runs ``buffer_ports`` on the inputs and outputs (910082f). That command passes by ports
that the functional SDC holds constant, which the gated ``scan_out`` ports are, so the scan stitching puts a
``BUFx2`` behind each gate itself (``scan_out_buffer_<k>``). On the placed slice only ``clk`` (before its tree)
and ``scan_en`` are left without a buffer of their own.

Not layout
----------

- The directed run fails at ``refusal_records``: a line's reserved record was freed twice when a store met the
  line's free. The slice RTL fixed it in 2473d32, and the row in ``signoff/pending`` has been dropped.
- The gate-level runs from the third random start and from all ones stopped at ``fwe_wake_lane.sv:208``, an
  assertion that fired before the synchronized reset had acted. It was removed in e97f0e1.
- Coverage and mutants could not run, because the directed run failed on the RTL without a mutant.

The slice's routed figures from this layout stay in ``layout_slice_first.rst``; the second run
(``signoff_slice_2.rst``) is made on the layout of the fixed RTL.
