Murphi models of the slice
==========================

We check the slice's list protocol and its match pipeline with two Murphi models in ``model/``, run by
Debian's rumur through ``make model``. The protocol model (``model/protocol.m``) follows the messages
between the match loop, the walk queue and the walker, with each loop step and each walker step atomic.
The pipeline model (``model/pipeline.m``) follows the loop cycle by cycle around its way RAMs. Both run at
the smallest size at which requests for one line or one way meet, and both undefine every field that is
not in use, so that idle state does not multiply the state count.

Protocol model
--------------

The model holds one set of two ways, three line tags, four waiter records, two flag words and two data
values. A run has at most three registrations and three stores, in any order and with any interleaving of
walker and loop steps. Conditions are EQ and ANY, which at two values give every outcome that NE and GE
can give.

* A registration appends into the line's reserved record and reserves a free record, allocates a line with
  two records, or is refused (REFUSED_FULL before REFUSED_RECORDS).
* A store to a watched line with a non-empty list queues a walk, or merges into the line's waiting walk
  with its own word's data and boundary. A store that needs a new entry in a full walk queue waits.
* The walker takes the oldest walk, visits each record up to the walk's last boundary, tests a record
  only against the words whose boundary it has not reached, and unlinks a woken record by rewriting the
  kept record before it. A woken head is sent to the loop as a head update.
* The loop applies a head update to the table and to the line's waiting walk, returns the unlinked head
  record to the free pool, and on a release at the end of a walk frees the line if its list is empty and no
  walk of it waits.

A message that the receiving state does not expect stops the run: a head update whose old head is not the
line's head, an update or walk for a line that is not watched, or a waiting walk that does not start at
its line's head.

The checks:

* ownership: every record is owned exactly once, by the free pool, by one list, as one line's reserved
  record, or by a head update in flight. The walker never reads or writes a reserved or free record, and
  a kept record does not change between the walker's read and its rewrite.
* data: a wake uses data of a store to the record's word matched after the record's registration, and a
  registration is woken at most once.
* order: the wakes of one walk are in registration order, and walks deliver their wakes in the order in
  which they were queued.
* deadlock: from every state the walks can drain (rumur's liveness check), and in a drained slice no
  registration is owed a wake for the last value stored to its word, and no line is watched with an
  empty list. A state with no step is an error.

Pipeline model
--------------

The model holds two sets of two ways with two tags, four records, a walk queue of two and at most six
ops, offered one per cycle in any mix. Each cycle is one rule. The stages are the ones the plan states.

======== ===============================================================================================
stage    what happens
======== ===============================================================================================
ingress  the op waits here when held
read     the ways are read at the op's set, and return the data from before any write at the same edge
loop     forwarding, tag compare, the new line state, walk job, refusal, and the reference check
write    the loop register writes its way, or leaves the port to a waiting head update when the next op
         writes the same entry
======== ===============================================================================================

The loop's view of the set is the RAM data with, from oldest to newest, the write of the read edge, the
head update written at that edge, the loop register, and the walker's pending head update. A head update
is a masked write of the head field. It waits for its way's write port, takes the port of a superseded
write-back, or is merged when an op writes its line. After ``HOLD_AFTER`` cycles of waiting it holds one
ingress op. A release needs the line's state, so it takes the read slot of a cycle with no op, or of the
held op, and runs down the pipeline as an op of its own. The walker's choices (keep or wake a record, and
when to act) are free, so it may run faster than the real one.

Free records reach the loop through a prefetch of four. A record that is free when a cycle begins can
enter it in that cycle, two at most a cycle, so a record returned by the walker or by a line's free is in
the count of the next cycle and in the prefetch one cycle after that. A registration is issued only when
the prefetch holds two records, or every free record while no record is returned at that edge, and a
registration already in the loop counts as taking two. The loop decides it on the count of its own cycle
and takes its records from the prefetch alone.

Every loop view is compared with a one-op-at-a-time reference table, the table with its writes in flight
landed is compared with the reference after every cycle, and every walk the walker takes must equal the
reference's walk for that line. A head update may wait at most ``WAIT_BOUND`` (3) cycles for its port.

The second run puts three sets in one way, one tag each, with six records and eight ops, so that stores
to two lines keep the way's write port busy while a third line's head update waits. It is the run that
checks the wait bound. The drain check is left out there, because its liveness pass had not finished
after 15 minutes at that size.

Results
-------

All figures are from one ``make model`` run with 4 threads. The first four runs must pass. Each of the
others runs a model with one rule broken on purpose and must fail with the named check. The state count
of a failing run is what was explored before the failure, which varies from run to run with the threads.

=========================== ======================================== ========== ======= ==========================
run                         settings                                 states     seconds result
=========================== ======================================== ========== ======= ==========================
protocol                    walk queue 1, drain check                1,112,478  197     pass
protocol_merge              walk queue 2, no drain check             1,258,116  49      pass
pipeline                    2 sets x 2 ways, 6 ops, drain check      386,606    65      pass
pipeline_hot                3 sets x 1 way, 8 ops, no drain check    6,768,538  207     pass
protocol_single_boundary    one boundary for all words               101,078    2       fails, stale data
protocol_early_free         head record freed at unlink              862        0       fails, ownership
protocol_take_in_flight     walk taken while an update is in flight  233,343    6       fails, free record read
protocol_store_order        wakes checked in store order             279,592    8       fails, wake order
pipeline_no_update_forward  pending head update not forwarded        16,202     0       fails, loop view
pipeline_no_hold            no ingress op held for the walker        267,962    8       fails, wait bound
pipeline_merge_leaving      store merges into the walk leaving       280        0       fails, walk queue
pipeline_written_head       written head update not forwarded        21,523     0       fails, loop view
pipeline_one_op_forward     only the loop register forwarded         3,091      0       fails, loop view
pipeline_issue_on_return    prefetch judged without a returned       17,251     0       fails, prefetch
                            record
=========================== ======================================== ========== ======= ==========================

The protocol run explores its states in about 50 seconds and spends the rest in rumur's liveness pass. A state
is 250 bits in the protocol model and 323 bits in the pipeline model. Every cover point (a merge, a line
freed, a refusal of each kind, a store held by a full walk queue, a superseded write-back, a held op, each
forwarding source, the full wait bound at three sets, a registration held for the prefetch and one held
while a record is returned) is reached, and rumur fails a run whose cover point
is not.

Decisions and findings
----------------------

The plan leaves these points open. We settled each in the models, and the models show that the other
choice fails.

* Wake order across walks. A store merged into a waiting walk can wake a waiter before the wakes of an
  earlier store to another line whose walk queued later. So the order of wakes follows the order in which
  walks were queued, not the order of the stores (run ``protocol_store_order``, case
  ``m_merged_walk_order``). doc/interface.rst states it so.
* Freeing a woken head record. The record must not return to the free pool before the loop sees the head
  update, or a registration reuses it as the line's reserved record while the table's head still points
  at it. The list then looks empty and a store is lost (run ``protocol_early_free``, case
  ``m_head_record_reuse``).
* The walker and its own updates. The walker must not take a walk while its head update or release is
  still on its way to the loop. Otherwise it starts a walk of the same line at the old head, a record
  already freed (run ``protocol_take_in_flight``, case ``m_walk_taken_before_head_update``). Freeing a
  line only when no walk of it waits or runs, as doc/interface.rst states, closes the release half.
* A store as its walk leaves. A store that finds its line's waiting walk being taken by the walker in the
  same cycle must queue a new walk. A merge into the leaving walk is lost (run ``pipeline_merge_leaving``,
  case ``m_store_as_walk_leaves``).
* The set-hazard check. Because the RAM returns old data for a read at the edge of a write, the check
  needs every write of the read edge, the walker's head write included. The plan lists only a pending
  walker update, and an op then misses a head update written at the edge of its read (run
  ``pipeline_written_head``, case ``m_head_write_read_same_edge``). It also needs both earlier ops (run
  ``pipeline_one_op_forward``).
* The free decision. The loop needs the line's current head and reserved record and must know that no
  walk of it waits, but an op in the loop brings only its own set. We send the release down the
  pipeline as an op of its own, in an idle read slot or in that of the held op.
* Walk queue full. The plan states no stall for it. A store enters the loop only if the walk queue has an
  entry for it and for a store already in the loop (case ``m_walk_queue_full``). doc/interface.rst holds
  such a store.
* Walker wait bound. With one op held after ``HOLD_AFTER`` cycles of waiting, a head update waits at most
  ``HOLD_AFTER`` + 2 cycles and is written at the edge after. The model checks this at ``HOLD_AFTER`` = 1,
  and the bound is reached. Without the held op it is exceeded (run ``pipeline_no_hold``).
* Registrations and returned records. A registration is decided on the free count of its match, which
  includes a record returned at its issue edge, but that record reaches the prefetch cycles later. With
  "every free record prefetched" judged on the count of the issue cycle alone, the loop takes a record
  that is not prefetched (run ``pipeline_issue_on_return``: a registration for a new line, issued with one
  record prefetched and one free while the walker returns a woken record, is matched on a count of two).
  The slice stopped this way in the top's order test, and the slice's own case is
  ``make test-slice-self-link``.
* Refusals. REFUSED_FULL is given ahead of REFUSED_RECORDS when both apply, and the store sequence of a
  new line starts at 0, as doc/interface.rst states.

The single-boundary run reproduces review case C3 (``c3_merged_walk_boundary``). The three cases of review
R2 (two stores to one waiter, an unlink of the tail followed by a registration, an append beside an
unlink) lie within the protocol model's state space and pass its ownership and message checks.

Left out
--------

* The models cover one slice. Ops of other slices, the top's accept order, barrier flag stores, wake
  lanes, wake credits, the refusal queue and reset are not modeled.
* The free map's finders, offers and bank turn are not modeled. The model fills the prefetch one cycle after
  a return, the shortest delay at which the hazard shows, where the RTL takes several cycles. The
  reserved record of a freed line is returned in the loop's own cycle, one edge earlier than in the RTL.
* The waiter store's bank ports are not modeled, so the sharing of banks between registrations and the
  walker is not checked.
* The protocol model has no cycle timing, and the wake sequence is replaced by the match order of the
  store. It does not check the 8-bit wrap of ``wk_seq``.
* The pipeline model carries no data, conditions or flag words. The walker's keep-or-wake choice is free
  and per-word boundaries are left to the protocol model. The walk queue has two entries, not four.
* The pipeline model follows the plan, not the slice RTL. The RTL keeps one walker update for a whole walk,
  writes the table once per walk with the free, and skips a write-back for a store to the same set and
  tag. Those choices are not modeled.
* The drain check is not run with a walk queue of two or with three sets, and the wait bound is checked
  only with one op held after one cycle.

Running
-------

``make model`` needs the Debian package rumur (``apt-get update``, then ``apt-get install rumur``) and says
so when it is missing. It translates each run to C under ``build/model/``, builds it with
``cc -O2 -mcx16``, and runs it with 4 threads. A run fails on any error, a state with no step, an unreached
cover point or a time-out (``MODEL_TIMEOUT``, 300 seconds). The whole target takes about 11 minutes and is
not part of CI. A run is repeated only when its model, its settings or the checker change.
