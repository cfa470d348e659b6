Warwickite-FWE specification and plan
=====================================

Warwickite-FWE is the remote flag-wait and barrier engine of the GPU's scale-up endpoint.
Threads register waits on 8-byte flags in remote memory.
The hub reports every remote store and barrier arrival to the block, which hashes it on its 64-byte line, matches it against the watched lines, and wakes the waiters whose condition holds, in registration order, on two wake lanes.
The final arrival at a barrier emits a flag store, which goes back to the hub and is matched here as well.

We close the block in ASAP7 at 850 MHz at the SS corner (0.63 V, 100 C), as a top with four identical hardened slices, and then give it one functional ECO (revision B).
What is seen at the ports and registers is specified in doc/interface.rst, which the testbench is written from.
This document covers the structure, the sizes and margins, and how we build and check it.

Levels and sizes
----------------

============= ================================ ========== =============== ================================================================
level         instances                        layers     own cells       SRAMs
============= ================================ ========== =============== ================================================================
``fwe_slice`` ``u_slice0`` .. ``u_slice3``     M1 to M6   24,000 planned  4 x fakeregfile_128x64 (watch table), 4 x fakeram_256x128 (waiter store)
``fwe_top``   1                                M1 to M7   14,000 planned  2 x fakeram_256x64 (barrier counters), 2 x fakeregfile_128x64 (wake queues)
============= ================================ ========== =============== ================================================================

That makes about 110,000 cells and 36 SRAMs as placed.
Level names are also the module names and the names of the sign-off configurations (``signoff/fwe_slice.toml``, ``signoff/fwe_top.toml``, with the locked limits in ``signoff/NAME.limits.toml``).
Revision B is signed off by ``signoff/fwe_slice_eco.toml`` and ``signoff/fwe_top_eco.toml``, which include the same limits.

The sizing parameter is ``INGRESS_DEPTH`` of ``fwe_slice``, planned 8 and set to 16 after the first synthesis, which brings the slice nearest 24,000 cells (``runs/synth_first.rst``).
Every value from 4 to 16 must sustain one op per cycle (section `Credit loop`_), so the depth sets the size without touching the function.
``fwe_top`` instantiates the slices with no parameter override.
The walk queue holds ``WALK_DEPTH`` = 4 walks and the free map prefetches 4 free record indexes.

Function
--------

* A registration carries a flag address, a 64-bit operand, a condition (EQ, NE, GE unsigned, ANY) and a 16-bit waiter id, and is appended to its line's list of waiter records.
  When the set has no free way, or the slice too few free records, it is refused with a wake instead of waiting for room.
* A store to a watched line advances the line's store sequence and gives the line a walk.
  The walk tests the records registered before its store, in registration order, against the latest data of each record's flag word, and wakes and unlinks those whose condition holds.
* Each line has at most one running and one waiting walk.
  Later stores merge into the waiting walk, keeping per flag word the latest data, its sequence and its own boundary, so back-to-back stores to one line cost the walker nothing.
* Ops for one slice are matched in the order in which the top accepted them, across both input streams, registration first within a cycle.
* A barrier arrival is hashed on its flag address to one of 512 tagged counters at the top.
  The final arrival emits a flag store whose data is the generation value carried by that arrival.
  A flag store is matched after every store and registration accepted before or with its final arrival, and after every registration accepted up to its transfer on ``fs_``.
* The register port reads and writes control, status, counters and barrier entries.
  Sticky status bits live where the event is seen, and the slices' bits are read through the top.

The exact rules, the order of requests that meet, and the outcomes that depend on walker progress are in doc/interface.rst.
Users of the block must read a flag after registering on it, because a registration is woken only by stores matched after it.

Units
-----

======= =================== ====================================================================================
level   unit                role
======= =================== ====================================================================================
top     ``fwe_input``       input registers and skid buffers for ``sn_`` and ``wr_``
top     ``fwe_distribute``  line hash, slice select, per-slice op credit counters, accept-order arbitration of ``sn_``, ``wr_`` and flag stores per slice
top     ``fwe_barrier``     arrival queue, counter read-modify-write over two banks with same-counter forwarding, flag store queue, barrier register access
top     ``fwe_wake_merge``  two lanes, each merging two slices through its row queue with bypass when empty, wake credit return
top     ``fwe_csr``         register port on ``csr_clk``, four-phase handshake to ``clk``, register block, slice status
slice   ``fwe_ingress``     ingress queue of ``INGRESS_DEPTH`` entries, bypass when empty, op credit return
slice   ``fwe_match``       match-and-update pipeline around the watch table, with the single-cycle match loop (placed version)
slice   ``fwe_match_ref``   the same loop written plainly, kept as the reference of the equivalence proofs
slice   ``fwe_walk_queue``  walk queue with per-word store data, sequence and boundary
slice   ``fwe_walker``      list walker over the waiter store, sharing the bank ports with registrations
slice   ``fwe_wake_output`` wake register under credits, refusal queue, sticky flags
slice   ``fwe_free_map``    free-record map (1,024 bits) with a prefetch of 4 free indexes taken from the four banks in turn
both    wrappers            ``fwe_sram_rf128x64``, ``fwe_sram_256x128``, ``fwe_sram_256x64``, ``fwe_clock_gate`` (ICG), ``fwe_sync`` (two-flop synchronizer)
======= =================== ====================================================================================

Shared encodings and both hash functions are in ``fwe_pkg``.

Watch table and waiter store
----------------------------

The watch table has four ways, one two-port RAM each, read in parallel with the set index and written through the write port with its bit mask.
An entry holds valid, the 31-bit tag, the head record, the reserved record and the 8-bit store sequence, 60 of its 64 bits.
It keeps no busy bit, because the walk queue and the loop register tell whether a walk of the line is queued or running.
The line hash is invertible given the tag, so the entry needs no more of the address.

The waiter store has no write mask, so every list change must be one whole-record write.
Each live line therefore owns one reserved free record at the end of its list.
A registration writes its record into the reserved one, with a newly reserved index as its next pointer, and the new index becomes the line's reserved record.
A walk ends at the reserved record of its latest store's time, so later records are never visited.
The walker unlinks a record by rewriting its predecessor, which it has just read, and never touches the reserved record, so appends and unlinks never write the same record.
It applies each head change to its line's waiting walk, and frees a line when the list is empty and no other walk of it is queued (section `Walker and loop`_).
A live line thus costs one record beyond its waiters.

Each waiter bank has a single port, which the registrations and the walker share.
A registration writes one record per cycle, and the walker reads one and rewrites a predecessor after an unlink.
The free map therefore hands out its indexes from the four banks in turn, skipping a bank with no free record, so the records that one line takes in a run of registrations lie in different banks.
A registration's record write always wins its bank.
When registration writes have kept the walker from its bank for two cycles in a row, the slice holds registrations at its ingress until the walker has had its access, while stores still pass.
doc/interface.rst gives the rates that result.

Refusals wait for wake credits in a queue in ``fwe_wake_output``.
A registration is issued only when that queue has room for a refusal from it and from every registration still in the loop, so once refusals back up, the next registration and every op behind it in accept order are held.

Match loop
----------

The match loop cannot be pipelined.
In one cycle it takes the four ways' read data, replaces every field that a newer writer owns (the set-hazard check), compares the four tags, and computes the updated line state, which is registered, written back and forwarded to the next ops.
Back-to-back stores to one line therefore see each other.

The newer writers of a way, from oldest to newest, are:

* the write at the edge of the op's read, which is the write-back of the op two ahead or the walker's table write, because the RAM returns the old word for a read at the edge of a write,
* the loop register, which holds the op one ahead,
* the walker update waiting in its write stage,
* the walker's pending update.

During a walk the walker keeps its line's head in a pending update, and the loop forwards that head to every op of the line, so the walker writes the watch table at most once per walk, at its end (the final head, and the line's free when the list is empty).
An op that writes the line takes the update with it, and then the update needs no port of its own.
Otherwise the update waits for its way's single write port, where the write-backs of the loop come first.
A write-back is skipped, and its slot given to the walker, when the op in the loop is a store to the same line, because that store writes the line one edge later with the skipped state folded in.
When the update has missed three write edges, the loop issues no op at the fourth, so the way is free two edges later.
The update is thus written at most 6 edges after it enters its write stage, and a walk holds at most one op for one cycle.
A held op never claims the port.
This keeps the walker from starving under a stream that keeps one way busy, and the slice still matching an op per cycle between walk ends.

We write the loop plainly first (``fwe_match_ref``) and keep that RTL as the reference.
The placed loop (``fwe_match``) is restructured for timing with a precomputed set compare, a one-hot way select and duplicated critical terms, and is unchanged cycle for cycle.
Each revision is proved equivalent to its own reference with the registers matched one to one, by cutting the design at the registers as described in *Verilog Combinational Equivalence Checking Based on SMT Constraint Solver*, chapter 4.
The per-cycle wake trace of the testbench must be identical with either loop.

Match loop timing estimate at SS, 0.63 V, 100 C, from the RAM's read data to the loop register:

========================================================== ========
step                                                       ps
========================================================== ========
RAM clock-to-output, 0.218 ns typical with 10% derate      240
set-hazard replace, select precomputed                     50
tag compare, 31 bits, against the precomputed set compare  150
one-hot way select                                         90
line update (sequence increment, head and reserved select) 120
write-back and forward select                              60
wires between the two facing RAM pairs                     60
loop register setup                                        40
clock uncertainty (setup)                                  35
5% OCV and clock skew on the loop                          80
total                                                      925
========================================================== ========

That leaves about 0.25 ns of the 1.176 ns period by this hand estimate.
The signed-off slice meets the period with a worst setup slack of +0.106 ns over all its paths, the loop's included (``runs/make_signoff_2.rst``).
That figure rests on the typical-only SRAM model, so it is an estimate as well.

Walker and loop
---------------

These rules keep the walker and the loop in step:

* A woken head record goes back to the free map only after the loop sees the new head.
  The pending update holds the new head from the edge that ends the record's test, and the record reaches the free map one edge later, so no registration can take it as a reserved record while the table still points at it.
* The walker starts a walk only from a current head.
  It applies each head change to the line's waiting walk, a walk taken straight from the loop register takes its head from the pending update, and no walk of another line starts while the pending update has not left for the write stage.
* A store that finds its line's waiting walk in the cycle in which the walker takes that walk queues a new walk, because a merge into the leaving walk would be lost.
* A store holds a walk queue reservation from its issue until the loop knows whether it needs an entry, and is issued only when the queue has room for it and for every store already in the loop.
* The walker judges a line's free with the last record's test, from the walk queue and the loop register, and cannot see the op in the op register.
  The loop drops the free in the next cycle when that op appended to the line or queued a walk of it, and the walker keeps that judgement while its update waits.
  Later ops of the line see the final head, so a store finds the list empty and queues no walk, and a registration takes the update with its own write and keeps the line.
  The reserved record of a freed line goes back to the free map one edge after the free, and a line is freed once.

The Murphi models (doc/models.rst) check the first four rules, the set-hazard list and the walker's wait limit, the last at one missed edge instead of three.
The pipeline model follows an earlier form of this plan in two places where the RTL chose otherwise.
The RTL keeps one walker update for a whole walk, which carries the free with the final head, and it skips the write-back of a store to the same line, where the model hands a waiting update the port of any superseded write-back.
The bench and the slice's unit test check these two choices, and the free judgement that comes with the first, but no model does.

Match pipeline
--------------

The cycle-level detail of the match pipeline, its hazards, bypasses and stalls, and the walker's update port, is in doc/match_pipeline.rst.

Pipeline and latency
--------------------

Uncontended, from the store in the ``sn_`` input register to the first wake in a wake output register:

====== ==========================================================
edge   stage
====== ==========================================================
0      ``sn_`` input register
1      hash and credit check, distribution register
2      slice ingress entry, bypassed when empty
3      watch table read
4      loop register (hit, line update, walk job)
5      waiter store read of the head record
6      condition evaluated, slice wake register
7      lane input register at the top
8      queue bypass, ``wk0_`` or ``wk1_`` output register
====== ==========================================================

The budget is 12 cycles, so 4 cycles are left for transport registers on the wake path where placement needs them.
The bench measures 8 (``FIGURE first_wake_latency_cycles`` of ``+test=workload`` at 5acbdd3).
Any that are used go on every slice's wake path alike, so all slices keep the same latency.
The op and credit paths take none (section `Credit loop`_).

Credit loop
-----------

A slice takes one op per cycle only if its ingress queue covers the credit loop:

====== ==========================================================
edge   event
====== ==========================================================
1      op issued on a credit, distribution register, counter decremented
2      op in the slice's ingress entry
3      op leaves the ingress for the watch table read, credit register set (``op_credit``)
4      top's credit counter incremented
5      the same credit spent again
====== ==========================================================

The loop is 4 cycles, so ``INGRESS_DEPTH`` 4 just sustains one op per cycle and the chosen 16 leaves 12 entries for the cycles in which the loop holds an op.
One transport register on the op bus and one on the credit return would make the loop 6 cycles, and at depth 4 the slice would take 4/6 of an op per cycle.
The op and credit paths therefore have no transport registers, which the floorplan must allow for the far slices (section `Floorplan`_).

Wake lanes
----------

A slice sends at most one wake per cycle and has no ready input, so the two slices of a lane can deliver two wakes in one cycle, while the queue RAM takes one write per cycle.
Each queue row therefore holds both wakes of one cycle in two 27-bit slots (waiter, reason, sequence and valid), 54 of its 64 bits.
The lane writes a row in each cycle in which it receives a wake and cannot bypass the queue.
It reads rows into a four-wake buffer ahead of its port register and sends one wake per cycle from there, the lower slice's slot of a row first.
The top grants each slice 64 wake credits, so a lane has at most 128 wakes outstanding, and as every row carries at least one of them, the 128 rows never overflow.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 34 20

   * - instance
     - macro
     - use
     - pins face
   * - slice ``u_watch_way0..3``
     - fakeregfile_128x64
     - watch table, 128 sets x 4 ways
     - the match loop
   * - slice ``u_waiter_bank0..3``
     - fakeram_256x128
     - waiter records 0 to 1,023, bank = record [9:8]
     - the walker
   * - top ``u_barrier_bank0..1``
     - fakeram_256x64
     - 512 barrier counters, bank = index [0]
     - ``fwe_barrier``
   * - top ``u_wake_queue0..1``
     - fakeregfile_128x64
     - one queue per wake lane, a row holding both slices' wakes of one cycle
     - ``fwe_wake_merge``

Each macro sits inside its wrapper, whose instance carries the name above, as ``u_macro`` (for example ``u_watch_way0/u_macro``).
All signal pins are on the macro's west edge on M4, so macros are placed R0 or MY, pins west or east, facing their logic.
The kit ships only a typical view of these macros, so timing through them carries a 10% derate and every figure that rests on them is an estimate.
We write our own simulation models of the three macros and of the clock gate cell, with synchronous read, and the design never trusts RAM contents after reset or after shifting.

Clocks
------

* ``clk`` is the core clock and ``csr_clk`` the register port clock, asynchronous to it. Both run at 10.0 ns in ``shift``. Periods are in doc/interface.rst.
* Uncertainty is 35 ps for setup and 8 ps for hold in both modes.
* The only crossings are the register port's handshake and the reset synchronizers (below).
* ``clk`` enters at the middle of the west edge. Its tree is rooted at mid-height of the strip, runs along the horizontal channel to the far slices, and taps each slice's clock pin, balanced against each slice's insertion delay from its timing views.
* ``csr_clk`` has a small tree in the register port logic by the west edge.
* Clock gates (``fwe_clock_gate``, an ICGx1_ASAP7_75t_R) cover the ingress entries, the walk queue, the free map words and the register block.

The register port crosses into ``clk`` with a four-phase handshake on two levels.
The ``csr_clk`` half takes a request, holds its direction, address and data, and raises the request.
The ``clk`` half performs the access when the synchronized request rises, holds the read data and raises the acknowledge.
The ``csr_clk`` half drops the request when it sees the acknowledge, the ``clk`` half then drops the acknowledge, and once that is seen the ``csr_clk`` half pulses ``csr_ack`` with the held read data.
Both levels cross through ``fwe_sync`` (two flops).
The held values are not synchronized, because they are stable whenever the other half samples them.
The bench measures 11 ``csr_clk`` cycles from ``csr_req`` to ``csr_ack`` for a register access in ``func`` (``+test=reset_csr`` and ``+test=reset_core`` at 5acbdd3), of the 16 allowed.
A barrier entry access that also waits the full 16 ``clk`` cycles (18.8 ns) for its bank would take about 15 by that figure, and no run has measured that case.

Resets
------

``rst_n`` and ``csr_rst_n`` are asynchronous inputs.
``rst_n`` is synchronized into both domains and ``csr_rst_n`` into ``csr_clk`` only.
Logic uses synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The top drives each slice's ``rst_n`` from one register, so all slices leave reset in the same cycle.

* ``rst_n`` alone resets all ``clk`` state and both halves of the register-port handshake.
  After it the slices zero all 128 sets of their four ways, which clears every valid bit, and the top zeroes both barrier banks.
  Until then the stream inputs are not ready and the register port does not reach barrier entries.
* ``csr_rst_n`` alone resets both halves of the register-port handshake and nothing else.
  The engine, the register block and traffic carry on.
* The register port works normally until either reset takes effect in ``csr_clk``. From then until both are released there, it ignores requests and acknowledges nothing.
* The handshake's ``csr_clk`` half is reset by either reset synchronized into ``csr_clk``.
  Its ``clk`` half is reset from that same reset through a second synchronizer into ``clk``, so it clears only after the ``csr_clk`` half has made its last normal step.
  After a reset the ``csr_clk`` half takes a request at once but raises it only when it has seen the ``clk`` half in reset and out of it again, through a third synchronizer back into ``csr_clk``.
  The ``clk`` half serves a request only after it has seen the request level low since its own last reset, so it never serves a request that a reset cut.
  While the core reset is active, the ``clk`` half serves no request and keeps its acknowledge, so no access reaches a register block in reset.

The minimum length of either reset is 3 ``csr_clk`` periods.
A two-flop synchronizer needs the reset present at two edges of its clock, plus one period for an assertion that falls inside the sampling window, and ``csr_clk`` is the slower clock.
In ``clk`` this is more than 12 cycles, which also covers the slices' reset register.
The RAM clear runs after the release, so it does not lengthen the minimum.
The testbench applies each reset at exactly that length (doc/interface.rst gives the port behaviour).

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

Utilization is standard-cell plus macro area over core area, 54% on the routed slice.

* Macros: 4 x 8.36 x 33.6 um = 1,123.6 um2 (watch table) and 4 x 16.72 x 84 um = 5,617.9 um2 (waiter store), 6,741.5 um2 in all.
* Flops: the slice's storage fixes them, 6,139 at ``INGRESS_DEPTH`` 8 and 7,143 at the chosen 16 (table below).
* Cells: every flop becomes a scan flop (SDFHx1, 1.35 x 0.27 um = 0.3645 um2) and the other cells take 0.085 um2 on average (INVx1 0.044, NAND2xp5 0.058, AOI22xp5 0.087, XOR2xp5 0.131 um2). For 24,000 cells at depth 16 that is 7,143 x 0.3645 + 16,857 x 0.085 = 2,604 + 1,433 = 4,036 um2.
* Core by this estimate: (6,741.5 + 4,036) / 0.54 = 19,958 um2, a square of 141.3 um.

The flops are counted from the registers of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - storage
     - flops
   * - walk queue: 4 walks x (8 words x (64 data + 8 sequence + 10 boundary + 1 valid) + 34 for line, head, final boundary and state), and 13 for pointers, count and a one-hot copy of the head pointer
     - 2,805
   * - ingress: 8 entries x 125 op bits, and 16 for pointers, count and credit return
     - 1,016
   * - free map: 1,024 map bits, 4 bank finders x 35, 4 registered offers x 11, prefetch 4 x 10, and 16 for turn and counts
     - 1,264
   * - match loop: op register 126, loop register 189, last write of each way 284, walker update 27, RAM clear and line free 22
     - 648
   * - walker: predecessor and rewrite buffer 2 x 106 (index and record), table update 25, read index, next index and walk state 49
     - 286
   * - wake output: refusal queue 4 x 18, wake register 27, credits, pointers and sticky flags 20
     - 119
   * - slice reset register
     - 1
   * - total
     - 6,139

Each ingress entry adds 125 flops, and at depth 16 the ingress has 2,020, which gives the slice's 7,143.
Synthesis of the depth-16 RTL at d58d0de counted 7,154 (``runs/synth_depth16.rst``), 11 more, because the watch entry then still had a walk-busy bit and the walker a walk end.
Status bit 7 (a sticky flop and its registered clear, since 87c06c8) brings the wake output to 121 and the slice to 7,145, as synthesis for the slice's record run counted (``runs/make_signoff_2.rst``).

Layout needs more cell area than this estimate, because it adds the clock tree, repair and hold buffers to the scan flops.
On the first slice layout the cell area grew by a factor of about 1.39 from the synthesized netlist, which has plain flops, to global route (``runs/layout_slice_first.rst``).
The floorplan therefore sizes the slice from its netlist instead of this estimate:

* Core: (macro area + 1.39 x synthesized cell area) / 0.54. The depth-16 netlist has 10,088.0 um2 with its macros (``synth_depth16`` in ``runs/runs.csv``), so 3,346.5 um2 of cells, and (6,741.5 + 4,651.6) / 0.54 = 21,098 um2, a square of 145.3 um.
* Die: the core plus 1.08 um on each side, rounded up to a multiple of 2.16 um, which holds whole rows (0.27 um) and M4 tracks (0.048 um), so the pins stay on tracks when the top mirrors the slice. That gives 149.04 um a side.

The routed slice of 7df8342 fills this outline to 54.29% (``runs/make_signoff_2.rst``).
The floorplan recomputes the die from each netlist, so a change of the logic moves the outline in steps of 2.16 um.

The slice's signal ports are all on its west edge, in its southern half, on M4.
The four watch table RAMs sit in two facing pairs with the match loop between them, next to the ports.
The waiter store RAMs are 84 um tall and stand along the north edge, with the walker beside them.
The wake and credit outputs leave next to the op inputs.

Top outline
~~~~~~~~~~~

* Slice block: 2 x 149.04 + 12 = 310.08 um square, the four slices with 12 um channels between neighbours in both directions.
* Height: 310.08 um plus 3.08 um to the north and south edges (a 1.08 um core margin and 2 um around the slices), rounded up to whole rows of 0.27 um, 316.44 um.
* Width: 3:2 with the long edge north, 474.66 um.
* Strip: 474.66 - 310.08 - 3.08 = 161.5 um on the west for all top logic and its four RAMs.

The routed top of 7df8342 has this outline (``runs/make_signoff_2.rst``).

``u_slice0`` sits north-west (R0), ``u_slice1`` south-west (MX), ``u_slice2`` north-east (R0) and ``u_slice3`` south-east (MX), so every slice's ports sit next to the horizontal channel.
In the strip, the I/O registers are at the north end under the bus pins, hash, distribution, the wake merger and its queues at mid-height by the channel's mouth, the barrier unit between them and the register port logic by the west edge.
The top's own logic (14,000 cells and 1,966 um2 of macros, 3,939 um2 in all) fills about 8% of the strip.
Its cells are taken at 0.141 um2 each, with one cell in five a scan flop and the rest at the slice's average.
The strip's size follows from the 3:2 outline and the pin edge, not from its logic, and the spare area takes the bus routing and repeaters.

``u_slice0`` and ``u_slice1`` face the strip directly.
The buses of the far slices run east along the horizontal channel and into the vertical channel, because over the slices the top can route only on M7, which is vertical.
Each slice has 189 signal wires besides its clock (134 op, 27 wake, two credits, 16 status, reset and 9 scan), so the horizontal channel carries 378.
In 12 um, M4 gives 250 tracks and M6 187, so these two layers would be 86% full.
The top's M6 straps therefore stay over the strip, and the channel also uses M2 (333 tracks, less its rails) and holds the repeaters in its rows.
The routed top of 7df8342 has no violation in the channel or elsewhere (``runs/make_signoff_2.rst``).

The far slices' op buses run about 161 um east from the channel's mouth and have no transport register.
Our flat timing check links the top with its four slices and their parasitics.
On the layouts of 7df8342 it passes with +0.106 ns of setup slack at the slow corner and +0.0086 ns of hold slack at the fast one, and the far slices' boundary paths keep 0.192 ns of setup against 0.245 ns for the near ones (``runs/make_signoff_2.rst``).

Top clock tree
~~~~~~~~~~~~~~

The slice's own tree takes 258 ps at SS and 146 ps at FF from its clock pin to its flops (views of the released slice
of 2adfd8c, ``runs/signoff_slice_5.rst``, at the pin's slew), so the slices' branch is the longest branch of ``clk``.
The top's registers that feed a slice or read it must see the clock when that slice's flops do, and the top
therefore builds its register tree to meet the slices:

* Four placed BUFx12f cells carry ``clk`` to the slice pins: a feed at the channel's mouth, a head midway along the
  horizontal channel, and a leaf by each pair of pins, at the strip's east edge for ``u_slice0`` and ``u_slice1``
  and in the vertical channel for ``u_slice2`` and ``u_slice3``. Both leaves are 80 um from the head, so the four
  pins see the same cells and wires.
* The tree builder takes the feed as a sink whose latency includes the trunk and the slice's tree from its view,
  and balances the registers against it. It does so only to about one stage of its tree: the slices came 38 ps
  early on the released top of 2adfd8c (``runs/signoff_top_4.rst``) and 57 ps late on a trial.
* A trim at the clock stage closes the rest. Slices that come late take the feed up the tree while that brings them
  closer, and if they are still late with the feed on the root buffer, the registers go one stage behind the root.
  Then each delay cell of a short list is tried ahead of the feed, and the choice that brings the slices' flops
  nearest to 10 ps ahead of the registers stays. The 10 ps allow for the registers' long wires, which routed faster
  than their estimate in the trials.
* ``csr_clk`` reaches the register port and its synchronizers and no slice, so it keeps the builder's own tree.

With the builder alone, the far slices hang on one long wire. On a trial their offset moved by 7 to 16 ps between
the clock stage and global routing, by a different amount for each slice, and a trial with a trunk of repeaters to
the far slices alone left them 22 ps ahead of the near ones once routed. With the symmetric trunk the four pins of
the released top lay within 1.4 ps of each other.

We hold the offset between each slice's flops and the top registers that talk to it (the 174 registers that launch
into the slice's inputs or capture its outputs) to 30 ps at both corners, which is the clock spread between the two
levels' port registers that the slice's port budgets allow for.
``make clock-report`` measures it on a stage of the top with the slices from their views, ``make
clock-report-flat`` on the whole sign-off runs of both levels, and ``make clock-report-bad`` must fail on a copy of
the slice's view whose tree is 100 ps longer.
On the released top of 2adfd8c (``runs/signoff_top_4.rst``) the final stage read the slices' flops 15.9 to 17.5 ps
ahead of their registers at SS and 0.5 to 2.7 ps ahead at FF, and the stage has not been measured on the layouts of
7df8342. Flat, with the sign-off runs' extraction of both levels, the record runs of 7df8342 give these insertion
delays, midway between early and late (``runs/make_signoff_2.rst``):

=================================== ===================== =====================
figure (ps)                         SS, flat              FF, flat
=================================== ===================== =====================
top ``clk`` flops, min / mean / max 497.4 / 514.0 / 520.8 274.8 / 280.1 / 287.4
strip registers of a slice, mean    517.0 to 517.2        278.1 to 279.6
slice flops, mean                   513.4 to 514.7        291.2 to 292.3
strip to slice flops offset         -3.7 to -2.5          +11.7 to +14.1
``csr_clk`` flops, min / mean / max 148.5 / 150.0 / 151.1 82.8 / 84.6 / 86.1
=================================== ===================== =====================

On the released top the slices' own tree read about 12 ps longer flat at SS than its view gave, so the stage's
figure was the more cautious one. The top's tree scales by 1.84 from FF to SS and the slices' by 1.76, so the slices
come 15 to 17 ps later against the registers at FF than at SS, and the trim, which aims at SS, cannot hold both
corners nearer.

Pins
~~~~

All wide buses leave the strip's north edge in the hub's order, west to east: store notify, registration, flag store, wake lane 0, wake lane 1.
Within an interface the pins follow the port table order of doc/interface.rst, each bus LSB first.

================== ======
interface          pins
================== ======
store notify       122
registration       130
flag store         120
wake lane 0        28
wake lane 1        28
north edge total   428
================== ======

North edge pins are on the vertical layer M5 (48 nm pitch).
The floorplan spreads the 428 pins evenly over the free M5 tracks of the strip's north edge, so their span follows the strip and not a set pitch.
In the released top of 2adfd8c (``runs/signoff_top_4.rst``) 381 of the 427 gaps are 0.336 um (7 tracks), the others wider where the pins step past an M5 strap, and the pins run from x = 2.124 to 158.748 um, 156.6 um of the strip's 161.5 um.
The west edge holds 124 pins: the register port (79), scan (41), and the two clocks and two resets, with ``clk`` and ``rst_n`` at mid-height.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The slice grid has M1 rails and straps on M2, M5 and M6, with its supply pins on M6.
The top has M6 and M7 straps, and its M7 straps over the slices connect to the slices' M6 pins.
Static IR drop is 3% per rail across both levels, because their drops add: 2.0% inside the slice and 1.0% at the top.

* SRAM load: 4 x 6 mW + 4 x 3 mW = 36 mW per slice and 4 x 3 mW = 12 mW at the top, 156 mW in all.
* At the typical 0.7 V supply that is 223 mA through the top's grid before any logic power, against 7 mV of drop (1.0%), and 51 mA per slice against 14 mV (2.0%).
* The top's grid must thus stay near 31 mOhm from its supply pins to the slices' pins, less once logic power is known.

The top's sign-off configuration loads each ``fwe_slice`` with 68.5 mW (``[power] macro_mw.fwe_slice``), 0.2% under the 68.63 mW that the slice's record run measured (``runs/make_signoff_2.rst``), and our own check adds the slice's drop to the top's drop at each slice and compares the sum with 3%.
Logic power comes from the testbench's workload activity on the final netlist.
On the record runs of 7df8342 ``make check-ir-sum`` passes at 0.653% against 3%, the top's 0.366% on VSS at ``u_slice2`` plus the slice's 0.288% (``runs/make_signoff_2.rst``).
Both runs feed every supply pin shape ideally along its length, and doc/integration.rst (section Power and drop) gives what the chip must provide for the figures to hold.

Spare cells and repair margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B is made on revision A's frozen layout, so the slice carries from the start the cells and the slack
that the change will need.

Two spare sets are placed among the logic that the change is expected to touch.
The ``loop`` set sits at the centre of the match loop's registers behind the hit term (``u_match.lp_way_q``,
``u_match.lp_write_q`` and ``u_match.lp_walk_*``), and the ``status`` set at the centre of the sticky status flops
that drive ``st_flags`` (``u_wake_output.sticky_q`` and ``u_wake_output.clear_q``).
Each set holds:

================================ ======
cell                             count
================================ ======
NAND2xp5_ASAP7_75t_L             4
NOR2xp33_ASAP7_75t_L             4
INVx1_ASAP7_75t_L                4
AOI22xp5_ASAP7_75t_L             2
OAI22xp5_ASAP7_75t_L             2
BUFx2_ASAP7_75t_L                2
SDFHx1_ASAP7_75t_L               3
================================ ======

* Every spare has a tie cell of its own that holds its data inputs low, and its outputs are open.
* The spares are named ``spare_SET_N`` and are fixed on legal sites right after the first global placement, so no
  later legalization moves them. Gates and ties are dont_touch from then on.
* Spare flops take the clock net of the nearest anchor register and ``scan_en``. They are placed before the chains
  are stitched and the tree is built, so they sit on clock leaves and in the scan chains like every other flop,
  and they are set dont_touch once the tree stands.
* Each stage's ``reports/STAGE.spares`` lists the spares with their places, and its ``SPARES`` log line counts
  them apart from the logic.

The eight ``op_mask`` pins are read only in revision B. Each drives a BUFx2_ASAP7_75t_R at the pin in revision A,
dont_touch and fixed, with its output open, so the slice's timing views give the pin a real load and the top's
repair sizes the wires to it. Revision B connects the buffers' outputs to its new logic.

The slice's repairs aim at these margins at every stage:

* Setup 40 ps. One spare gate put into a path costs 23 to 25 ps at SS (INVx1, NAND2xp5 and NOR2xp33 in LVT at a
  fanout of one or two, in the slice's routed paths). A spare set lies within about 20 um of its anchors, and the
  detour there and back adds about 8 ps at the 19 ps per 100 um of the port budgets. That is 33 ps, rounded up to
  leave room for the reroute of the touched nets.
* Hold 10 ps. Hold inside a block read 4 to 6 ps worse in flat timing than in the block alone (sign-off command
  notes, section closing, ASAP7 at 20,000 cells and more), and the signed-off layouts read +0.005 ns alone and
  +0.002 ns flat. We take 6 ps for that gap and 4 ps for the coupling that rerouted nets of the change add beside
  frozen ones, whose hold repair the change does not redo.

On the released slice of 2adfd8c (``runs/signoff_slice_5.rst``) the spares and the ``op_mask`` buffers added 92
cells, and the margins raised the hold buffers from 2,840 (the fourth signed-off run) to 5,282 and the cell area by
2.6%. The hold repair on extracted wires pads every end under about 12.5 ps once any end misses the margin, which
took 1,192 of them there. The slice of 7df8342 routed without violations at 54.29% utilization in its unchanged
149.04 um outline (22,213 um2, against the goal of 22,700 um2), with the router's own figures at setup +0.091 ns
and hold +0.011 ns (``runs/scan_enable.rst``).

Top spare cells and repair margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B changes the ID value that the top's register port reads, and revision A already carries status bit 7 of
every slice into the register block and its clear back out, buffered and timed like bits 0 and 1. Two spare sets of
the slice's make-up (table above) stand by the register block: ``status`` at the centre of the slices' sticky
registers (``u_csr.st_flags_q`` and ``u_csr.st_clear_q``), and ``read`` at the centre of the response register
(``u_csr.response_q``), which the status read mux feeds. With their ties they are 84 cells.
Since release 1.3 the 850 MHz top has a third set, ``decode``, of the same gates without flops (18 gates and their
ties), at the centre of the register port's held request word (``u_csr.u_port.held_word`` and ``held_write``).
Revision B in metal alone reads a NAND2xp33 of that word's decode, which the read set, 61 um away, cannot tap within
the slew limit (section `Revision B in metal alone`_). The 1 GHz grade keeps the two sets of release 1.2.

The top's repairs aim at these margins at every stage:

* Setup 40 ps, as in the slice, for one spare gate and its detour on a path inside the top. Port paths on ``clk``
  lose up to 16 ps of setup in flat timing (below), and the same margin covers that, because the change touches no
  port path.
* Hold 20 ps. In flat timing the port budgets count from the mean clock arrival over every flop, and 28,636 of the
  31,771 flops are the slices'. The reference therefore moves by about nine tenths of the slices' offset, which the
  stage read at up to 17.5 ps on the released top, so port paths can lose up to 16 ps of hold in flat timing. We
  take 16 ps for that gap and 4 ps, as in the slice, for the coupling that the change's rerouted nets add beside
  frozen ones. Hold inside a slice, which flat timing reads 4 to 6 ps worse than the slice alone, is the slice's
  margin.

On the released top of 2adfd8c the worst hold of the top's own paths was +0.022 ns alone and +0.012 ns flat (the
output ``fs_addr[0]`` at FF), a gap of 10 ps (``runs/signoff_top_4.rst``). On the layouts of 7df8342 the top alone
holds +0.022 ns and flat timing reads +0.0086 ns at worst over both levels (``runs/make_signoff_2.rst``), so the
gap is at most 13 ps even if that path is the top's, and the margin covers it.

The slice's views are written one corner a session and without port drivers, so the clock pin's view holds only the
slice's own tree. With a driver on the clock port, its delay would stand in the view and again in the top's trunk,
and the registers would be built that much too late.

Cell types
~~~~~~~~~~

SLVT cells are at most 25% of the cells at each level, and LVT is free.

Flow settings
~~~~~~~~~~~~~

Most of the layout flow's settings were written with the first version of each level's flow and kept because both
levels closed with them. The table gives what each one sets and what stands behind it. "First value, not varied" means that no
run tried another value. Figures are from the build and the whole runs of ``make signoff`` at 04b784b, which made
the layouts of 7df8342 (``runs/make_signoff_2.rst``), unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 44

   * - setting
     - value
     - sets
     - reason
   * - ``place_density``
     - 0.62, both levels
     - target density of global placement
     - First value, not varied. The slice's cells need 33% of the core that its RAMs leave, and the target lets
       them pack to 62% where they gather. The slice's global route ended 4 tracks over on 4 gcell edges, with its
       fullest 2.3 um area at 94% in the first pass, the top's 8 tracks over on 7 edges, and detailed routing left
       no violation at either level.
   * - ``low_layer_adjustment``, ``high_layer_adjustment``
     - 0.5 on M2 and M3, 0.25 on M4 and above
     - share of each layer's tracks that global routing holds back
     - First values, not varied. The platform's own routing script holds back 0.25 on every layer, and M2 and M3
       get twice that here. Global routing ended 1 to 8 tracks over at the slice and 6 to 13 at the top in every
       layout run of ``runs/runs.csv``, and every detailed route there ended with no violation.
   * - ``tap_distance``
     - 25 um
     - tap cell spacing
     - First value, not varied, and the one the platform's own tap script uses. Taps stand 49.9 um apart in a row,
       offset by half that in the next row, and sign-off allows 30 um from any cell to a tap. The whole runs found
       the farthest cell 12.42 um from a tap at both levels.
   * - ``macro_halo``
     - 2.0 um, both levels
     - rows and taps kept off every macro, the halo of each RAM's own M5 grid, and the spares' keep-out
     - First value, not varied, and no run measured what the RAM pins need. The pins route with no violation once
       their columns lie between M5 tracks (``runs/layout_slice_first.rst``). The cost is that rows beside a RAM
       start 2 um out. At the top their cells reached the first core M5 strap up to 5 um away, where the worst drop
       came to 0.96% of the top's 1% (``runs/signoff_top_2.rst``), so the top's core M5 pitch is now 2.7 um.
   * - ``slice_halo``
     - 1.0 um, top
     - the top's grid halo around each slice and the east edge of the strip
     - First value, not varied. The routed top has no violation in its 12.0 and 11.98 um channels or elsewhere.
   * - ``clock_max_skew``
     - 40 ps
     - the tree builder's skew limit
     - First value, not varied. The slice's tree had 15.7 ps of skew over its sinks at the clock stage, and the
       whole runs read 21.3 ps at the slice and 23.3 ps at the top. The stage's own skew report reads 175 ps at the
       slice, because it pairs a register (338.8 ps) with a clock gate's clock pin (180.4 ps), which the tree
       reaches earlier.
   * - ``clock_cluster_size``
     - 24
     - most clock pins on one leaf buffer
     - First value, not varied. The slice's 7,163 clock sinks hang on 353 leaf buffers, and the whole runs read
       the worst clock-pin slew at 28.9 ps in the slice and 28.1 ps at the top, against 60 ps.
   * - ``port_strip``
     - 18 um
     - space between the slice's west pins and its first watch way
     - First value, not varied. It was set on the 136.08 um die of the first layout and kept when the die grew to
       149.04 um.
   * - ``loop_width``
     - 24 um
     - channel between the two watch pairs, which holds the match loop
     - First value, not varied. The routed slice leaves 301 um2 free in it, against the 60 um2 that the floorplan
       check asks for revision B (200 cells of 0.15 um2, twice over).
   * - ``escape_gap``
     - 5 um
     - gap behind the first RAM of each watch pair, through which the second reaches the loop on M5 and M6
     - First value, not varied. The ways route with no violation.
   * - ``walker_channel``
     - 20 um
     - channel between each facing pair of waiter banks, which holds the walker
     - First value, not varied. The slice's fullest global-routing area and its last overflowing gcell edges lie
       at the south-east corner of ``u_waiter_bank2``, where its pins face the east channel.

Test
----

Scan is full.
Every flop except the first stage of each synchronizer is a scan flop (SDFH, output QN).
Each slice has 4 chains and the top 4 of its own, one of them on ``csr_clk``, so the top has ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains never mix clocks, and they are stitched by location after the first global placement.
``scan_en`` drives every clock gate's test enable in the RTL, and ``scan_out`` is gated by ``scan_en`` in layout.

Sign-off holds ``scan_en`` low in ``func`` and leaves it free in ``shift``, where it is timed as data to every scan flop and clock gate against the shift clock, with the port budget of 3.0 ns and a minimum of 0.
At the top it also reaches the register port's chain on ``csr_clk``, a crossing bounded by one shift period.
The slice's layout flow times ``scan_en`` too, with eight core cycles for setup and hold at the launch edge, so that its port is buffered and the flops near the port get hold buffers.
The top's flow holds it low, because it reaches the far slices through about 640 ps of buffered channel, which the functional budget cannot hold.
``runs/scan_enable.rst`` gives the runs that chose this.
The released slice of 2adfd8c has 1,787 to 1,788 flops in each of its four chains (``runs/signoff_slice_5.rst``), which shift in 17.9 us at 100 MHz. The chains of 7df8342 have not been counted.

Verification and sign-off
-------------------------

The specification and a reference model come before the RTL.
The self-checking testbench ``fwe_tb`` (design instance ``dut``) is written from doc/interface.rst independently of the RTL, and tests each slice where it stands.
Its runs are ``directed``, ``random`` (two seeds), ``workload``, ``reset_core``, ``reset_csr``, ``reset_both``, ``barrier`` and ``registers``.
The workload run prints ``FIGURE store_ops_per_cycle``, ``FIGURE slice_wakes_per_cycle`` and ``FIGURE first_wake_latency_cycles``, and gives the activity for power.

Two Murphi models (``make model``, doc/models.rst) check the list protocol and the match pipeline cycle by cycle, and each counterexample becomes a directed case.
The slice also has a unit test of its own (``make test-slice-smoke``), run at ingress depths 8, 4 and 16.
The loop's equivalence proofs are described in section `Match loop`_.
Sign-off runs its coverage and mutant checks on the bench.
Our own scripts cover flat timing across the hierarchy, scan shift through every chain, a four-state reset simulation, utilization, SLVT share, channel widths and pin order.

Every bench run passed in both simulators at 2adfd8c (doc/design_review.rst), and the bench check of each whole sign-off run below passes on the current bench.
The four whole sign-off runs of the layouts of 7df8342, both levels of both revisions, ended in SIGNOFF PASS as record runs (figures in ``runs/signoff.csv``).
``make signoff`` then ran in one piece from a clean clone of 04b784b, rebuilt the same layouts byte for byte, and passed all four whole runs as release runs and every own check (``runs/make_signoff_2.rst``), and ``signoff/pending`` lists what is open.
For release 1.3 it ran again from a clean clone of c05bc89, with revision B in metal alone and the top placed again, and passed all six whole runs as release runs and every own check (``runs/make_signoff_3.rst``).
For release 1.4 it ran from a clean clone of 041a1d9, with the slice signed off against each port's measured channel, and rebuilt release 1.3's sixteen netlists and final DEFs byte for byte (``runs/make_signoff_4.rst``), and ``make signoff GRADE=1ghz`` ran from a clean clone of 95dad56, with the grade's revision B in metal alone, and passed all six whole runs as release runs and every own check (``runs/make_signoff_grade_4.rst``).
For release 1.5 ``make signoff GRADE=1ghz`` ran from a clean clone of 102f639, with the grade's slice signed off against its own top's channels, rebuilt release 1.4's sixteen grade netlists and final DEFs byte for byte, and passed all six whole runs as release runs and every own check (``runs/make_signoff_grade_5.rst``). No 850 MHz input changed after 041a1d9, so release 1.4's run stands for that grade.
doc/design_review.rst lists the cases that broke earlier versions of this plan, with the test or check that covers each and its result, and the results of the checks that cover the whole bench.

RTL freeze is declared at commit 4306c85, the RTL of the signed-off slice and of the top's whole run, whose equivalence, RTL-match, structure and crossing checks pass.
From then on the coverage check runs in CI, and an RTL change needs a reason from a report, a review or a failing test.
Revision B changes the RTL only through the patches in ``eco/``.

CI runs ``make ci THREADS=4`` through ``.ci/run`` on every landing (lanes in ``mk/ci.mk``).
On a clean clone of 9fac4df it passed all 31 steps in 10.5 minutes with 4 threads, among them the register port's
held_valid proof (``make mutant-proof-held``), and on a clean clone of 857d4ac all 33 steps, the metal-only
mapping's forms among them, in 12.9 minutes, with two drc-only sign-off runs sharing the machine, and on a clean
clone of 4e4affe (release 1.4) all 33 steps in 14.0 minutes, with two drc-only sign-off runs sharing the machine, and
on a clean clone of a029971 all 33 steps in 11.7 minutes, beside release 1.5's grade run, and on a clean clone of
944976a all 38 steps in 21.6 minutes, beside whole sign-off runs of 12 threads.

CI runs the sign-off command's lock, design, bench and mutant checks at both levels, the bench in both simulators
with the mixed random run, and the unit tests, among them the slice's self-link and rate tests and the top's order
test with unwatched and self-link traffic.
The testbench files under ``tb/`` are locked. The top's flag store cases that came after the lock stand in a bench of
the top's ports (``make test-top-flag-store``), which the top's sign-off configurations also run as an extra bench, so
it counts for their coverage and mutant checks (not at a release). The flag store and partial store bounds of the
interface are measured at their worst cases by ``make test-top-flag-bound`` and ``test-top-flag-bound-eco``.
Each of these three benches also runs on a bad input that it must fail.
It also runs the match-loop proof and the per-cycle wake trace of both loop forms, revision B's function checks on
its patched copy, the slice's flow through placement with the equivalence proof of its netlist, the early sign-off
runs of both levels with the floorplan check, the 1 GHz grade's synthesis and early sign-off runs of both levels, and
the metal-only mapping's forms by truth table.
The layouts, the whole runs and the own checks of every revision, the metal-only revision among them, are left to
``make signoff``.
The grade's layout, its bench at 1.0 ns and its mutants are left to ``make signoff GRADE=1ghz``, since the bench and
the mutants run on the same RTL at 850 MHz in CI.

``make signoff`` rebuilds both revisions at both levels from a clean checkout to GDS, and revision B in metal alone
as well.
It runs the whole sign-off runs one at a time (six in each grade) and our own checks (scan shift, reset from unknown,
flat timing, clock offsets, drop sum, SLVT share, utilization, floorplan, ECO cell count, ``op_mask`` channel,
hand-off views), each of which is also run on a bad input that it must fail.
``SIGNOFF_RUN_FLAGS=--release`` makes the whole runs release runs, and ``GRADE=1ghz`` builds the grade in
``build/1ghz`` from its own constraints, flow settings and sign-off configurations.
Other targets outside CI:

* ``make handoff`` writes the hand-off views of both revisions and of the metal-only revision (M).
* ``make eco-metal-resources`` maps the patch onto each level's spares and reports the needs per spare set.
* ``make test-random-long`` runs the mixed random run over many seeds.
* ``make model`` runs the protocol and pipeline models.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Status bit 7 became a real net in revision A at both levels after the freeze (commit 87c06c8).
The reason is the run record *Revision B ECO on the final layouts* (section Cells): the top's ECO added 97 cells
against its limit of 50, and 32 of them were repeaters on the new bit 7 wires between the register block and the far
slices.
The slice now holds bit 7 in a flop with a registered clear and no set term, so it reads 0, and the register block
registers and clears bit 7 of all four slices beside bits 1 and 0.
Revision A's layout then places and buffers those wires, and revision B's ECO has to add only the set term in the
slice.
The patches in ``eco/`` were written against the earlier RTL and must be re-based.

The slice holds a registration while a record is being returned and the prefetch holds fewer than two indices
(commit fdf3d0c).
The reason is a failing test, ``make test-top-order-unwatched``, in which slices 0, 2 and 3 stopped with 1, 2 and 1
ops never issued.
Slice 2 stopped first, and the other two waited behind it in accept order.

The rule that broke lies between the loop and the free map.
A registration is issued only when the prefetch holds at least two indices or every free record, and the loop then
decides it one cycle later, at its match, on the free count of that cycle.
A record that the walker returns at the issue edge, or the reserved record of a freed line, is in the count at the
match, but it reaches the prefetch only through the map, a finder and an offer, several cycles later.
So a registration issued with an empty prefetch and no free record is matched on a count of one.
It is not refused, and it takes an index from the empty prefetch.

The directed case fills the slice, so every record is in use, and frees one line with a store.
In the edges of the pipeline table, the store's walk reads the line's only record at edge 5, loads its wake at
edge 6 and returns the record to the free map at edge 7.
A registration to another watched line, four cycles behind the store on the slice port, is issued at that same
edge 7 and matched at edge 8 with a free count of 1 and nothing prefetched:

* the prefetch count wraps from 0 to 7, and the stale index handed out (record 255) is the head record of another
  line,
* the next registration to the same line takes the same stale index again and writes record 255 with itself as the
  next record,
* the walk of the line that owns record 255 then reads it for ever, waking the second registration's waiter in every
  cycle, and once the walk queue is full the slice issues no more ops.

Revision B's run of the order test saw the same self-linked record.

The walk queue and the walker's own rules are not involved.
The walker returns every record at the right edge, and the count is exact.
Only the issue check judged the prefetch against a count older than the one that its match uses.

The issue check now takes "every free record is prefetched" only while neither the walker's returned record nor
the loop's line free lands at the edge.
When the prefetch holds fewer than two indices and a record lands, the count at the match exceeds the prefetch, so
doc/interface.rst (section Held ops) asks for the hold anyway.
The change makes the hold start from the count that the match will see.
A registration that arrives at a slice with no free record is refused as before, or waits a few cycles for a record
that the walker is returning, which the interface leaves to walker progress.
No register is added, and the issue term gains two register outputs.
Both loop forms have the same change, so the loop proof still pairs their registers one to one.

The fault is reproduced by ``make test-slice-self-link`` and ``make test-top-order-self-link`` (the order test with
its ``+self_link`` traffic).
Both stop the slice on the previous loop and pass on the changed one.
The pipeline model now carries the prefetch and this issue rule, and its run ``pipeline_issue_on_return`` fails on
the earlier rule (doc/models.rst).

Two faults of the top were mended at commit 1238964, in both revisions and both grades.

A barrier's flag store was sent to its slice as soon as the registrations taken before its final arrival had gone,
so it could be matched before the hub had taken it on ``fs_`` and written the flag. A registration taken in that
window read the old value and was never woken. Each flag queue entry now counts, at its transfer on ``fs_``, the
registrations that the input still holds, those taken in the same cycle included, and goes to its slice once they
have gone. The queue grew from four to eight entries to keep one flag store a cycle, and the barrier unit takes an
arrival only while fewer than four entries wait for ``fs_``, which keeps four queued while ``fs_ready`` is low and
leaves room for the arrival that a waiting flag store can depend on (``make test-top-flag-wait``).
Stores taken between the final arrival and the transfer are not waited for. A store on ``sn_`` reports a value that
memory already holds, so its order against the flag store loses no wake, and a store can sit behind an ARRIVE on
``sn_`` that waits for the barrier unit, which waits for room in the flag queue, so waiting for it could stop all
three.

A reset of the register port alone cleared the held address, data and write bit while the ``clk`` half could still
start an access from them or drive a barrier entry write with them, until its own reset arrived. Those fields now
have no reset and load only when a request is taken, and ``held_valid``, which gated the start asynchronously, is
gone (``make test-top-csr-cut``).

Both need a new layout of the top in each grade; the slices did not change (``runs/layout_mend.rst``).

Revision B
----------

Revision B is a functional ECO on the frozen revision A database.
A store whose byte mask is not all ones neither wakes nor advances its line, and sets sticky bit 7 of its slice.
The top reads the four bits through SLICE_STICKY[k], and ID changes to the revision B value.

Its limits:

* at most 200 cells per slice and 50 at the top added or moved,
* placement and clock trees frozen,
* new flops join existing clock leaves and existing scan chains.

Revision A carries what the change needs: bit 7 as a real net at both levels (a kept sticky flop with a registered
clear in the slice, registers for all four slices' bit 7 and its clear at the top), a buffer on every ``op_mask``
pin, and the spare sets of section `Spare cells and repair margins`_ with their counterparts at the top beside the
register block and the status read mux.
Revision B therefore adds no register at either level.

The rule is placed at the loop's hit term through the op's kind.
A STORE with any mask bit low is queued in its ingress entry as an op of kind 2, and kinds 2 and 3 from the port
are queued as kind 3, so kind 2 means a partial store and nothing else.
The loop's hit term decodes ``OP_STORE`` and is false for kind 2, and so are the write-back skip and the walk queue
reservation, so a partial store neither writes its line, nor gets or joins a walk, nor frees the line.
Its issue sets sticky bit 7, and ``st_clear[7]`` clears it.
We keep this form rather than a mask bit gated into the hit term for these reasons:

* Revision A's ingress entries and op register hold no mask, so a gated hit term needs a partial bit in each of the
  16 entries and in the op register (17 new flops), while the kind field has a free code.
* Gating the hit term alone is not enough: the write-back skip and the walk reservation also decode ``OP_STORE``
  and must leave a partial store out, as they do for kind 2.
* Every gated form changed the function of hundreds of loop endpoints and its patch of the routed netlist did not
  settle (``runs/eco_b.rst``, ``runs/eco_b2.rst``), while the queued kind's patch is proved in one round.
* Both loop forms stay as they are, so the equivalence proof of the loop and the per-cycle wake trace of section
  `Match loop`_ hold for revision B as built, and ``make eco-loop-proof`` and ``make eco-loop-trace`` run them on
  its copy. The testbench's ``b_partial_store_*`` cases show the rule at the ports.

The ECO script puts each new gate onto a free spare of the same function within reach of the box of the pins that
it joins (10 um in the slice, 30 um at the top), and builds an AND2, OR2, XOR2 or XNOR2 from spare NAND2, NOR2, INV
and AOI22 gates where no spare matches.
A spare that keeps its place is neither added nor moved, and is counted apart as rewired, as the sign-off
command's frozen placement check counts it (``eco/README.rst``, section Counting the change).
A moved spare counts as moved, and a resized cell is reported apart.
``make check-eco-cells`` compares revision A's final DEF with revision B's at both levels and fails over either
limit.

Revision A's RTL and scripts stay as they are, so that make rebuilds its database.
The ECO is a script on that database, with the RTL and test changes as a patch that make applies to a copy.
Both revisions are delivered at both levels.
The whole runs of revision B on the layouts of 7df8342 are in ``runs/make_signoff_2.rst``, and the patches are described in ``runs/eco_b2.rst``.

1 GHz grade
-----------

The 1 GHz grade is the same block closed at a 1.0 ns core clock at SS (0.63 V, 100 C), with the same RTL, outlines,
macro places, pins, channels and function, so that it drops into the chip where the 850 MHz block sits.
Its levels are ``fwe_slice_1ghz`` and ``fwe_top_1ghz``, with revision B as ``fwe_slice_1ghz_eco`` and
``fwe_top_1ghz_eco`` and in metal alone as ``fwe_slice_1ghz_eco_metal`` and ``fwe_top_1ghz_eco_metal``, on the same
limits and the same ECO patches.
``make signoff GRADE=1ghz`` builds it into ``build/1ghz`` from its own constraints (``constraints/*_1ghz_*.sdc``),
design descriptions, sign-off configurations and flow settings (``flow/fwe_slice/1ghz.tcl``,
``flow/fwe_top/1ghz.tcl``), which override the 850 MHz settings where the grade differs.
Everything else is as the 850 MHz levels have it, and the 850 MHz build is unchanged by the grade
(``runs/release_1_1_rebuild.rst``).
The trials that set the grade's flow are in ``runs/grade_1ghz_trials.rst``, and figures below are from the grade's
record runs (``runs/grade_1ghz_signoff.rst``) unless another run is named.

Timing budgets
~~~~~~~~~~~~~~

At 1.0 ns the 850 MHz slice would have missed by 70 ps (+0.106 ns at 1.176), and its flow repairs to a 40 ps margin,
so the worst path had to gain 110 ps.
The match loop's hand estimate (section `Match loop`_) is 925 ps in LVT, of which about 470 ps is logic that SLVT
could take 70 to 95 ps off.
In the routed grade the loop is not the limit.
``make path-classes`` reads the worst setup slack of each class of path in the flat design at SS:

============================================ ============ ==============================================
class of path                                slack (ps)   worst path
============================================ ============ ==============================================
match loop register                          93.9         walker's update set to the loop's keep flag
watch table read ports to anywhere           100.7        way's read data to the loop's reserve count
walk queue to the waiter banks               88.6         set register to a bank's address
waiter bank read ports to anywhere           77.6         bank read data to the walker's record
slice op data inputs, slice's own run        40.9         ``op_data`` to an ingress entry
top, store notify inputs                     90.7         ``sn_addr`` to the input register
top, registration inputs                     43.0         ``wr_valid`` to the input register
top, flag store outputs                      130.7        flag queue data to ``fs_data``
top, wake lane inputs                        35.5         ``wk0_ready`` to the lane's output register
top, wake lane outputs                       60.5         lane register to ``wk1_seq``
============================================ ============ ==============================================

The slice's own sign-off reads +0.041 ns on its ``op_data`` inputs, whose budget (680 ps) leaves 285 ps for the
fanout to the 16 ingress entries.

Port and channel budgets
~~~~~~~~~~~~~~~~~~~~~~~~

The op, credit and wake paths across the channel take no transport register (section `Credit loop`_), so their
slack must also hold the clock offset between the top's registers and the slice's flops, which ``make clock-report``
and ``make clock-report-flat`` allow up to 30 ps.
The slice's port budgets therefore count that offset in full.
For each port, ``make channel-budgets`` measured the channel path in flat timing at SS on release 1.1's runs, from the
launching top register's clock pin to the first cell in the slice (inputs), or from the last cell in the slice to the
capturing top register with its setup (outputs).
The budget is the longest channel among the four copies plus 30 ps, rounded up to 10 ps (table in
``runs/grade_1ghz_trials.rst``).
They run from 190 ps (``rst_n``) to 680 ps (``op_data``) on inputs and 360 to 690 ps (``op_credit``) on outputs,
well above the 330 and 280 ps that an estimate from a repeated channel gives, because the 850 MHz top left long
buffer chains on the far slices' buses where it had slack.
On the grade's own top (``make GRADE=1ghz channel-budgets``), twelve of the seventeen ports keep the whole offset
inside their budget, and five do not: ``op_kind`` (467 ps of channel against 330), ``wk_credit``, ``op_waiter``,
``wk_seq`` and ``wk_valid`` (20 to 27 ps of room).
For these five the slice's own sign-off does not cover the whole offset, and flat timing holds them instead.
Raising their budgets took the slice to the utilization limit in two attempts, and holding the top's input channels
in its flow left outputs short or ports without their buffers in two more (``runs/grade_1ghz_trials.rst``), so
the budgets above stand and the five ports are open.
Across the levels:

* flat timing of the grade passes with the measured offsets, and its far-slice boundary paths keep +0.129 ns (``u_slice3``) and +0.141 ns (``u_slice2``),
* the flat clock report measures at most 5.1 ps (SS) and 22.5 ps (FF) between the slices' flops and the
  strip registers that talk to them, against the 30 ps that the budgets hold.

The top's internal budgets at 1.0 ns follow from its locked port budgets: 1.0 - 0.470 - 0.035 - 0.027 (capture
setup) = 0.468 ns behind the ``sn_`` inputs and 0.408 ns behind ``wr_``, and ahead of the outputs 0.495 ns for
``fs_`` and 0.375 ns for ``wk0_`` and ``wk1_``, less the output register's clock-to-output of about 70 ps.
The measured slacks in the table above are what the top keeps of them.

Area
~~~~

The slice's die stays at 149.04 um (``fixed_die_side``), since the next step of 2.16 um would break the 22,700 um2
goal, and a grade netlist that grows past about 5.5% would have stepped the derived die (trial t6).
The 850 MHz slice read 54.29% against the check's 54.5%, which left about 45 um2 of cell area.
The grade needed none of it.
Setup is closed by SLVT before sizing, and the cell area that repair added is taken back where paths have slack.
Hold repair buffers only the ends under the margin, and no longer pads ends that meet it, which took the slice
from 4,973 to 3,182 hold cells.
The routed slice holds 4,780.7 um2 of cells (4,871.3 at 850 MHz) and reads 53.87% (whole run).

Threshold flavours
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT as at 850 MHz, with every flop LVT.
In the layout flow SLVT is free to repair: each setup repair first swaps flavours alone, which keeps every
footprint, and only then sizes and buffers.
The slice ends at 4.76% of its cells in SLVT and the top at 6.92%, against at most 25% each
(``make check-slvt-share-*``).

Power and drop
~~~~~~~~~~~~~~

The RAMs are counted at a fixed 36 mW a slice, so only the slice's logic scales with the clock.
The grade's slice measures 74.2 mW on the testbench's workload (68.6 mW at 850 MHz): 36 mW of RAMs and 38.2 mW of
logic (internal 35.4, switching 1.8 and leakage 1.1 mW), against 32.6 mW of logic at 850 MHz, in the ratio of the
clocks. The top's configurations load each slice with 74.2 mW.
The slice's drop is 0.36% and the top's 0.56%, and ``make check-ir-sum`` sums them to at most 0.757% (VSS at ``u_slice2`` and ``u_slice3``, 0.396% at the top plus 0.361% in the slice) against 3%.

Flow settings of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

============================= ================== ===================================================================
setting                       value              reason
============================= ================== ===================================================================
``fixed_die_side``            149.04 um (slice)  the 850 MHz outline, whatever the netlist's area
``dont_use``                  SLVT allowed       the flavour that closes setup without area
``vt_swap_first``             1                  a setup repair round of flavour swaps alone ahead of sizing (t4)
``area_recovery_pct``         100 (slice)        area taken back from paths with slack after setup repair (t4)
``hold_padding``              0                  hold repair buffers only the ends under the margin (t7)
============================= ================== ===================================================================

The rest of the settings, and the setup and hold margins of 40 and 10 ps (slice) or 20 ps (top), are the 850 MHz
ones, since the grade closed with them.

Attempts
~~~~~~~~

The first layout that the grade's flow built met timing at both levels, so no attempt had to be counted against the
target.
Before that flow, release 1.1's flow at 1.0 ns already met the flow's setup target (+0.041 ns routed) but read 54.7%,
over the utilization limit, and the trials took area back in three steps: SLVT in repair, a first round of flavour
swaps with area recovery, and hold repair without padding (``runs/grade_1ghz_trials.rst``).

Revision B in metal alone
-------------------------

Once revision A's base layers are on masks, revision B has to be made from metal and vias alone, on revision A's
final layout. At 850 MHz it is a third configuration pair, ``fwe_slice_eco_metal`` and ``fwe_top_eco_metal``, with
revision B's function, RTL patches and tests and the locked limits of each level. Their ``[frozen]`` tables start
from revision A's final DEF, keep ports, base layers, clock tree, pins, pin order and outline, and hold V4, M5, V5 and
M6 in the slice and also V6 and M7 at the top, so that the change needs the masks of M1 to M4 and V1 to V3 alone.
No cell is added, moved, resized or swapped, so timing is closed by the choice of spares and by the route.
``eco/README.rst`` describes the mapping and the layout stage, and ``runs/eco_metal.rst`` holds the runs.

Spare budget
~~~~~~~~~~~~

``make eco-metal-resources`` maps each level's patch and reports, for every gate of the patch, the nearest free
spare of each function, and for every set what the mapping takes against what the set holds.

========= ======== ================================= =====================================================
level     set      holds                             the mapping takes
========= ======== ================================= =====================================================
slice     status   18 gates and 3 flops              15: NAND2 4, NOR2 4, INV 2, AOI22 2, OAI22 2, BUFx2 1
slice     loop     18 gates and 3 flops              9: NAND2 2, NOR2 3, INV 1, AOI22 2, BUFx2 1
slice     others   buffers of revision A             ``rebuffer42``, ``rebuffer43`` and ``hold7460``
top       decode   18 gates                          3: NOR2 1, INV 1, BUFx2 1
top       read     18 gates and 3 flops              6: NAND2 1, NOR2 2, INV 1, AOI22 1, OAI22 1
top       status   18 gates and 3 flops              none
========= ======== ================================= =====================================================

Each set's 18 gates are 4 NAND2xp5, 4 NOR2xp33, 4 INVx1, 2 AOI22xp5, 2 OAI22xp5 and 2 BUFx2 in LVT, every one with
its own tie low, and an AOI22 or OAI22 also serves as a NAND2, NOR2 or INV with pins tied or joined.

* In the slice the patch's seven gates become 24 spare gates in two sets and three buffers of revision A re-driven
  in place (``rebuffer42``, ``rebuffer43`` and ``hold7460``). Each of those buffers drives a net whose every load the
  patch moves to a new net, so the net keeps its loads and its wires on M5 and M6, and the buffer takes the new logic
  on its input. The AND4 that the patch leaves without loads (``_33285_``) stays in place.
* The kind gates lie 31 to 51 um from the nearest spare, and the sticky set term's gates beside the status set.
  Counted per set, the slice needs nine NAND2 functions, which no set holds alone (four NAND2 and two of each
  AOI22 and OAI22, with a pair left on the tie, in a set), so the ``op_mask`` decode takes the status set and the
  rest spreads over both sets.
* At the top the four gates (INV, AND2, OR2, XOR2) become nine cells. The AND2 is a NOR2 of inverted inputs, and the
  XOR2 an AOI22 with both inputs and their inverses.

The op_mask path
~~~~~~~~~~~~~~~~

``op_mask`` reaches the ingress entries' ``kind_q[1]`` through its pin buffer, four spare levels of the mask decode,
the merge with ``op_kind`` and the re-driven ``rebuffer43`` for the 16 loads. In the slice alone the path
from the port takes 269 ps (router) and keeps +477.6 ps at the slice's 300 ps input budget. The top drives bit 4 of
both far slices through a 517 ps channel, 217 ps over that budget, and flat timing of the metal-only hierarchy
still keeps +249.3 ps on it (``make op-mask-channel`` on the metal-only runs). The first mapping placed the decode in
the loop set, 75 um from the pins, and missed flat by 90.4 ps there.

Attempts
~~~~~~~~

The slice closed at its third attempt, and the top once its layout had a spare set by the address decode
(``runs/eco_metal.rst``):

* Slice, first attempt: cells chosen by wire length alone put the decode in the loop set, 75 um from the pins, and
  the path from the port took 570 ps. The top, timed with that slice's views, missed by 90.4 ps at
  ``u_slice2/op_mask[4]``.
* Slice, second attempt: the decode in the status set by the pins (310 ps from the port), and the ingress count
  path's NAND4xp25 ``_12374_`` read through an inverter there, which kept that path's slack. The sticky set term then
  crossed 80 um on a NOR2xp33 and broke the slew limit (0.421 ns at SS against 0.32 ns).
* Slice, third attempt: each spare function drives no further than its reach within the slew limit, and two spare
  BUFx2 repeat the long nets. The whole run passed.
* Top: the ID select reads ``_10565_``, a NAND2xp33 of the address decode 61 um from the nearest spare, and its
  tap broke the slew limit (0.329 ns). Neither a route on M4 nor double spacing lowered the router's figure, because
  the tap's length is the load, and a freed V4 and M5 would not shorten it. Release 1.1's top therefore could not take
  the change in metal alone. Its layout gained the ``decode`` set (section `Top spare cells and repair margins`_),
  and revision A and both forms of revision B of the top were closed and signed off again on it. The slice's layouts
  stay those of release 1.1.

The 1 GHz grade's case
~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1ghz eco-metal-resources`` maps and routes the same patch on release 1.2's layouts, as a measurement
for the grade's own job. The slice's decode in the status set, with a spare BUFx2 for the 16 loads, reaches
``kind_q[1]`` 206 ps after the port, and misses the grade's 680 ps input budget by 35.3 ps (router). That is less than
the 75 to 115 ps that the review estimated (design review, E1), because the decode's five levels sit by the pins and
only the buffer crosses to the entries. The grade's top has no decode set, and its ID bits miss by 222.8 ps (router),
behind an OAI32xp33 that drives a 7.4 fF tap. The grade's job therefore needs its revision A provisioned at both
levels: spares by the slice's ``op_mask`` pins or ingress kind inputs, and the decode set at the top.

Slice budgets and the grade's metal-only revision
-------------------------------------------------

Release 1.3 signed off the 850 MHz slice against one estimated budget per direction (300 ps in, 250 ps out), which
its own top's channels exceed on 14 of the 17 ports, and no port of either grade had a minimum, so the slice's hold
runs left the 30 ps clock offset to flat timing. The grade's revision B in metal alone missed on release 1.2's
layouts (router: slice -35.3 ps, top -222.8 ps). Both are closed as below, with the figures in
``runs/channels_1_4.rst``, ``runs/eco_metal_grade.rst`` and ``runs/eco_metal_grade_slice.rst``.

Closed with, signed off with
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice SDC is read by synthesis and by every stage of the timing-driven layout flow, whose repair works to a
40 ps margin, so new budgets there would build another revision A, and the metal-only revision's named cells and
frozen start would no longer be the base on masks.
Synthesis and layout therefore read the SDC with ``SDC_FLOW_BUDGETS`` set and keep the budgets that each released
layout was closed with: 300 ps in, 250 ps out and no minimum at 850 MHz, and the grade's per-port budgets with
``op_mask`` beside ``op_data`` at 680 ps and no minimum.
Sign-off, the hand-off views and the own checks read the SDC without it.
A rebuild from a clean clone gave every 850 MHz netlist and final DEF, and the grade slice's, byte for byte
(``runs/channels_1_4.rst``), and the release runs compare them again by SHA-256.

Derived budgets
~~~~~~~~~~~~~~~

``make channel-budgets`` measures each slice port's channel in flat timing among the four copies: the longest path at
SS and the shortest at FF, from the launching top register's clock pin to the first cell in the slice (inputs), or
from the last cell in the slice to the capturing register with its setup or hold time (outputs).

* A port's budget is its longest channel plus the 30 ps offset, rounded up to 10 ps. At 850 MHz this gives 190 ps
  (``rst_n``) to 680 ps (``op_data``, ``op_credit``), and 570 ps for ``op_mask`` from revision B's own channel of
  532.6 ps.
* A port's minimum is its shortest channel at FF less the 30 ps offset, rounded down to 10 ps, so that the slice's
  own hold run covers the offset. Wake outputs whose channel is shorter than the offset get a negative minimum
  (-40 ps on ``wk_waiter``), since the timer requires an output to arrive no earlier than minus its ``-min``.
* The fixed overhead behind a port (driver, setup, capture clock) is about 94 ps at 850 MHz, so the slacks, not the
  budget arithmetic, decide. With the new budgets every port of the three 850 MHz slice configurations passes on
  both sides, the least being ``op_data`` at +139.0 ps (setup), and ``op_data`` and ``rst_n`` at +31.5 ps (hold).

The grade takes the same method on its own top as placed again, with no budget lowered. Each port's budget is the
larger of its earlier one, derived from release 1.1's 850 MHz channels, and its longest channel plus the offset,
which raises ``op_kind`` (330 to 420 ps, its channel being 386.7 ps), ``wk_seq`` (390 to 420 ps), ``op_offset``,
``op_cond``, ``rst_n`` and ``wk_reason`` (20 ps each) and ``wk_waiter`` (10 ps). The grade's layouts keep the earlier
budgets through ``SDC_FLOW_BUDGETS``. The slacks predicted from release 1.4's runs matched the measured ones to
0.1 ps, the least being ``op_kind`` at +111.0 ps in revision B in metal alone (``runs/grade_budgets_1_5.rst``).
Its minimums follow the method above on that top.

The grade's op_mask split
~~~~~~~~~~~~~~~~~~~~~~~~~

No top flow held the ``op_mask`` wires so far, because revision A's slice ends each pin at a buffer with an open
output. The grade's budget therefore has room on both sides. At 500 ps the slice's spare decode keeps +157.0 ps
(the metal-only slice's run of record), and the top has 470 ps for each wire after the offset. The grade's top SDC
holds each wire to 470 ps with ``set_max_delay -ignore_clock_latency`` in its flow and in sign-off, counted from the
launching register's clock pin, because the slice's budget counts from the slice's own mean clock arrival. The
longest wire on the grade's new top is 301.8 ps (router). ``make op-mask-channel`` is an own check of ``make signoff``
in both grades and fails where a channel exceeds the slice's budget less 30 ps.

The grade top's provisioning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.2's grade top the change missed by 222.8 ps, mostly because the patch tapped the decode's NAND2xp33
and the ID bits' OAI32xp33 next-state gates from the read set, 40 to 65 um away, and the taps slowed those gates to
148 to 208 ps. The grade's revision A is therefore placed again with:

* a ``decode`` set of 18 gates anchored on both the ID decode and the next-state gates, which lands 3 to 4 um from
  each,
* 150 ps of margin on the paths into the ID bits' registers in the layout flow alone (``SDC_REVISION_B_MARGIN``),
  for revision B's spare levels, while the crossing's 1.0 ns bound stays as it is,
* the ``op_mask`` bound above.

The change was mapped and routed on this layout before revision A was signed off again. Revision A keeps
+0.0507 ns (setup) and +0.0167 ns (hold) in sign-off, and the placement-frozen revision B adds one XOR2 on it.

The grade's revision B in metal alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fwe_slice_1ghz_eco_metal`` and ``fwe_top_1ghz_eco_metal`` take the 850 MHz ``[frozen]`` keys and held layers, and
no layer from V4 up was freed.

* Slice, first attempt (the 850 MHz choices): the ``op_mask`` decode kept +144.7 ps at 500 ps, but the sticky set
  term tapped the NAND3xp33 ``_25369_`` on a match path from the status set 70 um away, missed by 27.9 ps and broke
  the slew limit on two pins.
* Slice, second attempt: that net is read through one inverter of the loop set 9 um from the gate, and the branched
  net starts from the buffer beside it. It passed at +40.3 ps through the change (router), and the whole run of record
  at +0.041 ns and +0.0087 ns, with 22 spares and one buffer of revision A re-driven.
* Top, first attempt on the provisioned layout: seven spares of the decode set, nets of 8.2 um at most, +273.5 ps
  (setup) and +51.3 ps (hold) through the change (router), with no cell added or moved.

The grade's thinnest flat path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of release 1.4's grade (95dad56, ``runs/make_signoff_grade_4.rst``) passes setup by +3.1 ps at SS in func,
at the output ``wk1_seq[4]``, where the top's own sign-off gives +76.5 ps. The path starts at lane 1's port register
``u_wake_merge.u_lane1.out_wake[4]``, so neither slice logic nor the slices' wake channel lies on it. That channel
ends at the lane's input registers and keeps +210.8 ps at worst (``u_slice3`` ``wk_waiter[13]``). Figures marked
session below come from a short timing session on the flat design, loaded by the flat check's script, and belong to
no recorded run.

======================================== ============ ==============
``wk1_seq[4]`` at SS, func (ps)          flat check   top sign-off
======================================== ============ ==============
reference clock arrival                  420.9 early  503.0 late
CRPR                                     +8.8         0.0
uncertainty, output external delay       -35.0, -590  -35.0, -590
required time                            804.7        878.0
launch clock at ``out_wake[4]``, late    504.2        504.2
clock to QN, SDFHx1 RVT                  110.3        110.2
INVx1 and two BUFx2 over 178 um          183.0        183.0
wire into the pin                        4.1          4.1
slack                                    +3.1         +76.5
======================================== ============ ==============

The output budget leaves the block 375 ps of the cycle, counted from the register nearest the mean clock arrival.
In the flat design that mean counts the slices' 28,636 flops with the top's 3,135 registers and falls to 459.6 ps,
so the reference is a slice flop, while the top's own run takes ``u_barrier.queue_q[1][75]`` (mean 468.1 ps). The
flat check's timer also counts from the reference's early arrival and credits CRPR only over the clock path that it
shares with the launch register (the port and the root buffer, 8.8 ps). OpenSTA counts from the late arrival and reads
+67.2 ps on the same flat design (session). Of the 73.4 ps between the two readings, the move of the reference costs
4.8 ps and the early edge with little CRPR 68.6 ps; the launch clock is the same in both. Our repair margins allow a
port path 16 ps of loss in flat timing (section `Top spare cells and repair margins`_), which this output exceeds.

The data takes 297.4 ps. Placement keeps the register at (145.0, 150.9) um by its inputs (the lane's input
registers, its output buffer, the row queue and the ``out_valid`` enable that holds it), 165 um below its pin on
the north edge, and it is an RVT cell: synthesis mapped it to LVT, and repair at global routing made it and 8 more
of the lane's 26 port registers RVT. What would widen it, with estimates on unchanged placement and parasitics:

* An LVT register, INVx2 and BUFx4 on the first two stages: +65.6 ps (session). The lane's next output,
  ``wk1_seq[7]``, is at +27.1 ps with an RVT register as well.
* Lane 1's port registers clocked earlier: about 25 ps within our 40 ps setup and 20 ps hold margins. Their input
  setup keeps +74.2 ps and output hold at FF +48.2 ps flat, and the scan chain leaving the group +25.5 ps at FF
  (session), which a hold buffer restores.
* The lane's port registers and their enable placed by the north pins: about 100 ps, by hand from the stages.

Not settled here: which of the two counts of an output's reference the flat check should keep (counting as the
top's sign-off does would read +59.8 ps, which changes the check and not the design, so we take none of it as
margin), hold at FF after the cell swaps, the repair that made the registers RVT, and the path in shift and at TT.

Repository
----------

================ ===========================================================================
``rtl/``         SystemVerilog RTL: ``top/``, ``slice/`` and ``common/`` (package and wrappers)
``macros/``      simulation models of the SRAM macros and the clock gate cell
``tb/``          the top-level testbench and its reference model
``tests/``       unit tests and test inputs
``model/``       protocol and pipeline models
``constraints/`` SDC by level and mode
``flow/``        layout flow: the stage library and each level's setup, floorplan, clock and ECO settings
``eco/``         revision B's patches and the metal-only mapping
``tools/``       everything tied to a particular tool
``designs/``     design descriptions for sign-off
``signoff/``     sign-off configurations, the locked limits and the open items
``scripts/``     own checks and helpers
``runs/``        run table (``runs.csv``), sign-off figures (``signoff.csv``) and run records
``doc/``         specification, interface, design review, integration notes
================ ===========================================================================
