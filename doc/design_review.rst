Design review
=============

Each row is a case that broke an earlier version of the plan, worked step by step on concrete values.
Rows F1 to F7 broke the revised plan.
The fix is now part of the specification (doc/plan.rst and doc/interface.rst).
The last columns name the testbench case (``CASE <name>`` in the run ``+test=directed`` unless another run is named) or the check that covers the row, and its result.
Only the check of row F7 has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - A line holds 8 waiters on word 0 (EQ 5) and the hub stores other values to word 0 on every cycle. One walk per store fills the walk queue and the slice falls to 1/8 to 1/16 store per cycle.
     - high
     - A line has at most one running and one waiting walk, and later stores merge into the waiting one. A walk tests each record against the latest value of its word, and a replaced value may be missed, as by a polling thread.
     - ``r1_back_to_back_stores``. ``+test=workload``, ``FIGURE store_ops_per_cycle``
     - not run yet
   * - R2
     - Walk pointers go stale. Two stores to a line with one waiter W1 in record r1 give two walks that both wake W1, or the second walks into another line's list once r1 is reused. Unlinking the tail leaves the tail on a free record, so a later registration is lost. An append needs three accesses on a RAM with no write mask.
     - high
     - Each live line owns a reserved record at the end of its list. A registration fills it and reserves the next in one whole-record write. A walk ends at the reserved record of its store's time, the walker never touches the reserved record and applies head changes to the waiting walk, and the loop frees a line only when its list is empty and no walk of it waits.
     - ``r2a_double_store_one_waiter``, ``r2b_unlink_tail_then_register``, ``r2c_append_and_unlink``. Match pipeline model (``make model``)
     - not run yet
   * - R3
     - Flags 0x1000 and 0x1008 share a line, so a line-hashed counter without a tag completes barrier Y with arrivals of X. Single-port banks cannot take one arrival per cycle and hold the stores behind them. A final arrival's flag store reaches the slice after a store accepted one cycle later.
     - high
     - Arrivals are hashed on the flag address bits [45:3] to 512 tagged counters. An arrival for another tag on a busy counter is dropped and sets a sticky bit. Arrivals wait in their own queue. The arrival rate and the free order of a flag store against later ops are specified.
     - ``r3_two_barriers_one_line``, ``r3_colliding_arrival``, ``r3_expected_count_0_and_1``, ``r3_store_races_final_arrival``. ``+test=barrier``
     - not run yet
   * - R4
     - ``csr_rst_n`` between the request and the acknowledge clears the request flop, and the core side, which compares it with its own copy, takes the change as a new request to address 0. The stale acknowledge then completes the next access with wrong data. During ``rst_n`` alone the ``csr_clk`` side still takes requests.
     - high
     - Either reset clears both halves of the handshake, the ``clk`` half through the ``csr_clk`` half (row F2). ``csr_ack`` stays low and ``csr_req`` is ignored from the reset until both resets are released in ``csr_clk``. The minimum reset length covers the slower domain's synchronizer.
     - ``r4_csr_reset_mid_transfer`` in ``+test=reset_csr``. ``+test=reset_both``
     - not run yet
   * - R5
     - Line L lists record 17 when ``rst_n`` pulses. The free map comes out of reset all free, record 17 goes to line M, and a store to L wakes M's waiter. At power-up and after shift the RAMs hold X and ``wk0_valid`` is unknown.
     - high
     - After ``rst_n`` the slices clear valid and walk-busy in every set and way and the top zeroes both barrier banks. The stream inputs and barrier register access wait for INIT_DONE.
     - ``r5_reset_mid_traffic`` in ``+test=reset_core``. ``+test=reset_both`` from a random start state. Four-state reset simulation
     - not run yet
   * - R6
     - A registration for slice 0 waits in the ``wr_`` skid buffer behind one for slice 1, which has no credits. A store for slice 0 accepted two cycles later is issued first, the registration lands behind the store's boundary, and its wake is lost.
     - medium
     - Ops for one slice are matched in accept order across ``sn_`` and ``wr_``, registration first within a cycle.
     - ``r6_registration_behind_blocked_slice``
     - not run yet
   * - R7
     - With the top logic in a centre column, ``u_slice0`` and ``u_slice2`` are 150 um apart, against at most 12 um between slices.
     - high
     - The slices form a 2 x 2 block with 12 um channels both ways, and the top logic takes a strip on the west. The far slices' buses run along the horizontal channel.
     - ``scripts/check_floorplan.py`` (channel widths). Flat timing run of the far slices' paths
     - not run yet
   * - R8
     - With slices 0 and 1 walking long lists, lane 0 is full. Refusals in slice 0 wait for lane slots, and slice 0 stops taking stores behind them.
     - medium
     - Each slice keeps one wake credit for refusals, which go ahead of walker wakes.
     - ``r8_refusal_under_saturated_lane``
     - not run yet
   * - R9
     - One transport register on the op bus and one on the credit return make the credit loop 6 cycles, and at ``INGRESS_DEPTH`` 4 a slice takes 4/6 op per cycle.
     - medium
     - No transport register on the op or credit paths. The spare latency cycles are used on the wake path only.
     - ``r9_ingress_depth`` in ``+test=workload`` (``FIGURE store_ops_per_cycle``), at the chosen depth and at depth 4
     - not run yet
   * - R10
     - A waiter on word 1 registered after one on word 0 is woken first when the word-1 store is matched first, against a stated registration order across walks.
     - medium
     - Waiters woken by one walk wake in registration order. Walks of one slice deliver their wakes in the order in which they were created.
     - ``r10_cross_walk_order``. The reference model's order check in ``+test=random``
     - not run yet
   * - C1
     - Slice 1 has no credits. Registration R for barrier flag F (EQ 6) is accepted in cycle 0 and held, the final arrival for F in cycle 1. The flag store is sent to slice 1 before R, finds no waiter, and R never wakes.
     - high
     - A flag store is matched after every store and registration accepted before or in the same cycle as its final arrival. The distribution unit keeps accept order for flag stores against both streams.
     - ``c1_flag_store_after_registration``
     - not run yet
   * - C2
     - Lines A and B are both in way 0. A store to A on every cycle keeps way 0's write port busy, and the walker's head update for B waits for ever, so every wake of the slice stops.
     - high
     - A write-back superseded by the next op to the same line gives its slot to the walker. Otherwise the walker's update misses at most three write edges, then the loop issues no op for one cycle. A held op never claims the port. The walker writes the table once per walk (row F4), so this costs at most one op per walk.
     - ``c2_hot_line_walker_progress``
     - not run yet
   * - C3
     - Store S1 writes word 0 of line L while the walker is busy. Registration R then waits on word 0 with ANY. Store S2 to word 1 merges, a single boundary moves past R, and R is woken by S1's data, which preceded it.
     - high
     - The waiting walk keeps a boundary per word. A store moves only its own word's boundary, and a record is tested only against words stored after its registration.
     - ``c3_merged_walk_boundary``. Match pipeline model
     - not run yet
   * - C4
     - Flags A and B share a counter at different times. A generation kept in the counter is corrupted by B, or cleared, and A's waiters on EQ 6 or GE 6 hang. A 14-bit generation also wraps.
     - high
     - The arrival carries the generation value in data [63:16], beside the expected count in [15:0], and the flag store emits it. The counter's 14-bit field only counts completions for diagnosis.
     - ``c4_generation_from_arrival``. ``+test=barrier``
     - not run yet
   * - C5
     - The top's IR-drop check sees 12 mW of its own SRAMs and none of the 156 mW that the slices draw through its straps, so both levels pass while the drop at the slices exceeds 3%.
     - high
     - The top's sign-off power setting loads each ``fwe_slice`` with its measured power, and our own check sums the slice's and the top's drop against 3%.
     - Top sign-off power setting (``[power] macro_mw.fwe_slice``). Own IR-sum check
     - not run yet
   * - C6
     - Revision A does not define a partial store. A waiter on EQ 0x00000001_00000005 and a store with mask 0x0F and data 0x5 wake or not depending on whether all bytes or only the written ones are compared, and a merge may replace or combine bytes.
     - medium
     - Revision A compares all 64 bits of ``sn_data`` as sent, whatever the mask, and a merge replaces the whole word. The hub drives the flag word's whole value after the store.
     - ``c6_partial_store_revision_a``
     - not run yet
   * - F1
     - Lane 0's ready is low. Slice 0 refuses a registration in every cycle and slice 1's walker wakes every two cycles, so 96 wakes reach the lane in 64 cycles, while a queue of one wake per entry takes at most 64 writes. A slice cannot be held back, so 32 wakes would be lost.
     - high
     - A queue row holds both slices' wakes of one cycle in two slots and is written once. Credits stay 64 per slice. The lane sends one wake per cycle, the lower slice first within a row, and is otherwise first in, first out.
     - ``f1_same_cycle_wakes``: both slices of a lane send in the same cycle while ``wkN_ready`` is low
     - not run yet
   * - F2
     - A read of ID is served, and the ``clk`` half signals its acknowledge with the read data held. ``rst_n`` falls 0.3 ns later. The ``clk`` half clears the acknowledge and the read data at its third ``clk`` edge, but the ``csr_clk`` half has already sampled the acknowledge and, with its own reset due only at its third ``csr_clk`` edge, acknowledges with ``csr_rdata`` 0.
     - high
     - The crossing is a four-phase request and acknowledge handshake on levels, with held data. The ``clk`` half is reset from the ``csr_clk`` half's reset resynchronized into ``clk``, and serves nothing while the core reset is active, so a reset only drops the acknowledge, which reaches the ``csr_clk`` half after its own reset.
     - ``+test=reset_csr`` with the reset falling one ``clk`` edge after the acknowledge rises
     - not run yet
   * - F3
     - 100 waiters on one line of slice 0 take records 0 to 100, all in bank 0, and a store starts their walk. Registrations at one per cycle to another line then take records 101 to 255 and the records that the walker frees, all in bank 0. The bank needs 1.5 accesses per cycle on its one port, so either the walker or the registrations starve.
     - high
     - The free map hands out indexes from the four banks in turn. Registration writes win a bank's port, and once they have kept the walker from its bank for two cycles, registrations are held until the walker has had its access. A run of registrations to one line and a wake every two cycles then go at full rate together while free records remain in at least two banks. Registrations to several lines whose reserved records share the walker's bank get only the bounded wait.
     - ``f3_bank_rotation``. ``+test=workload``, ``FIGURE store_ops_per_cycle`` and ``FIGURE slice_wakes_per_cycle``
     - not run yet
   * - F4
     - Line L2 in way 0 has 200 ANY waiters and is walked. Stores to three other lines in way 0, each with a waiting walk, come round-robin at one per cycle and keep way 0's write port busy. A head write per wake either slows the walker to a wake every 5 cycles or holds one op in 5 for the whole walk.
     - medium
     - The walker writes the watch table once per walk, at its end, and the loop forwards the walker's current head to every op of the line. That write misses at most three write edges, then the loop issues no op for one cycle, so a walk holds at most one op.
     - ``f4_hot_stream_other_lines``. ``+test=workload``, ``FIGURE store_ops_per_cycle`` and ``FIGURE slice_wakes_per_cycle``
     - not run yet
   * - F5
     - ``wk0_ready`` is low and slice 0's walker has stopped with one credit left. A refused registration spends it, further refusals wait in the slice, and stores follow. Once the refusal storage is full the slice must hold the next registration and the stores behind it, which the documents said could not happen.
     - low
     - The refusal queue holds four refusals. A registration is issued only when the queue has room for it and for every registration still in the loop. The interface lists every case in which a store can be held.
     - ``f5_refusal_backlog``
     - not run yet
   * - F6
     - Revision A's slice reads no ``op_mask`` bit and keeps no mask state, so revision B needs more than a gate on the hit term: the mask reduction, a bit in every ingress entry and through the loop, and the sticky flop.
     - low
     - The plan describes and counts the path, about 30 to 45 cells per slice, 11 to 19 of them flops, within the limit of 200. The new flops join existing clock-gate leaves and scan chains.
     - Revision B ECO run, cell count per slice
     - not run yet
   * - F7
     - The plan takes one cell in five as a flop, 4,800 of 24,000 cells, while the storage it describes already needs about 4,700 flops and the loop and walker registers more, so the slice's cell area and outline are low.
     - low
     - The flops are derived from the storage, 6,102 at ``INGRESS_DEPTH`` 8, and the outline estimate recomputed (139.4 um, planned 140 um). Synthesis sets the outline at RTL freeze.
     - Slice synthesis cell count (``make synth-fwe_slice``)
     - first synthesis has 6,102 flops, as derived. Outline not set yet

Each counterexample that the Murphi models find becomes a directed case named ``m_<name>`` and a row here.

These parts were worked through with concrete figures and held, by reading only: the 61-bit watch entry and the invertible line hash, the match loop timing estimate, the slice outline at 54%, the north-edge pin count, 8 of 12 latency cycles, two slices at half a wake per cycle filling one lane, the 20 scan chains, and revision B within its cell limits.
