Design review
=============

Each row is a case that broke an earlier version of the plan, worked step by step on concrete values.
Rows F1 to F7 broke the revised plan. Rows M1 to M6 came out of the Murphi models (doc/models.rst), and row M7 is the line free, which the pipeline model settles in another form than the RTL.
The fix is now part of the specification (doc/plan.rst and doc/interface.rst).
The last columns name the testbench case (``CASE <name>`` in the run ``+test=directed`` unless another run is named) or the check that covers the row, and its result.

Bench results are from ``make test`` at 2adfd8c, the release commit, where every case prints PASS in both simulators.
The unit tests, the loop proofs and the checks named in the rows were run at the same commit unless a row names another run.
Model results are from the ``make model`` run that *Murphi models of the slice* records (Results), made at 8410c11 on the models that 2adfd8c still holds.
In that run every run that must pass passed and every run with a rule broken on purpose failed with its named check.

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
     - pass at 2adfd8c, ``make test``, both simulators, 1.0000 stores per cycle
   * - R2
     - Walk pointers go stale. Two stores to a line with one waiter W1 in record r1 give two walks that both wake W1, or the second walks into another line's list once r1 is reused. Unlinking the tail leaves the tail on a free record, so a later registration is lost. An append needs three accesses on a RAM with no write mask.
     - high
     - Each live line owns a reserved record at the end of its list. A registration fills it and reserves the next in one whole-record write. A walk ends at the reserved record of its store's time, the walker never touches the reserved record and applies head changes to the waiting walk, and the loop frees a line only when its list is empty and no walk of it waits.
     - ``r2a_double_store_one_waiter``, ``r2b_unlink_tail_then_register``, ``r2c_append_and_unlink``. Protocol model, runs ``protocol`` and ``protocol_merge`` (ownership and message checks)
     - pass at 2adfd8c, ``make test``, both simulators. Both model runs pass
   * - R3
     - Flags 0x1000 and 0x1008 share a line, so a line-hashed counter without a tag completes barrier Y with arrivals of X. Single-port banks cannot take one arrival per cycle and hold the stores behind them. A final arrival's flag store reaches the slice after a store accepted one cycle later.
     - high
     - Arrivals are hashed on the flag address bits [45:3] to 512 tagged counters. An arrival for another tag on a busy counter is dropped and sets a sticky bit. Arrivals wait in their own queue. The arrival rate and the free order of a flag store against later ops are specified.
     - ``r3_two_barriers_one_line``, ``r3_colliding_arrival``, ``r3_expected_count_0_and_1``, ``r3_store_races_final_arrival``. ``+test=barrier``
     - pass at 2adfd8c, ``make test``, both simulators
   * - R4
     - ``csr_rst_n`` between the request and the acknowledge clears the request flop, and the core side, which compares it with its own copy, takes the change as a new request to address 0. The stale acknowledge then completes the next access with wrong data. During ``rst_n`` alone the ``csr_clk`` side still takes requests.
     - high
     - Either reset clears both halves of the handshake, the ``clk`` half through the ``csr_clk`` half (row F2). ``csr_ack`` stays low and ``csr_req`` is ignored from the reset until both resets are released in ``csr_clk``. The minimum reset length covers the slower domain's synchronizer.
     - ``r4_csr_reset_mid_transfer`` in ``+test=reset_csr``, with the reset placed at 53 positions one ``clk`` period apart across an access. ``+test=reset_both``
     - pass at 2adfd8c, ``make test``, both simulators
   * - R5
     - Line L lists record 17 when ``rst_n`` pulses. The free map comes out of reset all free, record 17 goes to line M, and a store to L wakes M's waiter. At power-up and after shift the RAMs hold X and ``wk0_valid`` is unknown.
     - high
     - After ``rst_n`` the slices zero every set and way of the watch table and the top zeroes both barrier banks. The stream inputs and barrier register access wait for INIT_DONE.
     - ``r5_reset_mid_traffic`` in ``+test=reset_core``. ``+test=reset_both`` from a random start state. Four-state reset simulation (``scripts/reset_unknown.py``)
     - pass at 2adfd8c, ``make test``, both simulators. The reset simulation (``make check-reset-unknown-fwe_slice-rtl check-reset-unknown-fwe_top-rtl``) passes on the RTL of both levels at 2adfd8c. It was not run on the final netlists for this review
   * - R6
     - A registration for slice 0 waits in the ``wr_`` skid buffer behind one for slice 1, which has no credits. A store for slice 0 accepted two cycles later is issued first, the registration lands behind the store's boundary, and its wake is lost.
     - medium
     - Ops for one slice are matched in accept order across ``sn_`` and ``wr_``, registration first within a cycle.
     - ``r6_registration_behind_blocked_slice``
     - pass at 2adfd8c, ``make test``, both simulators
   * - R7
     - With the top logic in a centre column, ``u_slice0`` and ``u_slice2`` are 150 um apart, against at most 12 um between slices.
     - high
     - The slices form a 2 x 2 block with 12 um channels both ways, and the top logic takes a strip on the west. The far slices' buses run along the horizontal channel.
     - ``scripts/check_floorplan.py`` (channel widths). Flat timing check of the far slices' paths (``scripts/flat_timing.tcl``)
     - channels 12.0 and 11.98 um on the top's final layout of its fourth whole sign-off run (0a40c6d), ``make check-floorplan-final-fwe_top`` at 2adfd8c. Flat timing (``make check-flat-timing``) passes on the whole runs of the slice's fifth and the top's fourth sign-off runs, where every path between the levels keeps at least 0.178 ns of setup and 0.057 ns of hold (*Fourth whole sign-off run of the top*, Results)
   * - R8
     - With slices 0 and 1 walking long lists, lane 0 is full. Refusals in slice 0 wait for lane slots, and slice 0 stops taking stores behind them.
     - medium
     - Each slice keeps one wake credit for refusals, which go ahead of walker wakes.
     - ``r8_refusal_under_saturated_lane``
     - pass at 2adfd8c, ``make test``, both simulators
   * - R9
     - One transport register on the op bus and one on the credit return make the credit loop 6 cycles, and at ``INGRESS_DEPTH`` 4 a slice takes 4/6 op per cycle.
     - medium
     - No transport register on the op or credit paths. The spare latency cycles are used on the wake path only.
     - ``r9_ingress_depth`` in ``+test=workload`` (``FIGURE store_ops_per_cycle``), at the chosen depth and at depth 4
     - pass at depth 16 at 2adfd8c, ``make test``, both simulators. The bench has not been run at depth 4. The slice's unit test (``make test-slice-smoke`` at 2adfd8c) keeps one op per cycle at depth 4 with its own driver, whose credit loop is 3 cycles, not the top's 4
   * - R10
     - A waiter on word 1 registered after one on word 0 is woken first when the word-1 store is matched first, against a stated registration order across walks.
     - medium
     - Waiters woken by one walk wake in registration order. Walks of one slice deliver their wakes in the order in which they were created.
     - ``r10_cross_walk_order``. The reference model's order check in ``+test=random``
     - pass at 2adfd8c, ``make test``, both simulators, both seeds
   * - C1
     - Slice 1 has no credits. Registration R for barrier flag F (EQ 6) is accepted in cycle 0 and held, the final arrival for F in cycle 1. The flag store is sent to slice 1 before R, finds no waiter, and R never wakes.
     - high
     - A flag store is matched after every store and registration accepted before or in the same cycle as its final arrival. The distribution unit keeps accept order for flag stores against both streams.
     - ``c1_flag_store_after_registration``
     - pass at 2adfd8c, ``make test``, both simulators
   * - C2
     - Lines A and B are both in way 0. A store to A on every cycle keeps way 0's write port busy, and the walker's head update for B waits for ever, so every wake of the slice stops.
     - high
     - A write-back superseded by the next store to the same line gives its slot to the walker. Otherwise the walker's update misses at most three write edges, then the loop issues no op for one cycle. A held op never claims the port. The walker writes the table once per walk (row F4), so this costs at most one op per walk.
     - ``c2_hot_line_walker_progress``. Pipeline model, run ``pipeline_hot`` (wait bound, checked with one op held after one missed edge)
     - pass at 2adfd8c, ``make test``, both simulators. ``pipeline_hot`` passes, and ``pipeline_no_hold`` fails on the wait bound as it must
   * - C3
     - Store S1 writes word 0 of line L while the walker is busy. Registration R then waits on word 0 with ANY. Store S2 to word 1 merges, a single boundary moves past R, and R is woken by S1's data, which preceded it.
     - high
     - The waiting walk keeps a boundary per word. A store moves only its own word's boundary, and a record is tested only against words stored after its registration.
     - ``c3_merged_walk_boundary``, ``m_single_boundary``. Protocol model (data check)
     - pass at 2adfd8c, ``make test``, both simulators. ``protocol_merge`` passes, and ``protocol_single_boundary`` fails with stale data as it must
   * - C4
     - Flags A and B share a counter at different times. A generation kept in the counter is corrupted by B, or cleared, and A's waiters on EQ 6 or GE 6 hang. A 14-bit generation also wraps.
     - high
     - The arrival carries the generation value in data [63:16], beside the expected count in [15:0], and the flag store emits it. The counter's 14-bit field only counts completions for diagnosis.
     - ``c4_generation_from_arrival``. ``+test=barrier``
     - pass at 2adfd8c, ``make test``, both simulators
   * - C5
     - The top's IR-drop check sees 12 mW of its own SRAMs and none of the 156 mW that the slices draw through its straps, so both levels pass while the drop at the slices exceeds 3%.
     - high
     - The top's sign-off power setting loads each ``fwe_slice`` with its measured power, and our own check sums the slice's and the top's drop against 3%.
     - Top sign-off power setting (``[power] macro_mw.fwe_slice``). Own IR-sum check (``scripts/ir_sum.py``)
     - pass. The top's fourth whole sign-off run (0a40c6d) loads each slice with 68.5 mW, and ``make check-ir-sum`` at 2adfd8c on that run and the slice's fifth (13ac676) gives at most 0.686% on VDD and 0.676% on VSS against 3%. The slice's own drop is 0.33% on VDD and 0.31% on VSS, and ``signoff/pending`` no longer lists the item
   * - C6
     - Revision A does not define a partial store. A waiter on EQ 0x00000001_00000005 and a store with mask 0x0F and data 0x5 wake or not depending on whether all bytes or only the written ones are compared, and a merge may replace or combine bytes.
     - medium
     - Revision A compares all 64 bits of ``sn_data`` as sent, whatever the mask, and a merge replaces the whole word. The hub drives the flag word's whole value after the store.
     - ``c6_partial_store_revision_a``
     - pass at 2adfd8c, ``make test``, both simulators
   * - F1
     - Lane 0's ready is low. Slice 0 refuses a registration in every cycle and slice 1's walker wakes every two cycles, so 96 wakes reach the lane in 64 cycles, while a queue of one wake per entry takes at most 64 writes. A slice cannot be held back, so 32 wakes would be lost.
     - high
     - A queue row holds both slices' wakes of one cycle in two slots and is written once. Credits stay 64 per slice. The lane sends one wake per cycle, the lower slice first within a row, and is otherwise first in, first out.
     - ``f1_same_cycle_wakes``: both slices of a lane send in the same cycle while ``wkN_ready`` is low. ``lane_row_order``
     - pass at 2adfd8c, ``make test``, both simulators
   * - F2
     - A read of ID is served, and the ``clk`` half signals its acknowledge with the read data held. ``rst_n`` falls 0.3 ns later. The ``clk`` half clears the acknowledge and the read data at its third ``clk`` edge, but the ``csr_clk`` half has already sampled the acknowledge and, with its own reset due only at its third ``csr_clk`` edge, acknowledges with ``csr_rdata`` 0.
     - high
     - The crossing is a four-phase request and acknowledge handshake on levels, with held data. The ``clk`` half is reset from the ``csr_clk`` half's reset resynchronized into ``clk`` and serves nothing while the core reset is active. After a reset the ``csr_clk`` half raises a request only once it has seen the ``clk`` half in reset and out again, and the ``clk`` half serves only a request level seen low since its reset, so an access that a reset cut is never completed or served.
     - ``+test=reset_csr``, whose reset positions (row R4) include the edge after the acknowledge rises
     - pass at 2adfd8c, ``make test``, both simulators
   * - F3
     - 100 waiters on one line of slice 0 take records 0 to 100, all in bank 0, and a store starts their walk. Registrations at one per cycle to another line then take records 101 to 255 and the records that the walker frees, all in bank 0. The bank needs 1.5 accesses per cycle on its one port, so either the walker or the registrations starve.
     - high
     - The free map hands out indexes from the four banks in turn. Registration writes win a bank's port, and once they have kept the walker from its bank for two cycles, registrations are held until the walker has had its access. A run of registrations to one line and a wake every two cycles then go at full rate together while free records remain in at least two banks. Registrations to several lines whose reserved records share the walker's bank get only the bounded wait.
     - ``f3_bank_rotation``. ``+test=workload``, ``FIGURE store_ops_per_cycle`` and ``FIGURE slice_wakes_per_cycle``
     - pass at 2adfd8c, ``make test``, both simulators, 1.0000 stores and 0.5008 wakes per cycle
   * - F4
     - Line L2 in way 0 has 200 ANY waiters and is walked. Stores to three other lines in way 0, each with a waiting walk, come round-robin at one per cycle and keep way 0's write port busy. A head write per wake either slows the walker to a wake every 5 cycles or holds one op in 5 for the whole walk.
     - medium
     - The walker writes the watch table once per walk, at its end, and the loop forwards the walker's current head to every op of the line. That write misses at most three write edges, then the loop issues no op for one cycle, so a walk holds at most one op.
     - ``f4_hot_stream_other_lines``. ``+test=workload``, the figures of row F3
     - pass at 2adfd8c, ``make test``, both simulators
   * - F5
     - ``wk0_ready`` is low and slice 0's walker has stopped with one credit left. A refused registration spends it, further refusals wait in the slice, and stores follow. Once the refusal storage is full the slice must hold the next registration and the stores behind it, which the documents said could not happen.
     - low
     - The refusal queue holds four refusals. A registration is issued only when the queue has room for it and for every registration still in the loop. The interface lists every case in which a store can be held.
     - ``f5_refusal_backlog``
     - pass at 2adfd8c, ``make test``, both simulators
   * - F6
     - Revision A's slice reads no ``op_mask`` bit and keeps no mask state, so revision B needs more than a gate on the hit term: the mask reduction, a bit in every ingress entry and through the loop, and the sticky flop.
     - low
     - The plan describes and counts the path, about 30 to 45 cells per slice, 11 to 19 of them flops, within the limit of 200. The new flops join existing clock-gate leaves and scan chains.
     - Revision B ECO run, cell count per slice
     - 9 cells added and 1 of 42 spares rewired per slice, against 200, and no new flop, since status bit 7 has its register in revision A. ``make check-eco-cells`` on revision B's ECO of the slice's fifth layout, whose whole run ends in SIGNOFF PASS (*Revision B on revision A's re-implemented layouts*). Revision B's function checks pass at 2adfd8c (``make eco-test``, 19 of 19)
   * - F7
     - The plan takes one cell in five as a flop, 4,800 of 24,000 cells, while the storage it describes already needs about 4,700 flops and the loop and walker registers more, so the slice's cell area and outline are low.
     - low
     - The flops are derived from the storage of the RTL, and the floorplan sizes the slice from its synthesized netlist with the cell growth that layout adds (doc/plan.rst).
     - Slice synthesis flop count (``make synth-fwe_slice``). Slice layout
     - the netlist that the slice's fifth whole sign-off run read (13ac676, whose RTL is that of 2adfd8c) holds 7,145 flops, 2 more than the plan's count from the RTL (Slice outline), and that run ends in SIGNOFF PASS. The first synthesis (7682e76) had the 6,102 flops derived then
   * - M1
     - Z's walk of 8 waiters runs. Stores to A.w0, C.w1 and A.w1 (value 5) follow back to back, so A's walk is created before C's and A's second store merges into it. Wakes in store order would put C's waiter ahead of A's waiter on word 1, while the walk queue delivers A's walk first.
     - medium
     - Walks deliver their wakes in the order in which they were created, and a merged store keeps its walk's place (doc/interface.rst, Wake order).
     - ``m_merged_walk_order``. Protocol model order check
     - pass at 2adfd8c, ``make test``, both simulators. ``protocol_store_order`` fails on wake order as it must
   * - M2
     - A line's woken head record goes back to the free map before the loop sees the new head. With no other record free, a registration takes it as the line's reserved record while the table's head still points at it, the list looks empty, and the next store to the line wakes nobody.
     - high
     - The record reaches the free map one edge after the pending update, which the loop forwards, holds the new head (doc/plan.rst, Walker and loop).
     - ``m_head_record_reuse``, the registration 0 to 12 cycles after the waking store, each from reset. Protocol model ownership check
     - pass at 2adfd8c, ``make test``, both simulators. ``protocol_early_free`` fails on ownership as it must
   * - M3
     - Two waiters on A.w1. A store wakes the first, and a second store 0 to 8 cycles later queues a walk that the walker takes while its head update is still on its way to the loop. The walk starts at the old head, a record already freed.
     - high
     - The walker starts a walk only from a current head, and no walk of another line while its pending update has not left for the write stage. A line is freed only when no other walk of it is queued.
     - ``m_walk_taken_before_head_update``, each gap from reset. Protocol model
     - pass at 2adfd8c, ``make test``, both simulators. ``protocol_take_in_flight`` fails on a free record read as it must
   * - M4
     - A's walk waits behind Z's. A store to A.w1 merges into A's waiting walk in the cycle in which the walker takes that walk, and the merged word is lost, so A's waiter on word 1 is never woken.
     - high
     - A store that meets its line's walk in the cycle in which the walker takes it queues a new walk.
     - ``m_store_as_walk_leaves``, the store 0 to 16 cycles after A's walk is queued, each from reset. Pipeline model walk queue check
     - pass at 2adfd8c, ``make test``, both simulators. ``pipeline_merge_leaving`` fails on the walk queue as it must
   * - M5
     - The walker's head write for line A lands at the edge at which a store to A reads its way. The RAM returns the old word, and a loop that replaces only from a pending walker update writes back the old head, a freed record. A loop that forwards only the loop register misses the write-back of the op two ahead in the same way.
     - high
     - The set-hazard check replaces every field from the write at the read edge, the loop register, the walker update in its write stage and the pending walker update (doc/plan.rst, Match loop).
     - ``m_head_write_read_same_edge``, the second store 0 to 10 cycles after the first, with and without stores to the set's other way. ``m_one_op_forward``. Pipeline model loop view check
     - pass at 2adfd8c, ``make test``, both simulators. ``pipeline_written_head``, ``pipeline_one_op_forward`` and ``pipeline_no_update_forward`` fail on the loop view as they must
   * - M6
     - Z's walk runs while stores give five more lines a walk each, one per cycle. The walk queue holds four walks, and the plan stated no stall, so a store has nowhere to put its walk.
     - medium
     - A store holds a walk queue reservation from its issue and is issued only when the queue has room for it and for every store already in the loop. doc/interface.rst lists the hold.
     - ``m_walk_queue_full``. Pipeline model cover point, a store held by a full walk queue
     - pass at 2adfd8c, ``make test``, both simulators. The cover point is reached in ``pipeline``
   * - M7
     - The walker frees a line on its last record's test without seeing the op in the op register. That op is a store to the line that queues a walk. The walker's update then waits for its port, the free is applied anyway, the queued walk finds the list empty and frees the reserved record again, and the free count exceeds the records that the map holds.
     - high
     - The loop drops the free when the op it then holds appended to the line or queued a walk of it, the walker keeps that judgement while its update waits, and later ops see the final head (doc/plan.rst, Walker and loop). The pipeline model sends a release down the loop as an op of its own instead, so it does not check this form.
     - ``refusal_records`` (lines churned around their frees before the records are filled). Slice unit test (``make test-slice-smoke``), 400 lines freed with stores and registrations close to each free, and every returned record checked against the free map
     - pass at 2adfd8c, ``make test``, both simulators, and ``make test-slice-smoke`` at 2adfd8c at depths 8, 4 and 16

Each counterexample that the Murphi models find becomes a directed case named ``m_<name>`` and a row here.

These parts were worked through with concrete figures, by reading only, and held: the 60-bit watch entry and the invertible line hash, the north-edge pin count, two slices at half a wake per cycle filling one lane, and revision B within its cell limits.
The match loop timing, the slice outline, the latency and the scan chains have since been measured on the routed layouts and by the bench, and doc/plan.rst gives those figures with their runs.

Checks of the whole bench
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - check
     - result
     - run
   * - line and branch coverage, ``fwe_top``
     - 99.9% of lines and 99.8% of branches (1,204 of 1,205 and 509 of 510), against at least 90%
     - sign-off coverage check of the top's fourth whole run (0a40c6d), whose RTL and bench are those of 2adfd8c
   * - line and branch coverage, ``fwe_slice``
     - 99.9% of lines and 99.6% of branches (700 of 701 and 267 of 268)
     - sign-off coverage check of the slice's fifth whole run (13ac676), on the RTL of 2adfd8c and the bench of 280f7b7
   * - mutants, ``fwe_slice``
     - 30 of 30 caught (at least 85% required), control 20 of 20 (at least 70%), one more proved equivalent in each group
     - sign-off mutant check at 13ac676
   * - mutants, ``fwe_top``
     - 30 of 30 caught, control 17 of 20 (16 of 20 before the ``sweeps`` run)
     - sign-off mutant check at 13ac676
   * - loop proof
     - ``fwe_match`` equivalent to ``fwe_match_ref`` register by register, and the broken copy not equivalent
     - ``make loop-proof loop-proof-broken`` at 2adfd8c
   * - slice unit test
     - passes at ingress depths 8, 4 and 16
     - ``make test-slice-smoke`` at 2adfd8c
   * - reset from unknown
     - every control output known after reset, on the RTL of both levels
     - ``make check-reset-unknown-fwe_slice-rtl check-reset-unknown-fwe_top-rtl`` at 2adfd8c
   * - flag store match bound (36 cycles with no op held)
     - at most 28 cycles over 661 cases, the worst being the bound's own case (seven flag stores, two stores and two registrations ahead, every credit of the slice in use). The match is taken at the ingress issue, so the table read follows about two cycles later
     - ``make test-top-flag-bound`` at 0cdffa5
   * - partial store sticky bound, revision B (33 cycles with no op held)
     - at most 33 cycles over 395 cases, with no margin. The worst case adds two registrations for the slice at the input to the 13 flag stores that can be ahead, and a held registration that leaves one cycle later gives 34 (a held case, outside the bound). Seeds 2 to 9 of the same bench on revision B's sources drew 647 to 664 flag store cases and 388 to 395 sticky cases, with the same largest latencies, 28 and 33 cycles
     - ``make test-top-flag-bound-eco`` at 0cdffa5, and the bench's ``+part=both +seed=N`` for N = 2 to 9 at 572b572

The one line left uncovered at both levels is the default op kind of the issue check (``fwe_match.sv`` line 405), which the top never sends.

Before the ``sweeps`` run (f90922f) the top's control draw had four survivors, 93, 96, 99 and 108, in a run of 995 s on two threads.
Mutant 22, listed here before, was already caught by ``update_behind_update`` in ``+test=directed``, which reaches the merge of two table updates of one line three times in every slice with both head bits clear.
On 13ac676 the run took 862 s, ``bank_turn`` in ``+test=sweeps`` catches mutant 96, and 93, 99 and 108 still survive, and all three are proved equivalent below.

.. list-table::
   :header-rows: 1
   :widths: 8 27 35 30

   * - mutant
     - mutation
     - settled by
     - result
   * - 22
     - ``uw_head_valid_q || update_head_valid`` stuck at 1 in ``u_slice3`` (``fwe_match.sv`` line 505)
     - ``update_behind_update``, two walks that keep their records, in every slice
     - caught in both runs, by ``+test=directed``
   * - 96, control
     - ``push_first`` inverted in the bank turn of ``u_slice3.u_free_map`` (``fwe_free_map.sv`` line 156)
     - ``bank_turn``, a walk of a line registered at full rate beside a second registration run, at four phases in every slice
     - caught at 13ac676 by ``+test=sweeps``: the run of 96 registrations takes 99 cycles in slice 3 at the fourth phase
   * - 108, control
     - the walk queue's word valid bits left out of reset, in ``u_slice1`` (``fwe_walk_queue.sv`` line 128)
     - proof (``make mutant-proof``), below
     - equivalent: proved at a9651af, and ``make mutant-proof-broken`` fails as it must
   * - 93, control
     - ``busy_q`` of the register port's core half ignores the core reset (``fwe_csr.sv`` line 308)
     - proof (``make mutant-proof``), below
     - equivalent under the plan's clocks and reset length: proved at 129e71b in 431 s, and ``make mutant-proof-broken`` fails as it must
   * - 99, control
     - the take term of ``held_valid`` stuck at 1 (``fwe_csr_port.sv`` line 113), so that ``held_valid`` is set at every ``csr_clk`` edge out of reset, taken or not
     - none now: ``held_valid`` is no longer in the RTL
     - proved equivalent at 3eaa338. The register port's held fields lost their reset at 1238964, and ``held_valid``, its proof tasks and ``make mutant-proof-held`` went with it
   * - 9
     - the test ``older_q[6] != 2'd0`` with bit 0 stuck at 1 in the flag queue (``fwe_flag_queue.sv`` line 125), so a registration pop while entry 6 waits for none wraps its count to 3
     - ``flag_stores_wait_for_credit`` in ``tests/unit/top_flag_store_tb.sv``, 40 final arrivals for a blocked slice until every entry of the flag queue is sent and waits, and one registration for another slice that passes them. The locked bench file lacks the case, so it runs as an extra bench of the top's configurations
     - caught by the extra bench in the top's mutant check at c55201b (952 s on three threads, all 30 of 30, control 17 of 20). The locked bench alone leaves it a survivor (96.7%), and a release counts that bench alone
   * - 109, control
     - ``|counter_load`` stuck at 1 in the enable of the counters' clock gate (``fwe_csr.sv`` line 223), so the gate opens in every cycle
     - proof (``make mutant-proof``), below
     - equivalent: proved on the RTL of 1238964, and ``gate_broken`` fails as it must
   * - 104, control, revision B
     - ``uw_write && uw_way_q[w]`` inverted in the logic of ``wt_head_valid_q`` in ``u_slice2`` (``fwe_match.sv`` line 488), for way 3 alone, so way 3's last write keeps the head bit of the cycle before the walker's table write. It survived revision B's mutant check at 6aef5f5, and revision A's catches it only by ``+test=random`` seed 1
     - ``head_write_behind_kept_walk``, a store that reads its line at the edge of the walker's head write, just after a walk of another line that kept its record, with the line moved through the four ways of its set at gaps of 4 to 8 cycles, in every slice
     - caught at 2badc41 by ``+test=directed`` in revision B's sign-off mutant check (1,072 s on two threads, control 17 of 20). The case of 6aef5f5 kept its line in way 0, which the mutant leaves alone. With the line in way 3 the second walk starts at the woken record and wakes its waiter twice (``wake waiter e09c ... with no waiting registration``). The same mutation of way 3 made by hand in every slice of revision B fails each slice's part in both simulators. Revision A's mutant check was not rerun

The ``sweeps`` run also applies ``rst_n``, ``csr_rst_n`` and both together at the minimum length under traffic, at every clk step of a register transfer (reads, BARRIER_INDEX writes and barrier entry reads), with the first access placed at edge 1 to 6 after the release.
It passes in both simulators at 2adfd8c (``make test``, 5.7 s in the two-state simulator) and catches none of 93, 99 and 108, as expected for mutants that no stimulus at the ports can tell apart.

Mutant proofs
~~~~~~~~~~~~~

Each proof runs on the unchanged RTL and states the mutant as a property, so a pass covers every input sequence that the assumptions allow, from any start state, with the checks on from the first reset.
The solver is SymbiYosys with the PDR engine, and each harness has a cover task that reaches the states its properties are about.

* 108: only the walker reads the word valid bits, through ``run_word_valid``, and only while it tests a record.
  ``tests/formal/walk_shadow.sv`` keeps a copy of the bits that is written as the queue writes its own but is held through reset.
  The proof shows that the copy equals the queue's bits in every valid entry and that the walker tests a record only while the head entry is valid, so the mutant reads the same bits wherever they are used.
  The form whose new walk keeps the old bits fails the same proof.
  The equivalence tool, given the queue alone, reports ``run_word_valid`` different after a reset (``make mutant-equiv-108``), which is right at the queue's ports, because it cannot be told that only a valid entry is read.
* 93: ``busy_q`` differs only after an edge at which the core reset meets the barrier's entry answer.
  The property is that from there until the handshake reset no access starts and no entry answer arrives outside the core reset, so nothing else sees the difference.
* 109: the counters' clock gate opens for a reset, a load, a counted event or a pending carry, and the counters' next value in any other cycle is their value, since nothing is loaded and the increment and the carry are zero.
  ``csr_single`` states that for the gate's own enable, so a gate held open changes no counter. The form whose gate leaves the counted events out (``gate_broken``) fails at step 0.

The top's draw on the RTL of 1238964 (CI's mutant check at 57b0f58, 950 s on four threads) catches 29 of 30 and 17 of 20 control mutants. Mutant 99 has no RTL left, 108 is numbered 107 there, and 109 and 9 are new survivors.
With the gate property, at 5ca1ce0, the busy task passed again in 773 s, the cover task in 469 s, and ``gate_broken`` failed as it must.

At 3eaa338 ``make mutant-proof`` passed all six tasks (the busy proof in 482 s, the held proof in 2 s, the covers in 304 s and 197 s), and at 7132af1 ``make mutant-proof-broken`` failed all three broken forms as it must, in 4.6 minutes.
The busy proof's broken form runs as a bounded search, which finds its trace at step 119 with no counter carry in it; the PDR engine had not found one in 40 minutes.

Both register port properties assume what the plan gives for the environment: every half period of ``csr_clk`` holds two or three rising edges of ``clk``, every reset that a flop sees stays low over three rising edges of ``csr_clk``, and both resets are applied at power-up.
The barrier is reduced to its bank clear, which may end any time after 16 cycles (it takes 256), and to an entry answer one cycle after its bank port is free.

Review of the registration hold
-------------------------------

The review of the change fdf3d0c (a registration is held while a record is being returned and every free record is prefetched) found the argument for the hold sound, and none of its scratch runs failed on the changed RTL.
Its findings are rows H1 to H5.
We covered them with tests and documents only, because the RTL is frozen for layout.
The slice tests below ran with ``make test-slice-smoke test-slice-self-link test-slice-rate`` at ccc0517 and again at 2adfd8c, and every one printed PASS both times.
The loops named in the results are scratch copies of ``rtl/slice``, run at ccc0517: the loop before fdf3d0c, the loop without the line-free term (``!line_free_valid_q``), and three altered registration rules for the rate test.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 17 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - H1
     - Line free alone. Every record is in use, line (0, 0) has one waiter and set 127 a free way. Of two stores to (0, 0) back to back, the first walk wakes the waiter and the second finds the list empty and frees the line. Its reserved record lands while the woken record is already prefetched (count 1, prefetch 1), and an allocating registration to set 127, 6 cycles behind the second store, is issued. Without the line-free term the match takes two records from a prefetch of one, the count wraps to 7, and record 511, which is in use, is handed out. No committed test reached the term.
     - medium
     - No RTL change, since the current loop holds. A second case in the slice self-link test.
     - ``make test-slice-self-link``, the line-free case from reset at every gap from 0 to 12 cycles, which fails unless the line free lands while a registration waits with every free record prefetched
     - pass at 2adfd8c, where the window is reached at gap 6 only. At ccc0517 it fails at gap 6 on the loop without the line-free term and on the loop before fdf3d0c (``record 511 taken while in use``, ``registration takes 2 records from a prefetch of 1``, 71 errors)
   * - H2
     - The documents still described the earlier issue rule. The interface held a registration only while fewer indices were prefetched than it might need and more records were free, and the match pipeline notes named only the walker's returned record.
     - low
     - The interface (Held ops) counts a record returned in that cycle, by the walker or by the free of a line, as free, and the match pipeline notes give both returns and the hold behind another registration (db3387e). The plan's text on the change came with 0f11a56, and the pending row for the fault was dropped in 6ad9c00.
     - H1, H3 and H4 check the rule as stated
     - done (db3387e). H1, H3 and H4 pass at 2adfd8c, and the project README there no longer names the self-link fault as open
   * - H3
     - A registration behind another one is issued only when four indices are prefetched. With four free records, one per bank, a run of 8 registrations to a watched line is issued in cycles 0, 1, 3, 5, 7, 9, 11 and 13, and with none free every two cycles. The interface promised one per cycle while free records remain in at least two banks, and listed no hold when no record is free. The loop before fdf3d0c gives the same cycles.
     - medium
     - No RTL change. The exact take of the registration in the loop register depends on its hit, which would then sit on the issue path. The interface (Rates, Held ops) now gives the rule and these figures.
     - ``make test-slice-rate``: runs with records to spare (one per cycle, to a watched line and to new lines), with four free records and with none
     - pass at 2adfd8c with the issue cycles above. At ccc0517 it also passes on the loop before fdf3d0c, and a prefetch threshold of 3, a hold that lets registrations through with no record free, and a hold in every cycle behind a registration each fail it
   * - H4
     - No committed check saw a record taken while in use, and the 3-bit prefetch count wrapped without notice. The original fault showed only when a walk later looped on the self-linked record.
     - low
     - Both slice tests follow every record index from its take to its return and fail at the take. The smoke test gains a directed case that meets a returned record with registrations 0 to 6 cycles behind the store. The bench's slice probe does not follow ownership yet. An assertion in ``fwe_free_map`` would need an RTL change.
     - ``make test-slice-smoke``, ``make test-slice-self-link``
     - pass at 2adfd8c, the smoke test at depths 8, 4 and 16. At ccc0517, on the loop before fdf3d0c, the smoke test fails at the take in cycle 70757 (``prefetch count wraps, 1 records taken from a prefetch of 0``, ``record 255 taken while in use``) and the self-link test at the take in cycle 761, eight cycles before the walker first reads the self-linked record. The smoke test does not fail on the loop without the line-free term, which only the self-link test finds
   * - H5
     - The change touched both loop forms after the freeze, so the layouts and sign-off runs on the earlier RTL do not hold it.
     - low
     - New synthesis, layout and sign-off of revision A at both levels. The revision B patches must still apply.
     - Sign-off. ``make loop-proof loop-proof-broken``
     - done. The slice's fifth whole run (13ac676) and the top's fourth (0a40c6d) end in SIGNOFF PASS on the RTL of 2adfd8c. ``make loop-proof loop-proof-broken`` at 2adfd8c proves the placed loop equal to the reference and to its own form, and refutes the broken copy. Revision B's patches apply at 2adfd8c, where ``make eco-test`` passes 19 of 19, and revision B's whole runs end in SIGNOFF PASS at both levels (*Revision B on revision A's re-implemented layouts*)

Review of the 1 GHz grade
-------------------------

The review of the plan's section on the 1 GHz grade found rows S1 to S4 in its budgets.
Figures are from the grade's record runs (``runs/grade_1ghz_signoff.rst``) unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 17 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - S1
     - The slice has about 45 um2 of cell area for the whole grade. The die cannot grow (151.2 um is 22,861 um2 against the 22,700 um2 goal), the 850 MHz slice reads 54.29% against the check's 54.5%, repair to the flow's 40 ps margin means 110 ps to gain, and SLVT cells are faster at FF too, which can restart hold padding. The floorplan script derives the die from the netlist and would step to 151.2 um past about 5.5% more cell area.
     - serious
     - The die is fixed at 149.04 um in the grade's settings. Setup repair swaps flavours to SLVT first, area is recovered on paths with slack, and hold repair buffers only the ends under the margin instead of padding every end.
     - ``make check-slice-utilization``, the die area goal and the utilization at every stage of the grade's runs (``runs/grade_1ghz_trials.rst``)
     - pass. The slice reads 53.87% with 4,780.7 um2 of cells (91 um2 under the 850 MHz slice) and 3,182 hold cells (4,973 at 850 MHz). Trial t6 showed the hazard: a netlist 17 um2 larger stepped the derived die to 151.2 um
   * - S2
     - The far-slice channel margin is smaller than the allowed clock offset. The far boundary paths keep +0.016 ns at 1.0 ns with 2.5 to 3.7 ps of offset, the clock report allows 30 ps, and slice port budgets of 300 and 250 ps that do not depend on the period leave the shortfall to flat timing alone.
     - serious
     - Each slice port's budget is its measured channel path plus the whole 30 ps offset (``make channel-budgets`` on release 1.1), 190 to 690 ps, so the slice's own sign-off holds its share, and 30 ps stays the clock report's bound.
     - the slice's sign-off port budgets, ``make clock-report-flat``, ``make check-flat-timing`` of the grade
     - pass since release 1.5, where every grade slice port's budget holds its channel on the grade's top as placed again plus the 30 ps offset, and the slice's own runs pass with them (G5). Earlier results: the slice meets its budgets (+0.041 ns on ``op_data``), the flat clock report measures 5.1 ps (SS) and 22.5 ps (FF) against 30, and flat timing passes at +0.0355 ns (setup) and +0.0055 ns (hold), with +0.129 ns (``u_slice3``) and +0.141 ns (``u_slice2``) on the far slices' boundary paths. On the grade's own top, five ports leave less than the 30 ps inside their budget (``op_kind`` 467 ps of channel against 330, and ``wk_credit``, ``op_waiter``, ``wk_seq`` and ``wk_valid`` with 20 to 27 ps of room), so for them flat timing alone holds the offset. Two attempts to raise those budgets took the slice to 54.5%, and two more that held the top's input channels in its flow left ``wk_seq`` and ``wk_valid`` short or registration inputs without their port buffers (``runs/grade_1ghz_trials.rst``)
   * - S3
     - The top's internal budgets omitted capture setup and clock-to-output.
     - minor
     - Restated in the plan (section 1 GHz grade, Port and channel budgets): 0.468 ns behind ``sn_``, 0.408 behind ``wr_``, 0.495 and 0.375 ns ahead of ``fs_`` and ``wk`` less about 70 ps of clock-to-output.
     - the grade's top sign-off port budgets, ``make path-classes``
     - pass. The top meets every port budget (+0.046 ns worst), with 90.7, 43.0, 130.7 and 60.5 ps on the ``sn_`` inputs, ``wr_`` inputs, ``fs_`` outputs and wake outputs, and 35.5 ps on ``wk0_ready``
   * - S4
     - Power scaling was applied to the RAMs as well, which would have loaded each slice with 81 mW.
     - minor
     - The RAMs stay at a fixed 36 mW a slice, and the top loads each slice with the grade slice's measured power.
     - the grade's slice and top whole runs, ``make check-ir-sum``
     - pass. The slice measures 74.2 mW, which the top's configurations load, and the drop sums to at most 0.757% (VSS at ``u_slice2`` and ``u_slice3``, 0.396% at the top plus 0.361% in the slice) against 3%

Review of the metal-only revision B
-----------------------------------

The review of the plan's section on revision B in metal alone found rows E1 to E4 in its budgets.
Figures are from the runs of record of ``fwe_slice_eco_metal`` and ``fwe_top_eco_metal`` (``runs/eco_metal.rst``) unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 17 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - E1
     - The ``op_mask`` path cannot close in spares at 1.0 ns. ``kind[1]`` is ``op_kind[1]`` or a store whose eight mask bits are not all set, which takes three inverting levels for the decode and two to merge it, and ``op_data``'s path into the same 16 entries keeps only +41 ps on the grade's slice. With a buffer for the 16 loads, hops of 30 um and the derate, the grade's slice misses by about 75 to 115 ps, and freeing V4 and M5 shortens wire, not levels.
     - serious
     - The metal-only change is made at 850 MHz first, where about 815 ps remain inside the slice. The grade gets it as a later job, once its revision A is provisioned.
     - ``make eco-metal-resources`` at both grades, the whole run of ``fwe_slice_eco_metal``
     - pass at 850 MHz. The metal-only slice reaches ``kind_q[1]`` 269 ps after the port (router), +477.6 ps against its 300 ps budget, and its run of record passed at +0.106 ns setup. On the grade's layouts the same mapping misses by 35.3 ps (router, ``make GRADE=1ghz eco-metal-resources``), less than estimated because the decode sits by the pins, and the grade's top misses by 222.8 ps without a decode set; the grade's revision A is to be provisioned at both levels in its job. Open for the grade
   * - E2
     - The ``op_mask`` channel at the top was never timed. In revision A each pin ends at a BUFx2 with an open output, so neither the top's runs nor flat timing have an endpoint on it, and ``make channel-budgets`` skipped it. In metal alone the top can neither add nor size a buffer on those wires, and with the spare decode flat timing holds only for a channel under about 735 ps at 850 MHz.
     - serious
     - The channel is measured on revision B's flat design first (``make op-mask-channel``). Revision A would be provisioned if it could not take the change, and both revisions closed and signed off again on it.
     - ``make op-mask-channel``, ``make check-flat-timing-eco-metal``
     - pass. On revision B's flat design the channel measured 123.9 to 518.2 ps, bit 4 of both far slices 218 and 209 ps over the slice's 300 ps budget (``runs/op_mask_channel.rst``), which leaves the slice 592.8 ps. On the metal-only hierarchy it is 114.3 to 517.1 ps, and the worst flat path through ``op_mask`` keeps +249.3 ps (``u_slice2/op_mask[4]``); flat timing passes at +0.0991 ns setup and +0.0109 ns hold. The first mapping, with the decode 75 um from the pins, missed flat by 90.4 ps, which the mapping, not the layout, mended. ``op_mask`` needed no provisioning. The top's own tap of its address decode did (``runs/eco_metal.rst``, Top)
   * - E3
     - DRC windows cannot be chosen. The sign-off command draws 45 of the slice's 225 windows by seed, the rewired nets cross at least four, and one seed draws all four with a probability of 0.14%.
     - minor
     - Seeds are run until every window that holds a rewired net is drawn, each run's windows are recorded, and those left undrawn are listed.
     - ``make drc-coverage`` with the rewired nets' boxes (``runs/drc_windows``)
     - pass at 850 MHz, partly in the grade. Of the 27 slice windows that hold rewired wiring, the record run and seeds 2 to 20 drew 26, all clean, and seed 28 drew the last, (4,6), clean. The top's record run and seeds 2 and 3 drew all 7 of its windows, clean (``runs/eco_metal.rst``, DRC windows). In the grade's metal-only slice, 84 draws drew 22 of its 23 such windows, all clean; (2,6), with the end of ``_03380_``'s M4, its via and 5.6 um of M3 to a scan input, is undrawn, and the top's whole run checks that M4 and part of the M3 over two slice copies. The grade's top drew all 3 of its windows in its whole run (``runs/drc_windows.rst``). Open for the grade slice's window (2,6)
   * - E4
     - Spares were counted as one pool. Gate by gate the slice needs six NAND2 against four in a set, and the top's AND2 and XOR2 need five NAND2 against the ``read`` set's four.
     - minor
     - Needs are counted per set and by distance, and the top's AND2 is built as a NOR2 of inverted inputs.
     - ``make eco-metal-resources``
     - pass. Counted per set, the slice takes 15 of the status set's 18 gates and 9 of the loop set's, its nine NAND2 functions from four NAND2 a set and the AOI22 and OAI22 with a pair tied, and re-drives three buffers of revision A in place. The top takes 3 gates of the decode set and 6 of the read set, with the AND2 built as a NOR2 of inverted inputs. The distances are in ``runs/eco_metal.rst`` (Resources)

Review of the slice budgets and the grade's metal-only revision B
-----------------------------------------------------------------

The review of the plan's section on per-port slice budgets and the grade's revision B in metal alone found rows G1
to G5 in its budgets. Figures are from ``runs/channels_1_4.rst``, ``runs/eco_metal_grade.rst``,
``runs/eco_metal_grade_slice.rst`` and the release runs of ``runs/make_signoff_4.rst`` unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 22 17 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - G1
     - New budgets in the slice SDC rebuild the released layouts. Synthesis and the timing-driven layout flow read the SDC and repair to a 40 ps margin, so moving ``op_data`` from 300 to 680 ps and ``op_credit`` from 250 to 690 ps would build another revision A, and the metal-only revision's named cells and frozen start would no longer be the base on masks.
     - serious
     - Synthesis and every layout stage read the SDC with ``SDC_FLOW_BUDGETS`` and keep the budgets that each layout was closed with. Sign-off, the hand-off views and the own checks read the new ones.
     - the SHA-256 of every netlist and final DEF in the clean rebuild and in the release runs of both grades
     - pass. Release 1.4's ``make signoff`` in a clean clone of 041a1d9 built all sixteen netlists and final DEFs of the three revisions byte for byte release 1.3's, with sign-off reading the new budgets (``runs/make_signoff_4.rst``). Its ``make signoff GRADE=1ghz`` in a clean clone of 95dad56 built the grade slice's netlists and DEFs of revisions A and B byte for byte release 1.2's, with sign-off reading the 500 ps ``op_mask`` budget and the new minimums, and passed all six whole runs as release runs (``runs/make_signoff_grade_4.rst``)
   * - G2
     - The grade's ``op_mask`` budget had no room and no top flow held it. 332.4 ps of channel plus 30 ps set as 370 ps leaves 7.6 ps on a top that is placed again, while revision A's ``op_mask`` wires end at open buffers, so nothing times them, and the same pins read 518.2 ps on the 850 MHz top.
     - serious
     - A budget of 500 ps, which leaves the slice's spare decode about +145 ps and the top 470 ps. The grade's top SDC holds each ``op_mask`` wire to 470 ps in its flow and sign-off, and ``make op-mask-channel`` is an own check of ``make signoff`` in both grades.
     - the grade top's whole runs, ``make op-mask-channel`` and its bad input
     - pass. The grade top's record run on its new placement passed with the ``op_mask`` bound among its 15 exceptions (+0.0507 ns, +0.0167 ns, ``runs/grade_record_1_4.rst``), the longest wire reading 301.8 ps against 470 ps at the router. ``make op-mask-channel`` runs in ``make signoff`` of both grades, passed in the grade's record clone, and on the metal-only runs of the new top measures 118.5 to 283.9 ps over the 32 bits, 216.1 ps inside the budget at the least, with +345.5 ps on the worst flat path through the pins. Its bad input (the budget cut to 100 ps) fails all 32 bits in both grades (``runs/channels_1_4.rst``)
   * - G3
     - Provisioning the grade's top as at 850 MHz misses by about 98 ps. The change took 1,097.8 ps of the 1,176 ps crossing bound at 850 MHz, which is -97.8 ps against the grade's 1,000 ps, and revision A's closure keeps only 40 ps.
     - serious
     - 150 ps of flow-only margin on the paths into the ID bits' registers, the spare set placed against both the decode and the next-state gates, and the change mapped on the provisioned layout before revision A is signed off again.
     - the resource report on the provisioned layout, the whole run of ``fwe_top_1ghz_eco_metal``
     - pass. On the provisioned layout the change maps onto seven spares of the decode set with nets of 8.2 um at most and keeps +273.5 ps (setup) and +51.3 ps (hold) through it (router), against -222.8 ps on release 1.2's top. The whole run of ``fwe_top_1ghz_eco_metal`` in a clean clone of 6e5d58e passed (SIGNOFF PASS, 29 checks, +0.0507 ns, +0.0167 ns), with no cell added or moved and V4 to M7 held. The flow's 150 ps margin bound no path, and the ID bits keep +329 ps against the crossing's bound in revision A
   * - G4
     - The plan's slack arithmetic left out the fixed overhead. Slack moves one for one with the budget, and about 94 ps of setup, driver and capture clock sit behind every 850 MHz port.
     - minor
     - The figures are restated in the plan, and the measured slacks decide.
     - the slice whole runs with the new budgets
     - pass. With the new budgets the three 850 MHz slice runs and the grade's two pass, every port with positive setup and hold slack. At 850 MHz ``op_data`` keeps +139.0 ps at its 680 ps budget and ``op_credit`` +264.7 ps at 680 ps, and the least hold on a budgeted port is +31.5 ps (``op_data``, ``rst_n``). The grade's revision B gains 5 ps (+0.042 ns), because its worst path came from ``op_mask`` and moves one for one with the budget (+36.6 ps at 680 ps, +216.6 ps at 500 ps)
   * - G5
     - The method was stated for both grades, but the grade keeps ``op_kind`` short. On the grade's top ``op_kind``'s channel is 467 ps, so the method gives 500 ps against the 330 ps kept, and applying it re-laid the slice at 54.5% in the grade's trials.
     - minor
     - The grade takes the method on its own top as placed again, as the larger of each port's budget and its longest channel plus 30 ps, so no budget is lowered, and its layouts keep the budgets that they were closed with (G1).
     - the whole runs of ``fwe_slice_1ghz``, ``fwe_slice_1ghz_eco`` and ``fwe_slice_1ghz_eco_metal`` with the new budgets, and release 1.5's ``make signoff GRADE=1ghz``
     - pass. On the grade's top as placed again (``make channel-budgets GRADE=1ghz`` on the record runs in clean clones of b18893d and 6e5d58e) seven ports were short of the 30 ps offset at SS, ``op_kind`` with 386.7 ps of channel against 330 ps. They now have ``op_kind`` 420 ps, ``wk_seq`` 420, ``op_offset`` 570, ``wk_reason`` 400, ``op_cond`` 280, ``rst_n`` 210 and ``wk_waiter`` 440, and every port keeps at least 30.2 ps of room at SS and 30.1 ps at FF. The three slice runs pass (SIGNOFF PASS), each raised port's slack as predicted to 0.1 ps, the least ``op_kind`` at +111.0 ps in metal alone (``runs/grade_budgets_1_5.rst``). Release 1.5's ``make signoff GRADE=1ghz`` in a clean clone of 102f639 passed all six whole runs as release runs with the same slacks and every grade netlist and final DEF byte for byte release 1.4's (``runs/make_signoff_grade_5.rst``). Flat timing passes on the same layouts at +0.0031 ns (setup, a top output port at SS, doc/plan.rst) and +0.0087 ns (hold)
