Design review
=============

Each row is a case that broke an earlier version of the plan, worked step by step on concrete values.
The fix is now part of the specification (doc/plan.rst and doc/interface.rst).
The last columns name the testbench case (``CASE <name>`` in the run ``+test=directed`` unless another run is named) or the check that covers the row, and its result.
No covering test or check has been run yet.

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
     - ``csr_rst_n`` between the request toggle and the acknowledge resets the request toggle, which the core side takes as a new request to address 0. The stale acknowledge then completes the next access with wrong data. During ``rst_n`` alone the ``csr_clk`` side still takes requests.
     - high
     - Each reset is synchronized into both domains and clears both halves of the handshake. ``csr_ack`` stays low and ``csr_req`` is ignored until both domains are out of reset. The minimum reset length covers the slower domain's synchronizer.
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
     - A write-back superseded by the next op to the same line gives its slot to the walker. Otherwise the walker waits at most 4 cycles, then the loop holds one op for one cycle. A held op never claims the port.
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

Each counterexample that the Murphi models find becomes a directed case named ``m_<name>`` and a row here.

These parts were worked through with concrete figures and held, by reading only: the 61-bit watch entry and the invertible line hash, the match loop timing estimate, the slice outline at 54%, the north-edge pin count, 8 of 12 latency cycles, two slices at half a wake per cycle filling one lane, the 20 scan chains, and revision B within its cell limits.
