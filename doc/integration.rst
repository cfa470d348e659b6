Integration notes
=================

``fwe_top`` is delivered as a hard block in ASAP7 with the four ``fwe_slice`` blocks inside it, in two revisions (A and B) that share outline, pins and timing interfaces.
The ports, their protocols and their budgets are specified in the *fwe_top interface*, and the sizes below are derived in the plan.
Measured figures are collected in the table under `Figures`_, each with the run that made it, so that a new layout only changes that table.

Clocks
------

* ``clk``, the core clock at 850 MHz, and ``csr_clk``, the register port clock at 200 MHz, are asynchronous to each other. No phase relation is assumed and none needs to be balanced at chip level.
* In scan shift both run at 100 MHz.
* Both clocks must run while either reset is asserted, because all logic uses synchronous reset.
* The block's clock insertion delay is given in its Liberty views, from which the chip's tree is balanced. The mean arrival at the top's registers is listed under `Figures`_.

Resets
------

* ``rst_n`` and ``csr_rst_n`` are asynchronous and active low, and are synchronized inside the block. They need no timing at chip level beyond the minimum length in the *fwe_top interface*.
* Assert both after power-up and after any scan shift, because the RAMs start unknown and the block clears them after ``rst_n``.
* ``csr_rst_n`` alone can be used to recover the register port without stopping traffic.
* After ``rst_n``, traffic starts when ``sn_ready`` and ``wr_ready`` rise. Software can poll STATUS.INIT_DONE instead.

Port budgets
------------

The budgets in the *fwe_top interface* are what the chip's side of each port must meet in functional mode.
For an input, that is the hub's clock-to-output and wire up to the block's pin.
For an output, it is the wire from the pin and the hub's setup time.
The block's timing assumes a BUFx2_ASAP7_75t_R driving each input and 4 fF on each output.
Every output except ``scan_out`` comes from a flop, so the chip sees no path through the block.

Pins and outline
----------------

* The top is 474.66 x 316.44 um with the long edge north, and each slice is 149.04 um square. The outline is fixed since the RTL freeze.
* All stream buses leave the north edge, west to east: store notify, registration, flag store, wake lane 0, wake lane 1. Within an interface the order is that of its port table, each bus LSB first. The 428 bus pins are on M5, at the west end of the edge, above the block's I/O registers.
* The register port, scan, clocks and resets are on the west edge, with ``clk`` and ``rst_n`` at mid-height.
* No signal pins are on the south or east edges.
* The block routes up to M7 and its supply pins are on M7. Chip wiring over it must stay on M8 and above.

.. image:: ../runs/img/fwe_top_floorplan.png
   :width: 720

The floorplan of the top's final layout (``scripts/floorplan_picture.py``): the strip with the top's RAMs and logic on the west, the four slices in a 2 x 2 block on the east, and the pin groups by interface.

Scan
----

* 20 chains: ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` are slice k's, and bits 19 to 16 the top's own. Chain 19 is on ``csr_clk``, and every other chain on ``clk``.
* ``scan_en`` also enables every clock gate in the block, and forces ``scan_out`` low when it is low.
* Scan ports have 30% of the shift period on each side.
* ``make check-scan-shift-fwe_top`` shifts a pattern through every chain of the final netlists and prints each chain's length. The lengths are not among the hand-off files yet.

Use by the hub and software
---------------------------

* In revision A the hub must send the whole value of the flag word after the store on ``sn_data``, whatever the byte mask.
* In revision B a store with a partial mask is ignored for matching and sets PARTIAL_STORE in its slice. ID tells the revisions apart.
* A thread must read its flag after registering, because a registration is woken only by stores that reach the block after it.
* A refused registration (REFUSED_FULL or REFUSED_RECORDS) is answered with a wake instead of waiting for room, and its thread falls back to polling. The wake can wait for a wake credit while its lane is back-pressured.
* The generation value of a barrier travels in the arrival data, so the hub chooses it and the block's counters keep no history that the threads depend on.

Revisions A and B
-----------------

Both revisions have the same ports, outline, pins and budgets at the top.
They differ in what a partial store does and in status bit 7 of each slice, which the top reads.
Revision A is being closed again with bit 7 as a real net at both levels and with spare cells for the ECO, so the register rows below describe the signed-off layouts of 7d44e42 and will change with the new ones.
The *fwe_top interface* (section Sticky flags) is the reference for the sticky bits of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - port or register
     - revision A
     - revision B
   * - ``sn_mask``
     - ignored
     - a store with a mask other than 8'hFF is a partial store, which wakes no waiter
   * - slice ``st_flags[7]``
     - reads 0
     - PARTIAL_STORE, sticky
   * - slice ``st_clear[7]``
     - has no effect
     - clears PARTIAL_STORE
   * - slice registers of bit 7
     - none in the signed-off layout
     - the sticky flag and the register of its clear strobe
   * - SLICE_STICKY[k] on ``csr_rdata``
     - bits [1:0]
     - bits [1:0] and [7]
   * - top registers of bit 7
     - none in the signed-off layout
     - bit 7 of each slice's status and clear registers (8 flops)
   * - ID on ``csr_rdata``
     - 0x4657_0041
     - 0x4657_0042

The ECO adds its flops on existing clock leaves and scan chains, so chain lengths grow by the new flops and no port changes.

Power and drop
--------------

Power is measured on the final layouts with the testbench's workload activity at the typical corner, and the static drop on VDD and VSS at each level.
The top's run loads each slice with the power of the slice's own run (68.5 mW, named in the top's sign-off configuration), so the top's drop includes the slices' current through its straps.
``scripts/ir_sum.py`` (``make check-ir-sum``) adds the slice's own drop to the top's drop at each slice and compares the sum with the budget of 3% per rail, which the plan splits into 2.0% for the slice and 1.0% for the top.
The SRAMs have typical views only, so their share of power is an estimate.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into ``build/handoff/A`` and ``build/handoff/B`` from the final databases that the build folder holds (revision A from the layout flow's final stage, revision B from the ECO stage).
None is committed. ``make handoff-A`` or ``make handoff-B`` builds one revision, and ``make signoff`` builds both after the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``fwe_top.gds``
     - merged layout of the top with the slices' own GDS in its four copies. The kit's RAMs have no layout and stay as their LEF outlines and pins.
   * - ``fwe_top.lef``, ``fwe_slice.lef``
     - abstracts with outline, signal and supply pins and every routing layer in use blocked
   * - ``LEVEL_MODE_CORNER.lib``
     - timing model of each level for ``func`` and ``shift`` at ``slow``, ``typical`` and ``fast`` (12 files)
   * - ``fwe_top.v``, ``fwe_slice.v``
     - final netlists, without fillers and taps, which have no signal pins
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics of each level at each corner (6 files)
   * - ``LEVEL_MODE.sdc``
     - constraints of each level per mode, written out in full from a loaded session

Notes on the views:

* Each Liberty view is written in a session with one corner and one mode loaded, because with several corners the fast view takes the slow corner's clock-to-output and hides hold misses at the chip level.
* The Liberty views are written from the mode's SDC without ``set_driving_cell``, because the timing model counts the clock port's driving cell into every arc. The SDC files that are handed off keep the drivers.
* The functional views keep the scan ports' arcs, which the functional SDC would remove by holding ``scan_en`` low, because the chip times them in its own functional mode.
* Path exceptions given with ``-to`` are not carried into the timing model. They bound only the crossings between ``clk`` and ``csr_clk`` inside the block.
* The port budgets of the SDC files are referred to a register clock pin near the mean arrival at the slow corner, which the written file names. The files read without the sign-off command's helper procedures.
* The SPEF files come from the router's extraction with the kit's rules. The rules hold one process corner, so the three corners carry the same parasitics, as the sign-off command's own files do. The sign-off command's extraction reads less wire capacitance (a median of 13% less per net, compared on the top of 7d44e42).
* The top's Liberty views are written with the slice's hand-off views of the same revision, mode and corner, so revision B's top is modelled with revision B's slice.

``make check-views`` checks each revision's views:

* The router reads each level's LEF and netlist back and links them. Every instance must be on a known master, the top must hold four slices, and the LEF pins must be the netlist's ports in the same directions.
* The top's netlist is timed at each mode and corner with the slice's hand-off Liberty, the top's SPEF and SDC, in a session that loads nothing else. Every driver with loads must have parasitics, and setup and hold slack must lie within 2% of the clock period (23.5 ps) of the top's sign-off run, which is the tolerance of the sign-off record. The run must have passed on the same layout, or the check fails.
* Every SDC line must be an SDC command on quoted names, with no file, variable or other procedure.
* The GDS must have ``fwe_top`` as its only top cell, inside the LEF outline, with four copies of the slice's own layout.

``make check-views-bad`` runs the check on six spoilt copies of revision A's views, and each must fail for its planted reason: the top's LEF without the pin of ``scan_en``, a netlist cell on an unknown master, the slice's slow Liberty in place of its fast one, the top's SPEF cut off after 2,000 nets, the committed SDC, which sources a helper file, and a GDS whose slice holds no cells.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - revision A
     - revision B
     - run
   * - slice setup / hold slack
     - +0.095 / +0.005 ns
     - +0.095 / +0.005 ns
     - slice 4, ECO B
   * - top setup / hold slack
     - +0.049 / +0.006 ns
     - +0.048 / +0.006 ns
     - top 3, ECO B
   * - mean ``clk`` arrival at the top's registers (SS / TT / FF)
     - 0.511 / 0.367 / 0.284 ns
     - 0.511 / 0.367 / 0.284 ns
     - top 3, ECO B
   * - mean ``csr_clk`` arrival (SS / TT / FF)
     - 0.147 / 0.106 / 0.083 ns
     - 0.147 / 0.106 / 0.083 ns
     - top 3, ECO B
   * - clock skew / port skew at the top
     - 26 / 13 ps
     - 26 / 13 ps
     - top 3, ECO B
   * - slice power
     - 68.9 mW
     - 68.9 mW
     - slice 4, ECO B
   * - top power with its slices
     - 305.7 mW
     - 305.8 mW
     - top 3, ECO B
   * - of the top's power: macros (four slices at 68.5 mW and the top's RAMs)
     - 300.2 mW
     - 300.2 mW
     - top 3, ECO B
   * - of the top's power: clock, registers, logic, leakage
     - 1.64, 3.16, 0.70, 0.52 mW
     - 1.64, 3.16, 0.70, 0.52 mW
     - top 3, ECO B
   * - slice drop on VDD / VSS
     - 0.35% / 0.60%
     - not recorded
     - slice 4
   * - top drop on VDD / VSS
     - 0.35% / 0.37% (2.56 mV at ``u_slice2``)
     - 0.35% / 0.37%
     - top 3, ECO B
   * - slice and top drop summed at each slice
     - at most 0.96%
     - not run
     - ``make check-ir-sum`` on slice 4 and top 3
   * - placed cells, slice / top
     - 30,515 / 17,885
     - 30,541 / 17,968
     - slice 4, top 3, ECO B
   * - signal pins, slice / top
     - 190 / 552
     - 190 / 552
     - views
   * - top timed on its views against sign-off (worst of six)
     - 11.9 ps apart
     - 10.1 ps apart
     - views

Runs:

* slice 4: the record *Fourth whole sign-off run of the slice* (layout of 3401450).
* top 3: the record *Third whole sign-off run of the top* (layout of 7d44e42).
* ECO B: the record *Revision B ECO on the final layouts*, whose whole runs of ``fwe_slice_eco`` and ``fwe_top_eco`` passed. The top's arrival, skew, power and drop of revision B were read from that run's report.
* views: ``make check-views`` on revision A of 7d44e42 and on revision B as in ECO B.

Not measured yet: the drop sum and flat timing of revision B. ``make signoff`` runs both on revision B's whole runs (``make check-ir-sum-eco`` and ``make check-flat-timing-eco``), and neither has been run.
