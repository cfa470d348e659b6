Second whole sign-off run of the slice
======================================

The slice RTL freed a line once from 2473d32 on, so we synthesized the slice again at f46bc91 (24,151 cells,
7,143 registers) and rebuilt its layout from the floorplan, with the port buffers of the first run's fix. The
whole run (``build/signoff/fwe_slice``) ended in SIGNOFF FAIL with 25 checks passed.

============ ======== ===============================================================================
check        verdict  cause
============ ======== ===============================================================================
mutants      FAIL     Yosys could not read ``rtl/slice/fwe_free_map.sv`` (RTL)
rtl          FAIL     the same file, in the reader of the RTL check
record       FAIL     no row for the slice in ``runs/signoff.csv`` yet
the other 25 PASS     electrical, bench, coverage and gatesim included
============ ======== ===============================================================================

Router violations at a watch way
--------------------------------

The first route of this netlist left three violations at one pin of ``u_watch_way2``:

::

    Violations left: 2 Metal Spacing on M4, 1 Lef58SpacingEndOfLine on M4.
      3 at ( 64.92 8.31 ) - ( 64.97 8.42 ): pins or wires hemmed in by obstructions or supply wires

The pin is ``rdata_out[50]``, 24 nm below the RAM's own M4 VDD stripe, which starts 24 nm inside the RAM. The pin
column lies midway between two M5 tracks, so the router reaches alternate pins by a via on the outer and on the
inner side. The inner via's M4 end sits under the stripe's end, and no amount of rerouting moved it: ripping up
the net and routing it again left the same three markers.

The route stage now puts a V4 blockage on the inner side of each RAM pin that lies within 48 nm of the RAM's own
M4 supply (956 pins in the slice), so those pins take the outer via. The blockages are removed after routing and
repair, before the final check and the save, because the macro grid's supply vias and the fill would otherwise
touch them (f46bc91).

================================== ============ ========== ==========
route stage                        violations   WNS (ns)   hold (ns)
================================== ============ ========== ==========
without blockages                  3            0.077      0.006
with blockages                     0            0.080      0.006
================================== ============ ========== ==========

Figures
-------

============ ================= ================= ============
figure       router (5_2)      sign-off          run 1
============ ================= ================= ============
setup WNS    +0.080 ns         +0.094 ns         +0.101 ns
hold WNS     +0.006 ns         +0.005 ns         +0.006 ns
power        .                 68.5 mW           68.6 mW
wire length  217.8 mm          217.8 mm          213.0 mm
============ ================= ================= ============

Slack is positive in func and shift at the slow, typical and fast corner. The four chains hold 1,786, 1,786, 1,786
and 1,785 flops.

Not layout
----------

Commit cea3da6 had added an assertion process to the free map whose event control (``@(posedge clk iff ...)``)
the mutant check and the RTL check cannot elaborate:

::

    rtl/slice/fwe_free_map.sv:234:5: error: unsupported language feature

The slice RTL dropped that process in 4306c85. Synthesis had left it out, so the netlist and this layout are the
same for both commits.
