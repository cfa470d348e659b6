Integration notes
=================

``fwe_top`` is delivered as a hard block in ASAP7 with the four ``fwe_slice`` blocks inside it, in two revisions (A and B) that share outline, pins and timing interfaces.
The ports, their protocols and their budgets are specified in doc/interface.rst, and the sizes below are derived in doc/plan.rst.

Clocks
------

* ``clk``, the core clock at 850 MHz, and ``csr_clk``, the register port clock at 200 MHz, asynchronous to each other. No phase relation is assumed and none needs to be balanced at chip level.
* In scan shift both run at 100 MHz.
* Both clocks must run while either reset is asserted, because all logic uses synchronous reset.
* The block's clock insertion delay is given in its Liberty views, from which the chip's tree is balanced.

Resets
------

* ``rst_n`` and ``csr_rst_n`` are asynchronous and active low, and are synchronized inside the block. They need no timing at chip level beyond the minimum length in doc/interface.rst.
* Assert both after power-up and after any scan shift, because the RAMs start unknown and the block clears them after ``rst_n``.
* ``csr_rst_n`` alone can be used to recover the register port without stopping traffic.
* After ``rst_n``, traffic starts when ``sn_ready`` and ``wr_ready`` rise. Software can poll STATUS.INIT_DONE instead.

Port budgets
------------

The budgets in doc/interface.rst are what the chip's side of each port must meet in functional mode.
For an input, that is the hub's clock-to-output and wire up to the block's pin.
For an output, it is the wire from the pin and the hub's setup time.
The block's timing assumes a BUFx2_ASAP7_75t_R driving each input and 4 fF on each output.
Every output except ``scan_out`` comes from a flop, so the chip sees no path through the block.

Pins and outline
----------------

* The outline has the long edge north, at the size that doc/plan.rst derives from the routed slice and that the first routed top has. It is fixed when the RTL is frozen.
* All stream buses leave the north edge, west to east: store notify, registration, flag store, wake lane 0, wake lane 1. Within an interface the order is that of its port table, each bus LSB first. The 428 pins are on M5, at the west end of the edge, above the block's I/O registers.
* The register port, scan, clocks and resets are on the west edge, with ``clk`` and ``rst_n`` at mid-height.
* No signal pins are on the south or east edges.
* The block routes up to M7 and its supply pins are on M7. Chip wiring over it must stay on M8 and above.

Scan
----

* 20 chains: ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` are slice k's, and bits 19 to 16 the top's own. Chain 19 is on ``csr_clk``, and every other chain on ``clk``.
* ``scan_en`` also enables every clock gate in the block, and forces ``scan_out`` low when it is low.
* The chain lengths are known after layout and are reported with the hand-off views.
* Scan ports have 30% of the shift period on each side.

Use by the hub and software
---------------------------

* In revision A the hub must send the whole value of the flag word after the store on ``sn_data``, whatever the byte mask.
* In revision B a store with a partial mask is ignored for matching and sets PARTIAL_STORE in its slice. ID tells the revisions apart.
* A thread must read its flag after registering, because a registration is woken only by stores that reach the block after it.
* A refused registration (REFUSED_FULL or REFUSED_RECORDS) is answered with a wake instead of waiting for room, and its thread falls back to polling. The wake can wait for a wake credit while its lane is back-pressured.
* The generation value of a barrier travels in the arrival data, so the hub chooses it and the block's counters keep no history that the threads depend on.

Hand-off views
--------------

Make builds every view from a clean checkout for both revisions. None is committed.

============= ======================================================================
view          content
============= ======================================================================
GDS           merged layout of the top with the slices and macros
LEF           outline, pins and obstructions of ``fwe_top``
Liberty       timing views at the slow and fast corners, per mode
netlist       final Verilog netlist of the top and of the slice
SPEF          extracted parasitics of each level at each corner
SDC           constraints of ``fwe_top`` per mode (``func``, ``shift``)
============= ======================================================================

Power
-----

These figures are measured on the final layouts with the testbench's workload activity:

* total power of ``fwe_slice`` and of ``fwe_top`` with its slices, at the typical corner,
* static IR drop on VDD and VSS inside the slice, at the top, and their sum at each slice,
* the share of SRAM, clock and logic power.

So far only the slice's own drop has been measured (doc/design_review.rst, row C5), and the other figures are not known yet.
The planned SRAM load is 156 mW for the whole block, and the IR-drop budget is split between the levels as doc/plan.rst derives.
