Integration notes
=================

``fwe_top`` is delivered as a hard block in ASAP7 with the four ``fwe_slice`` blocks inside it, in two revisions (A and B) that share outline, pins and timing interfaces.
Revision A is the layouts of the slice and the top that ``make`` builds from 7df8342, and revision B is the ECO made on those two layouts.
They differ from the layouts of release 1.0 (slice of 13ac676, top of 0a40c6d) because ``scan_en`` is now timed in shift at both levels and the slice's layout flow buffers its port and repairs its hold (``runs/scan_enable.rst``).
The block comes in two speed grades.
The 850 MHz grade is release 1.1, and the 1 GHz grade is the same RTL, function, outlines, pins and chip-side port budgets closed at a 1.0 ns core clock at SS, with its own layouts (levels ``fwe_slice_1ghz`` and ``fwe_top_1ghz``, revision B as ``fwe_slice_1ghz_eco`` and ``fwe_top_1ghz_eco``).
Both grades' views name their cells ``fwe_top`` and ``fwe_slice``, so a chip takes the views of one grade.
The ports, their protocols and their budgets are specified in the *fwe_top interface*, and the sizes below are derived in the plan.
Measured figures are collected in the table under `Figures`_, each with the run that made it, so that a new layout only changes that table.

Clocks
------

* ``clk``, the core clock at 850 MHz (1 GHz in the 1 GHz grade), and ``csr_clk``, the register port clock at 200 MHz, are asynchronous to each other. No phase relation is assumed and none needs to be balanced at chip level.
* In scan shift both run at 100 MHz.
* Both clocks must run while either reset is asserted, because all logic uses synchronous reset.
* The block's clock insertion delay is given in its Liberty views, from which the chip's tree is balanced. The mean arrival at the top's registers is listed under `Figures`_.

Inside the block, ``clk`` reaches the four slices' clock pins through a trunk of four fixed BUFx12f cells: a feed at the mouth of the channel between the slices, a head midway along the channel, and a leaf for each pair of slices.
Both leaves lie about 80 um from the head, so the four pins see the same cells and wire.
The top's register tree is balanced against the feed, and the layout flow may add a stage ahead of the registers or a trim buffer ahead of the feed, to bring the slices' flops near 10 ps ahead of the top's registers at the slow corner.
Release 1.4's tops needed neither, because the tree alone put the slices' flops 13.5 ps ahead at 850 MHz and 16.5 ps ahead in the 1 GHz grade (clock tree stage log of each release run).
The four trunk cells are named ``clk_trunk_*``, and revision B leaves them as they are.

The top holds each slice's flops within 30 ps of the 174 top registers that talk to that slice, at both corners, because that is the clock spread between the two levels' port registers that the slice's port budgets allow for.
``make clock-report`` measures this offset on the top's final stage with the slices from their views, and ``make clock-report-flat`` on the whole sign-off runs of both levels.
Both results are under `Figures`_, where a negative offset means that the slice's flops see the clock first.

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
The budgets are the same in both grades, so the 1 GHz block keeps 176 ps less of each core cycle for itself.
In functional mode the scan ports keep 30% of the core period (353 ps at 850 MHz, 300 ps in the 1 GHz grade).

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's functional SDC gives each port a budget and a minimum against the top's registers across the channel, and the slice's sign-off runs, its hand-off views and the project's own checks are timed with them.
The op, credit and wake paths cross the channel without a transport register, so the slice must leave the top the whole channel of each port on the setup side, and must not pass data faster than the channel allows on the hold side.
An input's channel runs from the top register's clock pin to the first cell in the slice, and an output's from the last cell in the slice to the top register's data pin, with that register's setup time (at SS) or hold time (at FF) included.
``make channel-budgets`` measures every pin of every copy in flat timing of the top with its four slices, each with the parasitics of its own whole run: the longest path through the pin at SS and the shortest at FF, in func.

* A port's budget is its longest channel at SS among the four copies and all its bits, plus the 30 ps of clock offset between the top's registers and the slice's flops that the clock reports allow (`Clocks`_), rounded up to 10 ps.
* A port's minimum is its shortest channel at FF less the same 30 ps, rounded down to 10 ps. An input takes it as ``set_input_delay -min``, so the slice's hold check holds the shortest channel even when the slice's flops see the clock 30 ps after the top's registers.
* An output takes the same value as ``set_output_delay -min``. The timer requires an output to arrive no earlier than minus that delay after the clock, so a channel shorter than the offset gives a negative minimum, and the slice must then hold its output for the difference. For ``wk_waiter`` at 850 MHz the shortest channel is -1.9 ps (the top register's hold time is longer than the wire), the minimum is -40 ps, and the slice's output must change no earlier than 40 ps after the mean clock arrival at the slice's registers.

Each budget therefore leaves at least 30 ps of room over the longest channel (budget less channel at SS), and each minimum at least 30 ps under the shortest (channel at FF less minimum).
The scan ports are not measured. In functional mode they keep 30% of the core period (353 ps at 850 MHz), and in the grade the chain ends keep 520 ps and ``scan_en`` 300 ps, each with no minimum.

Synthesis and every layout stage read the same SDC with ``SDC_FLOW_BUDGETS`` set (by the layout's ``read_constraints`` and by the synthesis script), which keeps the budgets that the released layouts were closed with, so that those layouts build again byte for byte.
The ECO and metal-only stages and the slice's views for the top's layout read it through ``read_constraints`` as well.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - layouts
     - closed with (synthesis and layout)
     - signed off with (sign-off, views, own checks)
   * - 850 MHz slice of release 1.3: revision A, revision B and revision B in metal alone
     - 300 ps on every input, 250 ps on every output, minimum 0
     - the budgets and minimums of the 850 MHz table below, since 601f9d2
   * - 1 GHz slice of release 1.2: revisions A and B
     - the grade's budgets below, with ``op_mask`` at 680 ps beside ``op_data``, minimum 0
     - the same budgets with ``op_mask`` at 500 ps, and the minimums of the 1 GHz table below, since 83cfc95

Release 1.3's and release 1.2's record runs were signed off with the budgets that the layouts were closed with.
``make signoff`` rebuilds the same layouts and signs them off with the measured budgets.
On those layouts the whole runs of ``fwe_slice``, ``fwe_slice_eco``, ``fwe_slice_eco_metal``, ``fwe_slice_1ghz`` and ``fwe_slice_1ghz_eco`` passed with the budgets measured on the tops before the mend, every port with positive setup and hold slack (``runs/channels_1_4.rst``).
With the budgets of the mended 850 MHz top, ``fwe_slice`` passes every timing check with each port's slack as predicted; its first run failed only its record check, since its setup slack moved (``runs/channels_1_6.rst``).
The grade's revision B gains 5 ps of setup there (+0.042 ns), since its worst path ran from ``op_mask`` and had +36.6 ps under the 680 ps budget.

850 MHz
^^^^^^^

The channels were measured with ``make channel-budgets`` on the whole runs of the mended top (RTL of 1238964) in the
grade's clean clone of 685be61, revision A (``runs/channels_1_6.rst``).
The top's new layout lengthened several channels, so budgets were raised, and minimums lowered, where the channels
need it, never the other way: ``op_valid``, ``op_data``, ``op_waiter``, ``op_credit``, ``wk_valid``, ``wk_reason``,
``wk_credit``, ``st_flags``, ``st_clear`` and ``rst_n`` rose, and ``op_cond``, ``op_set``, ``wk_valid`` and
``st_flags`` took lower minimums. The other figures stay those of release 1.3's channels.
The longest channels lie in the far slices (``u_slice2`` and ``u_slice3``), and the shortest in the near ones.
The slack columns give each port's least slack in the whole run of ``fwe_slice`` with these budgets (setup at SS,
hold at FF, func, clone of 7084c80), each equal to its prediction in ``runs/channels_1_6.rst``.
``op_mask`` keeps 570 ps; its channel in revision B is measured by ``make op-mask-channel``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 9 9 8 8

   * - slice port
     - direction
     - channel at SS (ps)
     - channel at FF (ps)
     - budget (ps)
     - minimum (ps)
     - room at SS (ps)
     - room at FF (ps)
     - slack at SS (ps)
     - slack at FF (ps)
   * - ``op_valid``
     - input
     - 364.1
     - 75.0
     - 400
     - 30
     - 35.9
     - 45.0
     - +197.7
     - +57.6
   * - ``op_kind``
     - input
     - 224.1
     - 59.8
     - 310
     - 20
     - 85.9
     - 39.8
     - +604.2
     - +43.0
   * - ``op_set``
     - input
     - 525.1
     - 48.5
     - 570
     - 10
     - 44.9
     - 38.5
     - +271.7
     - +32.7
   * - ``op_tag``
     - input
     - 558.6
     - 50.2
     - 620
     - 20
     - 61.4
     - 30.2
     - +144.5
     - +42.9
   * - ``op_offset``
     - input
     - 519.3
     - 52.6
     - 580
     - 20
     - 60.7
     - 32.6
     - +322.5
     - +43.4
   * - ``op_data``
     - input
     - 702.2
     - 48.2
     - 740
     - 10
     - 37.8
     - 38.2
     - +79.0
     - +32.4
   * - ``op_cond``
     - input
     - 217.7
     - 49.7
     - 280
     - 10
     - 62.3
     - 39.7
     - +595.2
     - +32.7
   * - ``op_waiter``
     - input
     - 245.5
     - 47.1
     - 280
     - 10
     - 34.5
     - 37.1
     - +569.0
     - +33.2
   * - ``op_credit``
     - output
     - 659.8
     - 36.9
     - 690
     - 0
     - 30.2
     - 36.9
     - +256.8
     - +73.2
   * - ``wk_valid``
     - output
     - 402.9
     - 16.5
     - 440
     - -20
     - 37.1
     - 36.5
     - +474.3
     - +63.4
   * - ``wk_waiter``
     - output
     - 383.5
     - -0.6
     - 430
     - -40
     - 46.5
     - 39.4
     - +310.3
     - +55.0
   * - ``wk_reason``
     - output
     - 350.4
     - -1.9
     - 390
     - -40
     - 39.6
     - 38.1
     - +411.6
     - +77.9
   * - ``wk_seq``
     - output
     - 342.4
     - -0.6
     - 380
     - -40
     - 37.6
     - 39.4
     - +457.8
     - +38.6
   * - ``wk_credit``
     - input
     - 421.8
     - 56.6
     - 460
     - 20
     - 38.2
     - 36.6
     - +458.4
     - +44.5
   * - ``st_flags``
     - output
     - 580.7
     - 37.4
     - 620
     - 0
     - 39.3
     - 37.4
     - +359.2
     - +56.3
   * - ``st_clear``
     - input
     - 598.2
     - 45.6
     - 630
     - 10
     - 31.8
     - 35.6
     - +255.0
     - +38.0
   * - ``rst_n``
     - input
     - 175.3
     - 53.8
     - 210
     - 10
     - 34.7
     - 43.8
     - +703.1
     - +33.6

Every port keeps at least 30 ps of room on both sides. The least is 30.2 ps on ``op_credit`` at SS and on ``op_tag``
at FF, and the least slack 78.98 ps at SS and 32.4 ps at FF, both on ``op_data``.

Before 6e9ae12 the slice was signed off with the 300 and 250 ps that it was closed with, which came from an estimate of a repeated channel to the far slices.
Release 1.1's and release 1.3's own tops do not keep to that estimate. On release 1.3, 14 of the 17 ports that revision A times, and ``op_mask`` in revision B, had less than the offset as room, so the slice's own sign-off did not cover their channels.
Flat timing of the top with its slices times these paths on both sides and holds them in every release (`Figures`_).

1 GHz grade
^^^^^^^^^^^

The grade's slice is signed off against the channels of its own top. The figures below are those of the mended top (layout of 7084c80, clone of d41cc15, ``runs/channels_1_6.rst``), on which ``wk_valid`` rose to 380 ps and the minimums of ``op_offset``, ``st_flags``, ``wk_reason`` and ``wk_seq`` fell by 10 ps; the rest of this section tells how the earlier figures came about.
They were measured with ``make channel-budgets GRADE=1ghz`` at 6e5d58e, on the record runs of revision A (clean clone of b18893d) and of revision B in metal alone (clean clone of 6e5d58e), each figure the worst of the two.
Each budget is the larger of the port's earlier budget and its longest channel plus the 30 ps offset, rounded up to 10 ps, so no budget was lowered.
The earlier budgets were derived in the same way from release 1.1's 850 MHz top (``runs/grade_1ghz_trials.rst``), and seven ports rise above them: ``op_kind`` from 330 to 420 ps, ``wk_seq`` from 390 to 420 ps, ``op_offset``, ``op_cond``, ``rst_n`` and ``wk_reason`` by 20 ps and ``wk_waiter`` by 10 ps.
The minimums follow the grade's top as placed again (6e5d58e): ``op_valid`` and ``wk_credit`` take 20 ps and ``st_flags`` -20 ps.
``op_mask`` has 500 ps of its own instead of ``op_data``'s 680 ps, and the grade's top SDC holds each ``op_mask`` wire to 470 ps, the budget less the offset.
``op_mask`` has paths only in revision B, and ``make op-mask-channel`` on the metal-only runs measures 118.5 to 283.9 ps over its 32 bits, with the worst flat path through the pins at +345.5 ps.

The grade's layouts were closed with the earlier budgets, with ``op_mask`` beside ``op_data`` at 680 ps and no minimum, and synthesis and the layout flow keep those through ``SDC_FLOW_BUDGETS``, so the netlists and final DEFs are release 1.4's byte for byte.
Sign-off, the hand-off views and the own checks read the budgets below.
The slack columns give each port's least slack in the whole run of record of ``fwe_slice_1ghz`` with these budgets (setup at SS, hold at FF, func, clone of d41cc15); revision B and metal-only revision B are not yet run with them.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 9 9 8 8

   * - slice port
     - direction
     - channel at SS (ps)
     - channel at FF (ps)
     - budget (ps)
     - minimum (ps)
     - room at SS (ps)
     - room at FF (ps)
     - slack at SS (ps)
     - slack at FF (ps)
   * - ``op_valid``
     - input
     - 332.5
     - 75.1
     - 440
     - 20
     - 107.5
     - 55.1
     - +126.3
     - +33.6
   * - ``op_kind``
     - input
     - 255.7
     - 59.2
     - 420
     - 20
     - 164.3
     - 39.2
     - +267.1
     - +35.5
   * - ``op_set``
     - input
     - 481.4
     - 52.0
     - 530
     - 20
     - 48.6
     - 32.0
     - +144.7
     - +32.6
   * - ``op_tag``
     - input
     - 544.5
     - 49.7
     - 600
     - 10
     - 55.5
     - 39.7
     - +73.1
     - +22.7
   * - ``op_offset``
     - input
     - 489.3
     - 57.0
     - 570
     - 20
     - 80.7
     - 37.0
     - +168.0
     - +36.4
   * - ``op_data``
     - input
     - 562.1
     - 48.1
     - 680
     - 10
     - 117.9
     - 38.1
     - +40.9
     - +23.0
   * - ``op_cond``
     - input
     - 196.0
     - 48.6
     - 280
     - 10
     - 84.0
     - 38.6
     - +440.9
     - +28.6
   * - ``op_waiter``
     - input
     - 229.7
     - 49.8
     - 280
     - 10
     - 50.3
     - 39.8
     - +409.0
     - +22.5
   * - ``op_credit``
     - output
     - 559.8
     - 35.3
     - 690
     - 0
     - 130.2
     - 35.3
     - +140.5
     - +48.5
   * - ``wk_valid``
     - output
     - 345.7
     - 15.7
     - 380
     - -20
     - 34.3
     - 35.7
     - +366.4
     - +57.6
   * - ``wk_waiter``
     - output
     - 376.1
     - -5.8
     - 440
     - -40
     - 63.9
     - 34.2
     - +216.0
     - +58.2
   * - ``wk_reason``
     - output
     - 351.0
     - -2.8
     - 400
     - -40
     - 49.0
     - 37.2
     - +280.4
     - +65.8
   * - ``wk_seq``
     - output
     - 345.6
     - -1.3
     - 420
     - -40
     - 74.4
     - 38.7
     - +229.4
     - +63.6
   * - ``wk_credit``
     - input
     - 390.3
     - 61.4
     - 460
     - 20
     - 69.7
     - 41.4
     - +298.4
     - +38.5
   * - ``st_flags``
     - output
     - 517.5
     - 5.0
     - 610
     - -30
     - 92.5
     - 35.0
     - +195.2
     - +27.7
   * - ``st_clear``
     - input
     - 507.5
     - 42.3
     - 620
     - 10
     - 112.5
     - 32.3
     - +137.4
     - +25.1
   * - ``rst_n``
     - input
     - 158.2
     - 52.6
     - 210
     - 20
     - 51.8
     - 32.6
     - +485.4
     - +36.8

Every port keeps at least 30 ps of room on both sides: the least is 34.3 ps on ``wk_valid`` at SS and 32.0 ps on ``op_set`` at FF.
The slice's run of record passes on every port, the least being ``op_data`` at +40.9 ps (setup, unchanged budget) and ``op_waiter`` at +22.5 ps (hold). In release 1.5 ``op_kind`` kept +111.0 ps at 420 ps in revision B in metal alone, where the change taps its first buffer for a spare gate.
Release 1.4 signed the grade off with the earlier budgets, under which ``op_kind`` was 56.7 ps over its budget and six ports kept 9.2 to 22.2 ps, so flat timing alone held them (design review, S2 and G5).
Flat timing still times these paths on both sides, and its thinnest path, at a top output port, is described in the plan (The grade's thinnest flat path).

A chip that rebuilds the top around either grade's slice must keep each channel at SS within the slice's budget less the clock offset, and each channel at FF at least the slice's minimum plus the offset, or time the top flat with the slice.

Pins and outline
----------------

* The top is 474.66 x 316.44 um (150,201 um²) with the long edge north, and each slice is 149.04 um square (22,213 um²). The goals of the specification are at most 153,500 um² for the top and 22,700 um² for the slice.
* The outline is fixed since the RTL freeze. Both re-closed layouts, revision B and the 1 GHz grade keep it.
* All stream buses leave the north edge, west to east: store notify, registration, flag store, wake lane 0, wake lane 1. Within an interface the order is that of its port table, each bus LSB first. The 428 bus pins are on M5, at the west end of the edge, above the block's I/O registers.
* The register port, scan, clocks and resets are on the west edge, with ``clk`` and ``rst_n`` at mid-height.
* No signal pins are on the south or east edges.
* The block routes up to M7 and its supply pins are on M7. Chip wiring over it must stay on M8 and above.

.. image:: ../runs/img/fwe_top_floorplan.png
   :width: 720

The top's floorplan (``scripts/floorplan_picture.py``): the strip with the top's RAMs and logic on the west, the four slices in a 2 x 2 block on the east, and the pin groups by interface.

Scan
----

* 20 chains: ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` are slice k's, and bits 19 to 16 the top's own. Chain 19 is on ``csr_clk``, and every other chain on ``clk``.
* ``scan_en`` also enables every clock gate in the block, and forces ``scan_out`` low when it is low.
* Scan ports have 30% of the shift period on each side.
* ``make check-scan-shift-fwe_top`` shifts a pattern through every chain of the final netlists and prints each chain's length, which is listed under `Figures`_. The lengths are not among the hand-off files yet.
* The spare flops of both levels sit in the chains and are counted in their lengths. Revision B adds no flop, so its chains are those of revision A.

Use by the hub and software
---------------------------

* In revision A the hub must send the whole value of the flag word after the store on ``sn_data``, whatever the byte mask.
* In revision B a store with a partial mask is ignored for matching and sets PARTIAL_STORE in its slice. ID tells the revisions apart.
* A thread must read its flag after registering, because a registration is woken only by stores that reach the block after it.
* The hub must make a flag store's value visible to reads before it passes on any registration that it sends after taking that flag store on ``fs_``. A registration accepted up to that transfer is matched before the flag store, so every thread either is woken by it or reads its value.
* A refused registration (REFUSED_FULL or REFUSED_RECORDS) is answered with a wake instead of waiting for room, and its thread falls back to polling. The wake can wait for a wake credit while its lane is back-pressured.
* The generation value of a barrier travels in the arrival data, so the hub chooses it and the block's counters keep no history that the threads depend on.

Revisions A and B
-----------------

Both revisions have the same ports, outline, pins and budgets at the top.
They differ in what a partial store does and in status bit 7 of each slice, which the top reads.
Bit 7 is a real net with its registers at both levels in both revisions, so revision B adds no register and changes only logic between existing ones.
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
   * - slice ``op_mask``
     - loaded by the port buffers, whose outputs are open
     - read through the port buffers
   * - slice ``st_flags[7]``
     - a sticky flop that reads 0
     - PARTIAL_STORE, sticky
   * - slice ``st_clear[7]``
     - has no effect, since the bit reads 0
     - clears PARTIAL_STORE
   * - slice registers of bit 7
     - the sticky flop and the register of its clear strobe
     - the same, with the flop set by a partial store
   * - top registers of bit 7
     - bit 7 of each slice's status and clear registers (8 flops)
     - the same
   * - SLICE_STICKY[k] on ``csr_rdata``
     - bits [1:0], and bit 7 reads 0
     - bits [1:0] and [7]
   * - ID on ``csr_rdata``
     - 0x4657_0041
     - 0x4657_0042

Revision B is made on revision A's frozen placement and clock trees.
Its new gates go onto spare cells where spares of the right function lie close enough, and the cells that it adds and the spares that it rewires are listed under `Figures`_.

Revision B also comes in a second form, made in metal alone (``fwe_slice_eco_metal`` and ``fwe_top_eco_metal``, and in the grade ``fwe_slice_1ghz_eco_metal`` and ``fwe_top_1ghz_eco_metal``, hand-off revision M).
Its function, ports, pins and budgets are revision B's, and every cell of revision A keeps its place, master and flavour.
Which form to take depends on the masks:

* Before revision A's base layers go to masks, take the placement-frozen revision B. It adds cells (8 in the slice and 5 at the top at 850 MHz, 14 and 1 in the grade), so it needs a full mask set.
* Once revision A's base layers are on masks, take revision B in metal alone. It adds and moves no cell, and its wiring changes on M1 to M4 and V1 to V3 alone, so it needs those seven masks at both levels. V4 to M6 in the slice and V4 to M7 at the top are revision A's, which the sign-off command's frozen check compares layer by layer.

Both forms are built on the layouts of release 1.3, whose top carries a third spare set for the metal-only change (`Spare cells and port buffers`_). Revision A's slice and both forms of the slice's revision B are those of release 1.1, byte for byte (``runs/eco_metal.rst``).
In the grade, both forms are built on release 1.2's slice and on the grade's top as placed again in release 1.4 with its own decode set (``runs/eco_metal_grade.rst``), and both passed the grade's release run (``runs/make_signoff_grade_4.rst``).

Spare cells and port buffers
----------------------------

Revision A carries the cells that revision B uses, and the same cells stay in place in revision B.

* Each level has two spare sets beside the logic that the change touches. In the slice, ``loop`` is by the match loop's registers and ``status`` by the sticky status flops. At the top, ``status`` is by the slices' sticky registers in the register block and ``read`` by the register port's response register.
* Since release 1.3 the 850 MHz top has a third set, ``decode``, of 18 gates and buffers without flops, by the register port's held request word, whose address decode the metal-only revision B reads. The 1 GHz grade's top has its own ``decode`` set since release 1.4, anchored on both the ID decode and the ID bits' next-state gates, 3 to 4 um from each.
* Each set holds 18 gates and buffers and 3 scan flops (``decode`` no flops), and every spare has a tie cell of its own that holds its inputs low. The spares are named ``spare_SET_N``, fixed and dont_touch, and their outputs are open until the ECO uses them.
* The spare flops are on the clock leaf of their nearest register and in the scan chains.
* Each of the slice's eight ``op_mask`` pins drives a BUFx2_ASAP7_75t_R at the pin, fixed and dont_touch, with its output open in revision A. The slice's Liberty views therefore give every ``op_mask`` pin a real load, listed under `Figures`_, and the top's wires to the pins are sized for it in revision A already. No path ends behind the buffers in revision A, so those wires are timed only in revision B, which connects the buffers' outputs to its new logic (``make op-mask-channel``).

Power and drop
--------------

Power is measured on the final layouts with the testbench's workload activity at the typical corner, and the static drop on VDD and VSS at each level.
The top's run loads each slice with the power that the top's sign-off configuration names (68.5 mW, 0.2% under the 68.6 mW of the slice's record run, ``runs/make_signoff_2.rst``), so the top's drop includes the slices' current through its straps.
``scripts/ir_sum.py`` (``make check-ir-sum``) adds the slice's own worst drop to the top's drop at each slice and compares the sum with the budget of 3% per rail, which the plan splits into 2.0% for the slice and 1.0% for the top.
``make check-ir-sum-eco`` does the same on revision B's whole runs.
In the 1 GHz grade the slice measures 74.2 mW at 1.0 ns on the same workload (68.6 mW at 850 MHz) in the grade's record runs (``runs/grade_1ghz_signoff.rst``), and the grade's top configurations load each slice with 74.2 mW, so the top's drop counts the faster slice's current.
The grade's runs use the same supply pins and the same budgets, and ``make check-ir-sum`` sums its drops in the same way.
The SRAMs have typical views only, so their share of power is an estimate.

The drop figures assume an ideal feed along every supply pin shape, because the sign-off runs are given no supply sources.
At the top each net is held at its nominal voltage over its 49 pin shapes on M7, and each shape runs the full core height (314.3 um, from y = 1.07 to 315.37 um).
The pairs stand mostly 10.8 um apart, with extra pairs over the middle of every column of slices and RAMs.
The slice's run feeds its own 27 M6 pin shapes per net in the same way.
The top's run draws each slice's current at the middle of the slice's pins, so the slice's M6 between the top's M7 crossings is in neither run.

The chip must therefore tie every M7 strap pair of the top to its grid above, along the strap's whole length and at a close pitch, so that the feed comes near the one that was measured.
A chip grid that connects only at a few points, or leaves straps out, is not covered by the figures under `Figures`_.
Its drop must be checked again at the top with the chip's connection points given to the sign-off command as supply sources.
No other feed has been measured.

Building each grade
-------------------

``make signoff`` builds the 850 MHz block from a clean checkout into ``build``.
It builds revision A, the placement-frozen revision B and revision B in metal alone at both levels to GDS, runs the six whole sign-off runs (``fwe_slice``, ``fwe_top``, ``fwe_slice_eco``, ``fwe_top_eco``, ``fwe_slice_eco_metal``, ``fwe_top_eco_metal``) one at a time, then the project's own checks, and writes and checks the hand-off views.
``make signoff GRADE=1ghz`` does the same for the 1 GHz grade into ``build/1ghz``, with the grade's constraints (``constraints/*_1ghz_*.sdc``), flow settings (``flow/fwe_slice/1ghz.tcl``, ``flow/fwe_top/1ghz.tcl``) and sign-off configurations (``fwe_slice_1ghz``, ``fwe_top_1ghz`` and their ``_eco`` and ``_eco_metal`` forms).
Every other file is shared by the grades.
With no grade given, every stage runs the commands that it ran before the grade was added, and a build of f842cc6 rebuilt release 1.1's four final DEFs byte for byte (``runs/release_1_1_rebuild.rst``).
``SIGNOFF_RUN_FLAGS=--release`` makes the whole runs release runs in either grade.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into ``build/handoff/A`` and ``build/handoff/B`` from the final databases that the build folder holds (revision A from the layout flow's final stage, revision B from the ECO stage), and those of revision B in metal alone into ``build/handoff/M`` (from the metal-only stage).
``make handoff GRADE=1ghz`` writes the grade's views into ``build/1ghz/handoff/A``, ``B`` and ``M`` under the same file names.
None is committed. ``make handoff-A``, ``make handoff-B`` or ``make handoff-M`` builds one revision, and ``make signoff`` builds all three after the sign-off runs, whose parasitics the views carry.

The 850 MHz views of record are those that release 1.6's run of ``make signoff`` wrote in its clean clone, on the design of 21cbc63 with the view writer of 5faa89e. ``make check-views`` passed on them for all three revisions, with setup within 4.6 ps and hold within 1.1 ps of sign-off against the 23.5 ps and 5.0 ps allowed (``runs/make_signoff_6.rst``). Release 1.4's views (clean clone of 041a1d9, ``runs/make_signoff_4.rst``) come from the RTL before 1238964.
Views in any other build folder must be written again with ``make handoff`` from those layouts before a file is taken from there.

The 1 GHz grade's views of record are those that release 1.6's run of ``make signoff GRADE=1ghz`` wrote in its clean clone, on the design of 21cbc63 with the view writer of d468cf1. ``make check-views`` passed on them for all three revisions, with setup within 2.9 ps and hold within 1.8 ps of sign-off against the 20.0 ps and 5.0 ps allowed (``runs/make_signoff_grade_6.rst``). Release 1.5's views (clean clone of 102f639) come from the RTL before 1238964.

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
     - parasitics of each level at each corner from its sign-off run (6 files)
   * - ``LEVEL_MODE.sdc``
     - constraints of each level per mode, written out in full from a loaded session

Notes on the views:

* Each Liberty view is written in a session with one corner and one mode loaded, because with several corners the fast view takes the slow corner's clock-to-output and hides hold misses at the chip level.
* The Liberty views are written from the mode's SDC without ``set_driving_cell``, because the timing model counts the clock port's driving cell into every arc. The SDC files that are handed off keep the drivers, named by cell alone as in the source SDC.
* The functional views keep the scan ports' arcs, which the functional SDC would remove by holding ``scan_en`` low, because the chip times them in its own functional mode.
* The shift SDC leaves ``scan_en`` free, so it is timed as data to every scan flop and clock gate at the shift clock. The top also times it against ``csr_clk`` for the register port's chain, each arrival against the flops of its own clock.
* Path exceptions given with ``-to`` are not carried into the timing model. They bound only the crossings between ``clk`` and ``csr_clk`` inside the block.
* The port budgets of the SDC files are referred to a register clock pin, which the written file names. The files read without the sign-off command's helper procedures.
* Since 101f10c the SDC files are written in a session that loads all three corners with their extracted wires, so the port budgets reference the register nearest the mean clock arrival at every corner. The views of record of both grades were written so. Release 1.1's views were written before, with the slow corner alone and no parasitics, and reference a register near the mean arrival at the slow corner; written again with the change, they also pass ``make check-views``, with hold within 2.7 ps and setup within 11.8 ps of sign-off (``runs/grade_1ghz_signoff.rst``).
* The SPEF files are the extraction of each level's whole sign-off run of the same revision, so the chip times the wires that sign-off timed. The kit's extraction rules hold one process corner, so the three corners carry the same parasitics. The router's own extraction, which earlier views carried, reads more wire capacitance (a median of 13% more per net, compared on the top of 7d44e42).
* The top's Liberty views are written with the slice's hand-off views of the same revision, mode and corner, so revision B's top is modelled with revision B's slice.

``make check-views`` checks each revision's views:

* The router reads each level's LEF and netlist back and links them. Every instance must be on a known master, the top must hold four slices, and the LEF pins must be the netlist's ports in the same directions.
* The top's netlist is timed at each mode and corner with the slice's hand-off Liberty, the top's SPEF and SDC, in a session that loads nothing else. Every driver with loads must have parasitics, setup slack must lie within 2% of the clock period (23.5 ps at 850 MHz, 20 ps in the 1 GHz grade) of the top's sign-off run, which is the tolerance of the sign-off record, and hold slack within 5 ps, a quarter of the top's hold margin, so that the views cannot hide a hold miss. The run must have passed on the same layout, or the check fails.
* Every SDC line must be an SDC command on quoted names, with no file, variable or other procedure.
* The GDS must have ``fwe_top`` as its only top cell, inside the LEF outline, with four copies of the slice's own layout.

``make check-views-bad`` runs the check on six spoilt copies of revision A's views, and each must fail for its planted reason: the top's LEF without the pin of ``scan_en``, a netlist cell on an unknown master, the slice's slow Liberty in place of its fast one, the top's SPEF cut off after 2,000 nets, the committed SDC, which sources a helper file, and a GDS whose slice holds no cells.

Figures
-------

Every column comes from release 1.6's runs of ``make signoff`` on the mended RTL, in clean clones: the 850 MHz columns from ``runs/make_signoff_6.rst`` and the 1 GHz columns from ``runs/make_signoff_grade_6.rst``. The run column names the step of that run that gave each figure, listed below.
Revision B in metal alone has the same cells and clock tree as revision A; its own figures are in the same records.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - figure
     - 850 MHz, revision A
     - 850 MHz, revision B
     - 1 GHz, revision A
     - 1 GHz, revision B
     - run
   * - slice setup / hold slack
     - +0.0790 / +0.0109 ns
     - +0.0796 / +0.0109 ns
     - +0.0409 / +0.0087 ns
     - +0.0419 / +0.0087 ns
     - slice, ECO B
   * - top setup / hold slack
     - +0.0357 / +0.0215 ns
     - +0.0357 / +0.0217 ns
     - +0.0500 / +0.0179 ns
     - +0.0500 / +0.0179 ns
     - top, ECO B
   * - setup / hold slack flat across both levels
     - +0.0274 / +0.0025 ns
     - +0.0280 / +0.0024 ns
     - +0.0512 / +0.0087 ns
     - +0.0509 / +0.0087 ns
     - flat
   * - setup slack of the far slices' boundary paths, flat (``u_slice3`` / ``u_slice2``)
     - +0.145 / +0.098 ns
     - +0.146 / +0.098 ns
     - +0.151 / +0.154 ns
     - +0.151 / +0.153 ns
     - flat
   * - mean ``clk`` arrival at the top's port registers (SS / TT / FF)
     - 0.537 / 0.380 / 0.290 ns
     - 0.537 / 0.380 / 0.290 ns
     - 0.455 / 0.331 / 0.259 ns
     - 0.455 / 0.331 / 0.259 ns
     - top, ECO B
   * - mean ``csr_clk`` arrival (SS / TT / FF)
     - 0.158 / 0.113 / 0.088 ns
     - 0.158 / 0.113 / 0.088 ns
     - 0.139 / 0.100 / 0.078 ns
     - 0.139 / 0.100 / 0.078 ns
     - top, ECO B
   * - clock skew / port skew at the top
     - 21.5 / 13.2 ps
     - 21.5 / 13.2 ps
     - 30.5 / 16.8 ps
     - 30.5 / 16.8 ps
     - top, ECO B
   * - slice flops against their top registers, final stage (SS / FF)
     - -4.1 to -0.8 / +5.7 to +9.7 ps
     - not run
     - -11.9 to -5.6 / -5.1 to -1.2 ps
     - not run
     - checks
   * - slice flops against their top registers, flat (SS / FF)
     - -3.4 to -0.1 / +7.7 to +12.0 ps
     - -3.3 to -0.1 / +7.7 to +12.0 ps
     - -11.9 to -7.3 / -3.6 to -1.5 ps
     - -11.9 to -7.3 / -3.6 to -1.5 ps
     - flat
   * - ``op_mask`` pin load in the slice's views (SS / TT / FF)
     - 0.618 to 0.630 / 0.646 to 0.658 / 0.689 to 0.701 fF (layout views), 0.610 to 0.622 / 0.638 to 0.650 / 0.680 to 0.693 fF (hand-off views)
     - the same
     - 0.612 to 0.647 / 0.640 to 0.675 / 0.683 to 0.718 fF (layout views), 0.604 to 0.633 / 0.631 to 0.661 / 0.674 to 0.703 fF (hand-off views)
     - the same
     - checks
   * - ``op_mask`` channel, flat at SS, and worst setup slack through it
     - no path (open buffers)
     - 119.8 to 224.7 ps, +573.7 ps
     - no path (open buffers)
     - 118.7 to 205.1 ps, +463.6 ps
     - op_mask
   * - slice power
     - 68.6 mW
     - 68.6 mW
     - 74.2 mW
     - 74.2 mW
     - slice, ECO B
   * - top power with its slices
     - 306.6 mW
     - 306.6 mW
     - 333.0 mW
     - 333.0 mW
     - top, ECO B
   * - of the top's power: macros (four slices at 68.5 or 74.2 mW and the top's RAMs)
     - 300.2 mW
     - 300.2 mW
     - 325.5 mW
     - 325.5 mW
     - top, ECO B
   * - of the top's power: clock, registers, logic, leakage
     - 2.02, 3.61, 0.69, 0.52 mW
     - 2.02, 3.61, 0.70, 0.52 mW
     - 2.31, 4.24, 1.01, 0.55 mW
     - 2.31, 4.24, 1.02, 0.55 mW
     - top, ECO B
   * - slice drop on VDD / VSS
     - 0.24% / 0.29%
     - 0.24% / 0.29%
     - 0.28% / 0.36%
     - 0.28% / 0.36%
     - slice, ECO B
   * - top drop on VDD / VSS
     - 0.35% / 0.50% (3.51 mV on VSS at ``clkbuf_leaf_155_clk``, 0.37% at ``u_slice2``)
     - the same
     - 0.38% / 0.40% (2.77 mV on VSS at ``u_slice2``)
     - 0.38% / 0.40% (2.77 mV on VSS at ``u_slice2``)
     - top, ECO B
   * - slice and top drop summed at each slice
     - at most 0.653% (VSS at ``u_slice2`` and ``u_slice3``)
     - at most 0.653%
     - at most 0.757% (VSS at ``u_slice2`` and ``u_slice3``)
     - at most 0.757%
     - ir sum
   * - placed cells, slice / top
     - 32,850 / 20,884
     - 32,855 / 20,888
     - 31,829 / 20,044
     - 31,840 / 20,046
     - slice, top, ECO B
   * - slice utilization (cells, taps and RAMs over the core)
     - 54.29%
     - 54.29%
     - 53.87%
     - 53.88%
     - slice, ECO B
   * - SLVT share of cells, slice / top
     - 0.00% / 0.00%
     - 0.00% / 0.00%
     - 4.76% / 9.61%
     - 4.77% / 9.61%
     - make signoff, SLVT B
   * - spare and tie cells, slice / top
     - 84 / 120, and 8 ``op_mask`` buffers in the slice
     - the same cells in place
     - 84 / 120, and 8 ``op_mask`` buffers in the slice
     - the same cells in place
     - ECO cells
   * - cells added by the ECO, slice / top (limits 200 / 50)
     - \
     - 8 / 4
     - \
     - 14 / 2
     - ECO B, ECO cells
   * - spares rewired by the ECO, slice / top
     - \
     - 1 of 42 / 5 of 60
     - \
     - 1 of 42 / 5 of 60
     - ECO cells
   * - scan chain lengths, each slice
     - 1,788, 1,788, 1,788, 1,787
     - the same
     - 1,788, 1,788, 1,788, 1,787
     - the same
     - make signoff
   * - scan chain lengths, the top's own (bits 16 to 19)
     - 1,186, 1,186, 1,184, 86
     - the same
     - 1,186, 1,186, 1,184, 86
     - the same
     - make signoff
   * - signal pins, slice / top
     - 190 / 552
     - 190 / 552
     - 190 / 552
     - 190 / 552
     - views
   * - top timed on its views against sign-off (worst of six)
     - setup 4.6 ps apart (shift, fast), hold 1.1 ps
     - setup 2.4 ps apart (shift, fast), hold 1.1 ps
     - setup 2.9 ps apart (shift, fast), hold 1.8 ps
     - setup 2.9 ps apart (shift, fast), hold 1.8 ps
     - views

Runs (steps of each ``make signoff`` run):

* slice and top: the whole runs of ``fwe_slice`` and ``fwe_top`` (in the grade ``fwe_slice_1ghz`` and ``fwe_top_1ghz``), release runs ending in SIGNOFF PASS. The top's arrival and skew figures come from its report: the mean arrival at the registers that meet the top's ports, the worst clock skew, and the worst port skew of ``clk``.
* ECO B: the whole runs of the ``_eco`` configurations on the same layouts, SIGNOFF PASS with 29 and 30 checks.
* ECO cells: ``check-eco-cells``, which reads the ECO stage's DEFs against revision A's.
* flat: ``check-flat-timing``, ``check-flat-timing-eco``, ``clock-report-flat`` and ``clock-report-flat-eco``. The boundary row is the functional mode at SS.
* ir sum: ``check-ir-sum`` and ``check-ir-sum-eco``.
* checks: ``clock-report`` on the top's final stage with the slice's views, and the ``capacitance`` of the eight ``op_mask`` pins in the slice's Liberty views of that build (``flow/fwe_slice``). Since 5faa89e the hand-off views carry the sign-off extraction, so their loads are a little lower.
* op_mask: ``op-mask-channel`` on revision B's flat design.
* make signoff: ``check-scan-shift-*`` and ``check-slvt-share-*`` (revision A).
* SLVT B: ``scripts/slvt_share.py``, which ``check-slvt-share-*`` runs on revision A, run on its own on revision B's ECO netlists of the same clones.
* views: ``check-views``, against tolerances of 23.5 ps (850 MHz) and 20 ps (1 GHz) for setup and 5 ps for hold.

Earlier releases' figures are in their records: release 1.1's in ``runs/make_signoff_2.rst`` and ``runs/release_1_1_checks.rst``, release 1.2's grade in ``runs/grade_1ghz_signoff.rst``.

Not measured yet:

* The clock report on the top's ECO stage, in either grade. Its clock tree is frozen, and the whole run of revision B reads the same mean arrival and skew as revision A's. The report reads routed parasitics only for the route and final stages, so it would time the ECO stage on placement estimates.
* The drop under any feed other than the ideal one of section `Power and drop`_.
* The rest of each die in DRC. Each sign-off run's deck checks 45 of the slice's 225 windows and 308 of the top's 1,536, and ``--seed`` draws others. With seeds, revision A's slice is checked in 119 windows at 850 MHz and 107 in the grade, release 1.4's top in 669 (850 MHz) and 667 (grade), and the metal-only slices in 160 and 194, every run clean; the windows never drawn are listed in ``runs/drc_windows.rst``. The placement-frozen revision B's layouts are checked only in their whole runs.
