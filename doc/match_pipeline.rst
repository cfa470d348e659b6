Match pipeline of the slice
===========================

A slice takes one op per cycle into a single-cycle loop around the four watch table ways, hands the
stores that need a walk to a four-entry walk queue, and walks the waiter lists at one record per cycle.
This note follows an op edge by edge, then covers the hazards and the places where one unit waits
for another. Edges are numbered as in the plan's latency table: the op is on the slice port after
edge 1.

Units
-----

=================== ===========================================================================================
module              role
=================== ===========================================================================================
``fwe_ingress``     ``INGRESS_DEPTH`` (16) clock-gated entries written straight from the port, op credit return
``fwe_match``       the loop (placed form), the watch table write ports, the RAM clear after reset
``fwe_match_ref``   the same loop written plainly, the reference of the loop proof
``fwe_walk_queue``  four walk entries with per-word store data, sequence and boundary
``fwe_walker``      record reads, unlinks, the walker's table update, waiter store port arbitration
``fwe_wake_output`` wake register, wake credits, refusal queue, sticky flags
``fwe_free_map``    1,024-bit free map, four-index prefetch, exact free count
``fwe_entry_pkg``   watch entry and waiter record layouts, sizes
=================== ===========================================================================================

Layouts
-------

The watch entry uses 60 of the 64 bits of a way word. Bits 63 to 60 are written 0.

============ ======= ====================================================================
field        bits    meaning
============ ======= ====================================================================
valid        0       the way holds a watched line
tag          31:1    ``addr[45:15]``
head         41:32   first record of the list, equal to reserved when the list is empty
reserved     51:42   the line's reserved free record at the end of its list
seq          59:52   store sequence, 0 when the line is allocated
============ ======= ====================================================================

A waiter record uses 96 of the 128 bits of a bank word. Record *r* is in bank ``r[9:8]``, row ``r[7:0]``.

============ ======= ====================================================================
field        bits    meaning
============ ======= ====================================================================
valid        0       written 1 by every registration
cond         2:1     wait condition
offset       5:3     flag word in the line
value        69:6    operand
waiter       85:70   waiter id
next         95:86   next record of the list
============ ======= ====================================================================

Op pipeline
-----------

====== ===================================================================================================
edge   what happens
====== ===================================================================================================
1      the op is on the slice port
2      the op is written into its ingress entry. An op at the head of the queue is offered to the loop
3      issue: the four ways are read at the op's set and the op enters the loop's op register. The freed
       entry loads the op credit register
4      loop register: the forwarded way entries, the tag compares, the hit or the new way, the updated
       line, the walk job, the refusal, and up to two indices taken from the prefetch
5      the loop register writes the line back (unless the next op supersedes it), writes a registration's
       record, pushes a refusal, and enters or merges the walk job. An idle walker with an empty queue
       starts the new walk here and reads its head record
6      the head record's condition is evaluated and the wake register loaded
====== ===================================================================================================

A store to a line with a waiting first waiter, on an idle slice, is thus on ``wk_valid`` five cycles after
it was on ``op_valid``. The slice smoke test checks this figure.

The ingress entry itself is the port's input register, so an op that arrives at an empty queue is issued
in the next cycle and the queue adds no cycle. The credit loop (top issue, entry, dequeue, credit register,
top counter) is 3 cycles in the smoke test's driver, inside the 4 that depth 4 allows.

The loop
--------

The loop cannot be pipelined, because the next op to the same set needs this op's result. In one cycle it
takes the four ways' read data, replaces each field that a newer writer owns, compares the tags, picks the
hit way or the first free way, and forms the line's new state. That state is registered in the loop register
at edge 4, written back at edge 5, and forwarded to the ops of edges 4 and 5.

An op read at edge *e* sees the RAM's writes up to edge *e* - 1. The newer writers of a way are, from
oldest to newest:

* the write of edge *e* (``wt_*``, the last write of each way, whole entry or walker fields),
* the loop register, which is written at edge *e* + 1,
* the walker update in its write stage (``uw_*``), waiting for its way's port,
* the walker's pending update, which holds the walker's current head for the line it walks.

The two walker writers carry only head and valid. Tag, reserved and seq come from the loop register,
the last write or the RAM. Every writer but the RAM is a register, so the placed loop settles the owner of
each field, the forwarded fields and their tag compares while the RAM is still reading, compares the RAM's
tags at once beside them, forms the update of each way in parallel and picks the line with a one-hot select.
The reference loop applies the writers one after the other and picks the line by index. Both have the same
registers, and ``make loop-proof`` proves them equal register by register.

The loop's decisions, for an op that hits or allocates way *w*:

* store, hit: seq + 1, and a walk when head differs from reserved.
* store, miss: nothing.
* registration, hit: the record is written into the line's reserved record with the first prefetched index
  as its next, and that index becomes reserved. One index is taken.
* registration, miss, free way: a new line with head and reserved the first two prefetched indices,
  seq 0. The first record is written with the second index as its next. Two indices are taken.
* registration, miss, no free way: REFUSED_FULL, whatever the record count.
* registration with fewer free records than it needs (one for a hit, two for a new line): REFUSED_RECORDS.

Ops of kind 2 and 3 are issued, take their ingress entry, return its credit and do nothing else.

Write ports and walker updates
------------------------------

Each way has one write port. At every edge it takes, in this order of priority, the RAM clear after reset,
the loop register's write-back, and the walker update in the write stage.

A write-back is skipped when the op in the loop is a store to the same set and tag. That op will hit the
same line and write it back one edge later with the skipped state folded in, so the port is free for the
walker.

The walker keeps its line's head in its pending update for the whole walk, and the loop forwards it to
every op of the line. An op that writes the line takes the update with it (the update is merged). When the
walk ends, the walker marks the update final and adds the line free if the list is empty and no other walk of
the line is queued. That final update enters the write stage in the next loop cycle, unless an op of the line
takes it, so the walker writes the watch table at most once per walk.

In the write stage the update is written at the first edge at which no write-back uses its way. When it has
missed three edges, no op is issued at the fourth, so the way is free two edges later: an update is written
at most 6 edges after it enters the write stage, and it holds at most one op for one cycle. A held op claims
no port, because it is not issued.

The walker decides the free with the last record's test, from the walk queue and the loop register. The op
then in the op register is not seen, and it reaches the loop register in the next cycle. The loop drops the
free in that cycle if the op has appended a record to the line or queued a walk of it, and the walker keeps
the loop's judgement in its update register for as long as the update waits for the write stage. A later op
of the line already sees the final head, so a store finds the list empty and queues no walk, and a
registration merges the update and drops the free. An applied free returns the line's reserved record to the
free map one edge later, and later ops see the way as free. A free that a store applies while merging the
update consumes the update, so the line is freed exactly once.

The entry has no walk-busy bit. Whether a walk of the line is queued or running is known from the walk queue
and the loop register, and both the walker and the loop judge a free on those, so a busy bit would be written
and never read. The walker's update carries no walk end for the same reason.

Walk queue and merges
---------------------

The queue has ``WALK_DEPTH`` = 4 entries, kept in the order in which their walks were created, and the
walker runs the oldest. Each entry holds the line (set and way), the head, the final boundary, an appended
flag, and for each of the eight flag words its valid bit, its latest store data, the sequence after that
store and its boundary. The words of each entry are clock-gated.

* A store that gives its line a walk merges into the line's waiting walk, if there is one, and otherwise
  takes a new entry. The loop finds the waiting walk among the queue entries, or in the loop register when
  the op before was a store to the same line.
* A merge writes only the store's word: data, sequence and boundary, the boundary being the line's reserved
  record at the store. The walk's final boundary moves to the same record.
* A merge is written at edge 5. If the walker has started that walk before then, the store takes a new
  entry instead. Every store holds a queue reservation from its issue until the loop knows it needs no new
  entry, so the queue never overflows and a store is issued only when an entry or reservation is free.
* The walker applies each head change of its line to the line's waiting walk, and to an entry being
  created for the line in the same cycle.

The walker starts a walk at its head and stops when the next record is the final boundary, which it never
reads. For each record on word *w* it tests the condition only when the walk carries a store to *w* and the
record comes before that word's boundary. A record is at or beyond a boundary once the walk has passed the
boundary record itself. So a record registered after the last store to its word is left alone, even when
a later store to another word has moved the walk's final boundary past it.

Walker
------

The walker reads one record per cycle: the next record's index comes from the record just read and goes
straight to the bank's address. A woken record goes to the wake register in the cycle after its read, and
is returned to the free map one edge later.

* A woken record with no kept record before it is the line's head, and the walker moves the head in its
  pending update.
* A woken record behind a kept record is unlinked by rewriting the kept record with a new next pointer. The
  rewrite waits in the walker until the next kept record is found (consecutive unlinks cost one write), and
  then in a one-record buffer for a free bank cycle. No read is issued while that buffer cannot leave.
* The reserved record is never read or written by the walker.
* The final update is posted with the last record's test. Then the buffer and the last kept record are
  written, the entry is released, and the next walk starts once the final update has left the walker.

The waiter store's single ports are shared with the registrations. A registration writes its bank at edge 5
and always gets it. The free map hands out indices from the four banks in turn, so the records of one line
are spread over the banks. When registration writes have kept the walker from its bank for two cycles in a
row, registrations are held at the ingress until the walker has had its access, and stores still pass.
A blocked access thus waits at most 4 cycles: two before the hold, and two for the registrations
already in the loop.

Walker rates
------------

With credits and an empty refusal queue, the walker tests one record per cycle, and a woken record costs no
more than one that stays. These bounds hold for the wakes of a slice:

============================================================= ==========================================
case                                                          cycles
============================================================= ==========================================
from one record's test to the next in a walk                  1
from the last wake of a walk to the first of the next walk    at most 6, plus 1 for each record that the
(the first record of the next walk woken)                     old walk passes after its last wake
each walk in between that has no record left to test          at most 3 more, 6 while an earlier update
                                                              waits for its port
each waiter store access held by registration writes          at most 4 more
============================================================= ==========================================

These figures are derived from the RTL by reasoning. The smoke test measures the first two rows and the last one.

The handover is 3 cycles when the previous walk left nothing to rewrite and its final update finds the
write stage free: the end is posted with the last record's test, the final update leaves in the next loop
cycle, and the next walk reads its head one cycle later. A previous walk's update still waiting for its
way's port delays the handover until that update is written (at most 6 edges after it entered), which also
covers the two rewrites a walk can leave. The smoke test sees 5 cycles across walks that pass two records
after their last wake.

Registrations take one slot per cycle at any bank mix. The records of one line's consecutive registrations
lie in different banks while at least three banks have free records. With two, the cycle in which one finder
reloads its copy can give two consecutive indices from the other bank, and with one every index comes from
it. Registrations to several lines write wherever those lines' reserved records lie, so they can meet the
walker's bank in every cycle, and then the hold above applies.

Wake output
-----------

``wk_credit`` pulses go into a counter that starts at 0 after reset. A refusal needs one credit and a walker
wake two, so one credit always stays for refusals. Refusals wait in a four-entry queue and go ahead of the
walker: the walker issues a read only when the queue will be empty and the credits cover the wake that the
read may produce, and that read owns the wake register in the next cycle. A registration is issued only when
the refusal queue has room for it and every registration in flight, so a refusal waiting for credits holds
the ops behind it in the ingress queue.

Free records
------------

The map holds a bit for each record that is free and not yet offered, in 32 clock-gated words. Each bank has
a finder that copies one word of its part of the map and moves one bit of it a cycle into a registered
offer. Up to two offers enter a four-index prefetch each cycle, from the bank after the last one used. The free count is exact: it counts
the map and the prefetch, less the indices taken by the loop, plus the records freed by the walker and the
reserved records of freed lines. A record returned twice would leave the count above what the map can hand
out, and registrations would then wait for ever, so the smoke test checks that every returned record is in
neither the map, an offer nor the prefetch.

A registration is issued only when the prefetch, with the indices pushed into it in that cycle, holds at least
two indices, or holds every free record while neither the walker's returned record nor the reserved record of a
line freed by the loop lands at the edge. A record that lands is counted at the registration's match but reaches
the prefetch only cycles later, through the map, a finder and an offer, so without that condition the match could
take an index that the prefetch does not hold. A registration in the loop register may still take two indices, so
the next registration needs four, however many records are free. So a registration waits while records are free
but not yet prefetched, and is refused only when the count itself is short.

The cost is the rate near the end of the free records. A registration behind another one waits a cycle unless the
prefetch is full, so a run of registrations is issued at one every two cycles once fewer than four records are
prefetched, refused ones included. With four free records, one in each bank, a run to a watched line is issued in
cycles 0, 1, 3, 5, 7 and so on, and with none at one every two cycles (``make test-slice-rate``). The exact take
of the registration in the loop register depends on its hit, which would then sit on the issue path, so the check
counts two and the rate is specified instead (*fwe_top interface*, section Held ops).

Reset
-----

``rst_n`` is registered once in the slice, and the slice's state follows that register. The op credit, wake
and sticky registers and the input registers of ``wk_credit`` and ``st_clear`` follow the port reset itself,
so the outputs are low from the second cycle of reset, and a wake credit sent in the first cycle after the
release is counted. After the release the loop clears all 128 sets of the four ways (128 cycles), and only
then does the ingress return its ``INGRESS_DEPTH`` op credits, one per cycle. The free map is all free and
the queues are empty when the clear ends. No RAM word is read before it has been written after the reset.

Checks
------

* ``make lint``: the slice alone and the whole design, with the waivers in ``mk/rtl_slice_lint.vlt``.
* ``make test-slice-smoke``: outputs are judged from the second cycle of reset on. Every record index is
  followed from its take to its return, and a record taken while in use, a take beyond the prefetch count, a
  record returned while free or a free count that differs from the records in use fails in the cycle of the
  take or return. It runs at ingress depths 8, 4 and 16, and covers

  * 400 lines allocated, woken and freed, with a second store and the next line's registration at random
    distances from each free,
  * drained stores against a list model (order, sequence, refusals, sticky bit and its clear),
  * each of the 64 data bits, by a store that differs from an EQ or GE operand in that bit alone,
  * two walks of one line that change nothing while registrations keep the line's way busy, and a walk
    behind them that must start within 10 cycles,
  * 3,000 back-to-back ops against the wake rules (at most one wake, a wake only for a store after the
    registration that meets the condition, and every waiter that the last store meets woken),
  * the free count and the number of watched lines after traffic,
  * the 5-cycle wake latency,
  * one store per cycle to a watched line while the walker empties another line of the same way,
  * one wake per cycle on a long list,
  * one wake every two cycles beside a run of 100 registrations to one line, whose records must change bank
    at every step of the list,
  * every wake gap within 5 cycles while registrations to 32 lines write the walker's bank back to back,
  * every line watched, then a store that frees one line and two registrations to another line 0 to 6 cycles
    behind it, each gap from reset. A registration must meet the returned record with nothing prefetched at
    least once.
* ``make test-slice-self-link``, with the record ownership of the smoke test, in two cases:

  * every record in use, then a registration matched while the walker returns a record, and a second one to the
    same line, after which every line is drained and all records must be free. A registration must meet the
    returned record with nothing prefetched.
  * from reset at each gap from 0 to 12 cycles: every record in use, one waiter on line (0, 0) and a free way in
    set 127. Two stores to (0, 0) back to back wake the waiter and then free the line with an empty walk, and
    an allocating registration to set 127 follows the second store after the gap. The line free must land at
    least once while a registration waits with every free record, fewer than two, prefetched.

* ``make test-slice-rate``: the issue cycles of registration runs with no walk running. Runs of 16 to a watched
  line and to new lines with records to spare must be issued one per cycle, a run of 8 with four free records
  (one per bank, all prefetched) in cycles 0, 1, 3, 5, 7, 9, 11 and 13, and a run of 8 with none every two
  cycles.
* ``make loop-proof``: ``fwe_match`` equal to ``fwe_match_ref`` register by register, and
  ``make loop-proof-broken``: the same proof finds the fault that ``tests/cases/loop_proof_broken.patch``
  puts into a copy of ``fwe_match``.

The proof compares the placed loop's synthesized netlist with both forms as read, with the registers kept
by name. Cutting both designs at their registers turns the check into a combinational one per register and
output, as in *Verilog Combinational Equivalence Checking Based on SMT Constraint Solver*, chapter 4.
Timing of the loop is read from the routed slice of the layout flow. It rests on the typical-only SRAM model, so
its figures are estimates.
