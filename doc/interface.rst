fwe_top interface
=================

``fwe_top`` watches 64-byte lines of remote memory on behalf of waiting threads.
The hub sends it every remote store and barrier arrival on the store notify port, and every wait registration on the registration port.
Four slices each own a quarter of the line hash space and match the stores against the registered waits.
Waiters whose condition holds are sent back on two wake lanes.
A barrier's final arrival produces a flag store, which leaves on the flag store port and is also matched here.
A 32-bit register port on its own clock gives control, status, counters and access to the barrier counters.

Everything here holds for both revisions unless the revision is named.
Revision A carries ID 0x4657_0041 and revision B ID 0x4657_0042 (section `Revision B`_).

Clocks
------

================ ============== ================ =====================================================
clock            func period    shift period     use
================ ============== ================ =====================================================
``clk``          1.176 ns       10.0 ns          every stream port, the engine and the slices
``csr_clk``      5.0 ns         10.0 ns          register port, asynchronous to ``clk``
================ ============== ================ =====================================================

Both clocks must run whenever either reset is asserted.
Either clock may stop while neither reset is asserted and no register access is open.
All ports except the resets are sampled and driven on the rising edge of their clock.

Ports
-----

============================ ============= ========== ======================================
interface                    clock         edge       budget
============================ ============= ========== ======================================
store notify in, ``sn_``     ``clk``       north      470 ps
registration in, ``wr_``     ``clk``       north      530 ps
flag store out, ``fs_``      ``clk``       north      470 ps
wake lanes out, ``wk0_``     ``clk``       north      590 ps
and ``wk1_``
register port, ``csr_``      ``csr_clk``   west       2.0 ns
scan                         both          west       30% of the shift period (3.0 ns)
clocks and resets            \             west       none, the resets are asynchronous
============================ ============= ========== ======================================

A budget is the delay outside the block in ``func``, measured from the clock edge at the block's boundary.
For an input it is the arrival time of the signal, for an output the time the receiver needs before the next edge.
It applies to every port of the interface, the ready signals included (``sn_ready`` is an output held to the store notify budget).
Inputs are driven by a BUFx2_ASAP7_75t_R and outputs drive 4 fF.
In ``shift`` every port has the scan budget.
Every output except ``scan_out`` comes straight from a flop, so no path runs from an input port to an output port.

Store notify in

================ ===== ===== ===================================================================
port             dir   width meaning
================ ===== ===== ===================================================================
``sn_valid``     in    1     a store or arrival is offered
``sn_ready``     out   1     the block takes it in this cycle
``sn_addr``      in    46    byte address of the flag, bits [2:0] are ignored
``sn_data``      in    64    STORE: the flag word's whole value after the store. ARRIVE: [15:0] expected count, [63:16] generation value
``sn_mask``      in    8     byte mask of the store, bit i for byte i. Unused in revision A and for ARRIVE
``sn_opcode``    in    2     0 STORE, 1 ARRIVE, 2 and 3 reserved
================ ===== ===== ===================================================================

Registration in

================ ===== ===== ===================================================================
port             dir   width meaning
================ ===== ===== ===================================================================
``wr_valid``     in    1     a registration is offered
``wr_ready``     out   1     the block takes it in this cycle
``wr_addr``      in    46    byte address of the flag, bits [2:0] are ignored
``wr_value``     in    64    operand of the condition
``wr_cond``      in    2     0 EQ (word == value), 1 NE (word != value), 2 GE (word >= value, unsigned 64-bit), 3 ANY (any store to the word)
``wr_waiter``    in    16    waiter id, returned in the wake
================ ===== ===== ===================================================================

Flag store out

================ ===== ===== ===================================================================
port             dir   width meaning
================ ===== ===== ===================================================================
``fs_valid``     out   1     a flag store is offered
``fs_ready``     in    1     the hub takes it in this cycle
``fs_addr``      out   46    flag address, bits [2:0] are 0
``fs_data``      out   64    ``{16'h0000, G}`` with G the generation value of the final arrival
``fs_mask``      out   8     always 8'hFF
================ ===== ===== ===================================================================

Wake lanes out, lane 0 for slices 0 and 1, lane 1 for slices 2 and 3

================== ===== ===== =================================================================
port               dir   width meaning
================== ===== ===== =================================================================
``wk0_valid``      out   1     a wake is offered on lane 0
``wk0_ready``      in    1     the hub takes it in this cycle
``wk0_waiter``     out   16    waiter id of the registration
``wk0_reason``     out   2     0 WOKEN, 1 REFUSED_FULL, 2 REFUSED_RECORDS (3 is never sent)
``wk0_seq``        out   8     WOKEN: the line's store sequence right after the store whose data satisfied the condition. Refusals: 0
``wk1_*``          \     \     the same for lane 1
================== ===== ===== =================================================================

Register port

================ ===== ===== ===================================================================
port             dir   width meaning
================ ===== ===== ===================================================================
``csr_req``      in    1     one-cycle request pulse
``csr_write``    in    1     1 write, 0 read, valid with ``csr_req``
``csr_addr``     in    12    byte address, bits [1:0] are ignored
``csr_wdata``    in    32    write data, valid with ``csr_req``
``csr_ack``      out   1     one-cycle acknowledge pulse
``csr_rdata``    out   32    read data, valid with ``csr_ack`` (0 for writes)
================ ===== ===== ===================================================================

Scan

================ ===== ===== ===================================================================
port             dir   width meaning
================ ===== ===== ===================================================================
``scan_en``      in    1     shift enable, also the test enable of every clock gate. Held low in ``func``
``scan_in``      in    20    chain inputs: [4k+3:4k] are slice k's chains (k = 0..3), [19:16] the top's own
``scan_out``     out   20    chain outputs in the same order, forced low while ``scan_en`` is low
================ ===== ===== ===================================================================

Chain 19 is clocked by ``csr_clk`` and every other chain by ``clk``.
In the RTL the chains are not stitched and ``scan_out`` is tied low.

Clocks and resets

================ ===== ===== ===================================================================
port             dir   width meaning
================ ===== ===== ===================================================================
``clk``          in    1     core clock
``rst_n``        in    1     core reset, asynchronous, active low
``csr_clk``      in    1     register port clock
``csr_rst_n``    in    1     register port reset, asynchronous, active low
================ ===== ===== ===================================================================

Streams
-------

The four stream interfaces use the usual valid/ready handshake on ``clk``.
A transfer takes place at a rising edge where valid and ready are both high.

* On ``fs_`` and ``wk0_``/``wk1_`` the block never lowers valid, and never changes the payload, until the transfer has taken place.
  Valid does not wait for ready.
* On ``sn_`` and ``wr_`` the block reads the payload only at a transfer edge.
  The hub may change or withdraw an offer that has not been taken, although the usual rule of holding it is expected.
* ``sn_ready`` and ``wr_ready`` do not depend on ``sn_valid`` or ``wr_valid`` in the same cycle.
  They can be low in any cycle for back-pressure, and are held low during reset, until INIT_DONE, and while CONTROL.ACCEPT is 0.
* Payload outputs carry meaning only while their valid is high.

Each stream is accepted in order.
An op that waits for its slice holds the ops behind it on its own stream, and can hold ops for the same slice on the other stream, because ops for one slice are matched in accept order (section `Order`_).
The top holds at most two ops of each stream that it has accepted and not yet sent to a slice or to the barrier unit.
With ``wk0_ready``, ``wk1_ready`` and ``fs_ready`` high, every op offered is accepted in bounded time.

Rates
~~~~~

* The top accepts one ``sn_`` and one ``wr_`` transfer per cycle.
* Each slice matches one op per cycle (store, registration or flag store), back-to-back stores to one line included, except while it holds an op (section `Held ops`_).
  Two ops for one slice in the same cycle therefore cost two of its cycles.
* Each slice's walker visits a record every two cycles or faster while its lane takes the wakes, so it wakes one waiter every two cycles when the records hold.
* Registrations and the walker share the slice's four waiter banks, which have one port each.
  The slice hands out free records from the banks in turn, so a run of registrations to one line writes the banks in turn.
  While free records remain in at least two banks and four free record indices are fetched ahead, as many as the slice fetches, the slice takes such a run at one registration per cycle and wakes one waiter every two cycles at the same time.
  A registration's write always wins its bank. Once registration writes have kept the walker from its bank for two cycles, as registrations to several lines can, the slice holds registrations until the walker has had its access, so the walker waits a bounded time and the registrations give way.
* Near the end of the free records, a run of registrations slows to one every two cycles, refused registrations included, because a registration that follows another one needs four free record indices fetched ahead (section `Held ops`_).
  A run to a watched line that starts with four free records, one in each bank, is issued in cycles 0, 1, 3 and 5, and its later registrations are refused in cycles 7, 9, 11 and so on.
  With no free record, every registration of a run is refused, one every two cycles.
* Each lane sends one wake per cycle.
* Arrivals are taken at one per cycle when consecutive arrivals use different banks or the same counter, and at one per two cycles otherwise.
* A slice that has a walk with a waiter to wake and wake credits sends its wakes within these bounds, under any op stream:

  * within one walk, one cycle for each record tested;
  * from one walk's last wake to the next walk's first, at most 6 cycles, plus one for each record that the old walk passes after its last wake;
  * 3 more for each empty walk in between (6 if an earlier table update is still waiting for its port);
  * up to 4 more for each waiter-bank access that registration writes hold off.

Held ops
~~~~~~~~

A slice holds the op at the head of its ingress queue in these cases only:

* a store, while four walks of the slice wait or run, each store still in the match loop counting as a walk until it is known to need none. A store that would merge, or one to a line not watched, is held as well.
  In revision B a partial store is not held for walks, since it needs none.
* a registration, while its refusal queue has no room for a refusal from it and from every registration still in the match loop. The queue holds four refusals, which wait there for wake credits.
* a registration, while fewer than two free record indices are fetched ahead and more records are free. A record returned in that cycle, by the walker or by the free of a line, counts as free, because it is fetched ahead only some cycles later.
* a registration in the cycle after another registration was issued, while fewer than four free record indices are fetched ahead, however many records are free. It is held for that cycle only.
* a registration, while registration writes keep the walker from its waiter bank (see the rates above).
* any op, for one cycle, when the walker's watch table update at the end of a walk has missed three write edges on its way. This happens at most once per walk.

Ops for one slice are matched in accept order, so every later op for the slice waits behind a held one.
A store is therefore held only while walks back up, behind a held registration, or for the one cycle at the end of a walk.

Latency
~~~~~~~

A store accepted at edge *e* wakes the first waiter of its line in the lane's output register at edge *e* + 12 at the latest, when the path is uncontended.
Uncontended means that the slice has no walk running or waiting and an empty ingress queue, the line's first waiter holds for the stored value, the lane's queue is empty and its ready is high, and no other op for the slice is accepted meanwhile.
In that case ``wkN_valid`` is high in the cycle after that edge.

Address hashing
---------------

Flags are 8-byte words and address bits [2:0] are ignored everywhere.
The line hash places each 64-byte line in one slice and one of its 128 sets.

.. code-block:: text

   tag      = addr[45:15]                                   (31 bits)
   fold9(t) = t[8:0] ^ t[17:9] ^ t[26:18] ^ {5'b0, t[30:27]}
   h        = addr[14:6] ^ fold9(tag)
   slice    = h[8:7]     set = h[6:0]     word offset = addr[5:3]

The hash is invertible with the tag (``addr[14:6] = h ^ fold9(tag)``), so the slice keeps the tag alone.

The barrier hash places each flag word on one of 512 counters.

.. code-block:: text

   btag      = addr[45:12]                                   (34 bits)
   fold9b(t) = t[8:0] ^ t[17:9] ^ t[26:18] ^ {2'b0, t[33:27]}
   bidx      = addr[11:3] ^ fold9b(btag)
   bank      = bidx[0]     row = bidx[8:1]

Examples:

=================== ============ ===== ===== ====== ============= ====== ==== ====
address             tag          h     slice set    btag          bidx   bank row
=================== ============ ===== ===== ====== ============= ====== ==== ====
0x0000_0000_1000    0x0          0x040 0     0x40   0x1           0x001  1    0x00
0x0000_0000_1008    0x0          0x040 0     0x40   0x1           0x000  0    0x00
0x0003_0000_1238    0x60000      0x149 2     0x49   0x30_0001     0x04A  0    0x25
0x2A5C_0F37_65C8    0x54B8_1E6E  0x0D2 1     0x52   0x2_A5C0_F376 0x092  0    0x49
=================== ============ ===== ===== ====== ============= ====== ==== ====

Lines, records and registrations
--------------------------------

A slice watches up to 512 lines, four ways in each of its 128 sets, and holds 1,024 waiter records.
A line is watched from the registration that allocates it until it is freed.
A watched line has a list of records in registration order and an 8-bit store sequence, which is 0 when the line is allocated.
Each watched line also holds one record in reserve for its next registration.
The free records of a slice are therefore its 1,024 records less one for each waiting registration and one for each watched line.

A registration is decided when it is matched in its slice:

1. The line is watched. The registration takes one free record and is appended to the list.
   With no free record it is refused with REFUSED_RECORDS.
2. The line is not watched and its set has a free way. The line is allocated with an empty list and the registration is appended, which takes two records.
   With fewer than two free records it is refused with REFUSED_RECORDS and nothing is allocated.
3. The line is not watched and its set has no free way. It is refused with REFUSED_FULL, whatever the record count.

A refusal is a wake with the registration's waiter id, the reason, and ``wk_seq`` 0.
REFUSED_FULL sets SLICE_STICKY[k] bit 0 and REFUSED_RECORDS bit 1.
Refusals depend only on the count of free records, never on which records the slice has fetched ahead.
Waiter ids need not be unique, and every registration is its own record.

A registration is woken only by a store matched after it.
The thread must therefore read the flag itself after registering, to cover a store that came before.

A line is freed, giving back its way and its reserved record, when its list is empty and no walk of it waits or runs.

Stores and walks
----------------

A STORE is hashed like a registration.
A store to a line that is not watched has no effect beyond STORE_COUNT.
An op with ``sn_opcode`` 2 or 3 is accepted and dropped, and sets TOP_STICKY.BAD_OPCODE within 8 cycles of its transfer unless ops ahead of it on ``sn_`` are held.
A store to a watched line increments the line's store sequence (modulo 256) and, if the list is not empty, gives the line a walk.

In revision A the block compares all 64 bits of ``sn_data`` as sent, whatever ``sn_mask``.
The hub must therefore drive on ``sn_data`` the whole value of the flag word after the store, written and unwritten bytes alike.

A walk goes through the line's list in registration order from its head.
It holds, for each of the line's eight words that it carries a store for, the latest data stored to that word, the store sequence right after that store, and that store's boundary (the records registered before it).
When the walk reaches a record on word *w*:

* if the walk carries a store to *w* and the record was registered before that store, the record's condition is tested against the data of *w*,
* a record whose condition holds is woken with reason WOKEN and ``wk_seq`` equal to the sequence held for *w*, and is removed from the list,
* any other record stays, untouched.

The walk ends after the last record registered before its latest store.
Each line has at most one running and one waiting walk.
A store to a line whose walk waits merges into that walk. It replaces the data and sequence of its word and moves that word's boundary, and leaves the other words as they were.
A merged walk therefore never wakes a record for a store that came before the record's registration.
A store to a line whose walk runs, and which has no waiting walk, starts the waiting walk.

A walk may not see a value that a later store to the same word has replaced before the walk reached the record, just as a polling thread may miss it.
The guarantees are these:

* Each registration gets at most one wake.
* A registration is woken only if its condition held for some value stored to its word after it was registered, and ``wk_seq`` is the sequence right after such a store.
* Once ops stop and the walks have drained, every registration whose condition holds for the last value stored to its word after its registration has been woken.

With no op reaching a slice and its lane taking every wake, all walks of the slice end and the lines and records they empty are freed within 8,192 cycles.

Wake order
----------

* Waiters woken by one walk are woken in registration order.
* The walks of one slice deliver their wakes in the order in which the walks were created, a walk being created by the store that gives its line a waiting walk.
  For walks that have not merged this is the order in which their stores were matched.
* Refusals of one slice leave in the order of their registrations. Their order against walker wakes of the same slice is free, as a refusal can pass walker wakes.
* Each lane is first in, first out. Two wakes that reach it in the same cycle leave lower slice first (slice 0 before slice 1, slice 2 before slice 3).
  Wakes of different slices reach a lane at times that depend on each slice's work, so their order on ``wkN_`` is otherwise free.

Wake lanes
----------

Lane 0 carries the wakes of slices 0 and 1, and lane 1 those of slices 2 and 3.
Both slices of a lane can send a wake in the same cycle, and a slice cannot be held back, so the lane writes the wakes of one cycle as one row of its queue.
A row has a slot for each slice, and the queue takes one row per cycle.
It has 128 rows and is bypassed when empty.
A slice sends wakes to its lane under credits (section `Wake credits`_), and the two slices' credits together never exceed the queue's rows, so no wake is ever dropped.
A row with two wakes leaves in two cycles.
While a lane's ready is low, its two slices' walkers stop once their credits are spent, and each slice holds ops once its walks or refusals back up (section `Held ops`_).
A refusal goes ahead of the slice's walker wakes and one credit is always kept for it, so a refused registration never waits for a walk to end.
Further refusals wait for the credits that the lane returns as it sends the slice's earlier wakes.

Barriers
--------

An ARRIVE on ``sn_`` is an arrival at the barrier whose flag word is ``sn_addr[45:3]``.
``sn_data[15:0]`` is the expected count N and ``sn_data[63:16]`` the generation value G that the barrier's flag takes when it completes.
``sn_mask`` is not used.

Each of the 512 counters holds a 64-bit entry:

============ ============ ============================================================
bits         field        meaning
============ ============ ============================================================
[63:30]      tag          ``btag`` of the barrier using the counter (34 bits)
[29:14]      count        arrivals so far, 0 when the counter is idle (16 bits)
[13:0]       completions  completions, wraps, for diagnosis only (14 bits)
============ ============ ============================================================

Arrivals are taken in accept order. An arrival finds its counter

* idle (count 0): the entry takes the arrival's tag and count becomes 1,
* busy with the same tag: count increments,
* busy with another tag: the arrival is dropped and TOP_STICKY.BARRIER_COLLISION is set.

The arrival is final when the new count is at least its own N, so N = 0 and N = 1 complete at the first arrival.
Arrivals of one barrier may carry different N, and each is judged by its own.
A final arrival sets count to 0 (the tag stays), increments completions, and produces one flag store:

.. code-block:: text

   fs_addr = {sn_addr[45:3], 3'b000}
   fs_data = {16'h0000, sn_data[63:16]}      of the final arrival
   fs_mask = 8'hFF

The flag store leaves on ``fs_`` and is then matched in its slice as a STORE of that data, after every registration that the top accepted before its transfer on ``fs_`` or in the same cycle.
After the transfer it waits only for those registrations still held at the input (at most two, section `Streams`_) and for the flag stores before it.
It is then sent to its slice with the slice's next op credit, ahead of any later store or registration, and is matched behind the ops already sent there.
With no op held, it is matched within 36 cycles of its transfer.
The hub must make a flag store's value visible to reads before it passes on any registration that it sends after taking that flag store on ``fs_``.
Then a registration is either matched before its flag store, or its thread reads G.
Flag stores leave ``fs_`` in the order of their final arrivals and are matched in that order.
A dropped arrival produces no flag store and changes no entry.
The count increments modulo 2^16, which matters only for an entry written through the register port.

Arrivals wait in a queue of at least four entries, so stores behind them on ``sn_`` are not held until it is full.
While ``fs_ready`` is low, flag stores queue (four that wait for ``fs_``) and, once that queue is full, arrivals stall.
With ``fs_ready`` high, arrivals to one counter at one per cycle give one flag store per cycle.
The collision bit is set no later than the flag store of any later final arrival appears on ``fs_``, and within 8 cycles of the arrival's transfer when both queues are empty and ``fs_ready`` is high.

Order
-----

Ops for one slice are matched in the order in which the top accepted them, across ``sn_`` and ``wr_``.
Where requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - store and registration for one slice accepted in the same cycle
     - the registration is matched first, so a store to its word can wake it
   * - store and registration for one slice in different cycles
     - matched in accept order
   * - several stores merged into one waiting walk
     - each word holds its latest store and its own boundary (section `Stores and walks`_)
   * - store to a line whose list has just been emptied by a walk
     - the line may still be watched (sequence increments, no walk) or already freed (no effect)
   * - registration for a line whose list has just been emptied
     - it is appended to the still-watched line, or allocates the line anew (sequence 0) under the rules of section `Lines, records and registrations`_. Which one depends on the walker's progress
   * - registration while walks free records
     - refusal for records is decided on the count at its match, which depends on the walker's progress. A record that a wake gives back counts as free from the cycle after the wake is sent, and the reserved record of a line that a walk frees from at most 5 cycles after that walk's last wake
   * - refusal and walker wakes of one slice
     - free
   * - wakes of different slices
     - free
   * - flag store and ops accepted before, or in the same cycle as, its final arrival
     - the flag store is matched after every such store and registration
   * - flag store and registrations accepted after its final arrival, up to the cycle of its transfer on ``fs_``
     - the flag store is matched after every such registration
   * - flag store and other ops accepted after its final arrival
     - free
   * - flag store on ``fs_`` and its match in the slice
     - the match comes after the transfer, within 36 cycles of it with no op held (section `Barriers`_)
   * - two flag stores
     - in the order of their final arrivals, on ``fs_`` and in matching
   * - arrivals for one counter
     - in accept order, each seeing the entry its predecessor left
   * - arrival for a busy counter of another tag
     - dropped, BARRIER_COLLISION set
   * - two barriers on one line (flags 0x1000 and 0x1008)
     - separate counters unless their indexes collide. Their flag stores are stores to two words of one line
   * - register write of a barrier entry and an arrival for it
     - the write takes effect between two arrivals and is never lost to one. Its place among concurrent arrivals is free
   * - register read of a barrier entry and arrivals
     - the read sees the entry between two arrivals. BARRIER_LO and BARRIER_HI are separate reads and can see different states
   * - register write of a counter and an event counted in the same cycle
     - the write wins
   * - W1C write of a sticky bit and the event that sets it in the same cycle
     - the bit stays set
   * - register read of a counter or sticky bit during traffic
     - returns its value in one ``clk`` cycle between ``csr_req`` and ``csr_ack``
   * - a refusal wake and SLICE_STICKY
     - the bit is set no later than the refusal leaves the slice, so a read issued after the wake appears on ``wkN_`` sees it
   * - CONTROL.ACCEPT written to 0
     - no transfer on ``sn_`` or ``wr_`` is accepted after that write's ``csr_ack``. Ops already accepted complete
   * - either reset and traffic
     - section `Resets`_

Registers
---------

The register block lives in the ``clk`` domain and is reset by ``rst_n`` alone.
Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 13 54

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x4657_0041
     - [31:0] 0x4657_0041 in revision A, 0x4657_0042 in revision B
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] ACCEPT. While 0, ``sn_ready`` and ``wr_ready`` are held low
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - [0] INIT_DONE, set when the RAM clear after ``rst_n`` has finished
   * - 0x00C
     - TOP_STICKY
     - W1C
     - 0x0000_0000
     - [0] BARRIER_COLLISION, an arrival was dropped. [1] BAD_OPCODE, an op with ``sn_opcode`` 2 or 3 was accepted and dropped
   * - 0x010 + 4k
     - SLICE_STICKY[k], k = 0..3
     - W1C
     - 0x0000_0000
     - [7:0] slice k's ``st_flags``. [0] REFUSED_FULL, [1] REFUSED_RECORDS, [6:2] 0, [7] 0 in revision A and PARTIAL_STORE in revision B. Writing 1 to bit 0, 1 or 7 pulses the same bit of slice k's ``st_clear``
   * - 0x020
     - STORE_COUNT
     - RW
     - 0x0000_0000
     - [31:0] STORE transfers on ``sn_`` (wraps, a write loads it)
   * - 0x024
     - WAIT_COUNT
     - RW
     - 0x0000_0000
     - [31:0] transfers on ``wr_``, refused ones included
   * - 0x028
     - ARRIVE_COUNT
     - RW
     - 0x0000_0000
     - [31:0] ARRIVE transfers on ``sn_``, dropped ones included
   * - 0x02C
     - WAKE_COUNT
     - RW
     - 0x0000_0000
     - [31:0] transfers on ``wk0_`` and ``wk1_``, all reasons (two in a cycle count two)
   * - 0x030
     - FLAG_COUNT
     - RW
     - 0x0000_0000
     - [31:0] transfers on ``fs_``
   * - 0x040
     - BARRIER_INDEX
     - RW
     - 0x0000_0000
     - [8:0] counter index ``bidx`` for BARRIER_LO and BARRIER_HI
   * - 0x044
     - BARRIER_LO
     - RW
     - 0x0000_0000
     - read: bits [31:0] of the indexed entry. write: stores {holding register, wdata} as the whole entry
   * - 0x048
     - BARRIER_HI
     - RW
     - 0x0000_0000
     - read: bits [63:32] of the indexed entry. write: loads the holding register only (reset 0, not readable)

Reserved opcodes are counted in no counter.
Partial stores count in STORE_COUNT in both revisions.
Before INIT_DONE, BARRIER_LO and BARRIER_HI read 0, and writes to BARRIER_LO are acknowledged and dropped.
A barrier entry access uses the bank when no arrival needs it, and waits at most 16 ``clk`` cycles for it, after which the barrier unit holds arrivals for one cycle.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

* ``csr_req`` is a one-cycle pulse, with ``csr_write``, ``csr_addr`` and ``csr_wdata`` valid in that cycle.
* ``csr_ack`` is a one-cycle pulse at least one and at most 16 ``csr_clk`` cycles after the request, with ``csr_rdata`` valid in that cycle (0 for a write).
  The bound holds with both clocks at their ``func`` periods.
* One access at a time. A ``csr_req`` from the request cycle up to and including the ``csr_ack`` cycle is ignored. The next request may come in the cycle after ``csr_ack``.
* A write has taken effect in the ``clk`` domain when ``csr_ack`` comes.
* Reads have no side effects.
* Unmapped addresses read 0, and writes to them are acknowledged and ignored.
* ``csr_rdata`` is 0 after either reset until the first acknowledge, and carries meaning only in ``csr_ack`` cycles.

Resets
------

``rst_n`` and ``csr_rst_n`` are asynchronous and active low, and all logic uses synchronous reset.
``rst_n`` is synchronized by two flops into each clock domain and ``csr_rst_n`` into ``csr_clk``.
Either reset must be held low for at least 3 ``csr_clk`` periods (15.0 ns in ``func``, 30.0 ns in ``shift``), with both clocks running.
That is long enough for the two-flop synchronizer of the slower clock to see it, and it covers the slices' reset register.
The RAM clear runs after the release and is not part of the minimum.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - ``rst_n`` alone
     - ``csr_rst_n`` alone
   * - state reset
     - every ``clk`` flop: inputs, distribution, barrier unit, wake merge and lanes, register block, the slices (through one register, so all four leave reset in the same cycle), and both halves of the register-port handshake
     - both halves of the register-port handshake only (request and acknowledge, their synchronized copies and the read data). The held address and data keep their values until the next request is taken
   * - after release
     - each slice zeroes all 128 sets of its four ways (128 cycles), which clears every line, and the top zeroes both barrier banks (256 cycles). INIT_DONE is set when both are done, within 300 ``clk`` cycles of the release
     - nothing to clear
   * - ``sn_ready``, ``wr_ready``
     - low from the reset until INIT_DONE
     - unaffected
   * - ``fs_valid``, ``wk0_valid``, ``wk1_valid``
     - low from the reset until there is something to send. Flag stores and wakes in flight are lost
     - unaffected
   * - register port
     - ``csr_ack`` low and ``csr_req`` ignored, as below
     - the same
   * - access not yet acknowledged when the reset takes effect
     - never acknowledged. A write may or may not have taken effect
     - the same
   * - registers, counters, sticky bits, barrier entries
     - reset values, entries zeroed
     - unaffected, traffic continues
   * - RAM contents
     - never trusted, cleared as above
     - unaffected

A reset takes effect in a clock domain at the third rising edge of that clock after the reset falls, or the fourth when the fall is close to an edge.
In the slices it takes effect one ``clk`` edge later.
Until then the ports work normally, and a transfer at those edges is lost with the rest of the state.

Release is counted in the same way.
From the edge at which either reset takes effect in ``csr_clk``, ``csr_ack`` stays low and ``csr_req`` is ignored until both resets have been released in ``csr_clk``.
Counted in ``csr_clk`` rising edges after the later of the two releases, a ``csr_req`` at the first or second edge is ignored, one at the third edge may be ignored or served, and one from the fourth edge on is served.
A request taken while the ``clk`` half of the register port is still in reset is performed once that half has left reset.
An ignored request is never acknowledged and has no effect.
A reset never performs an access, and never repeats one.

The register port crosses into ``clk`` with a four-phase handshake on two levels, a request and an acknowledge, while the access and its read data are held.
Its ``clk`` half is reset only by the ``csr_clk`` half's synchronized reset, passed through a second two-flop synchronizer into ``clk``.
A reset therefore reaches the ``clk`` half after the ``csr_clk`` half has made its last normal step.
After a reset the ``csr_clk`` half raises a request only once it has seen the ``clk`` half in reset and out of it again, and the ``clk`` half serves a request level only after it has seen it low since its own reset.
While the core reset is active in ``clk``, the ``clk`` half starts no access and leaves its acknowledge as it is.

A reset in the middle of a transfer on a stream port ends that transfer. Valid and ready of the block go low, and the offer is not repeated after the reset.

Scan and test
-------------

Every flop is a scan flop except the first stage of each synchronizer.
Each slice has four chains and the top four of its own, and chains never mix clocks.
In ``shift`` both clocks run at 10.0 ns.
The RAMs are not on the chains and their contents are not trusted after shifting, so ``rst_n`` and ``csr_rst_n`` must be asserted before functional use.

Revision B
----------

Revision B changes one rule and one register.
A STORE whose ``sn_mask`` is not 8'hFF neither wakes nor advances its line, so the line's sequence stays and no walk is given or merged.
It sets bit 7 (PARTIAL_STORE) of its slice's sticky flags, whether or not its line is watched, and the top reads the bit through SLICE_STICKY[k].
SLICE_STICKY[k] bit 7 is set within 33 cycles of the store's transfer on ``sn_`` unless ops ahead of it on ``sn_`` or for its slice are held.
Flag stores always have all eight bytes.
ID reads 0x4657_0042.

Slice interface
---------------

``fwe_slice`` is hardened and signed off on its own, so its ports are specified here too.
Every slice output is driven by a flop, and every slice input, ``rst_n`` included, is registered in its first stage, so no combinational path crosses the slice boundary.
The slice runs on ``clk`` alone.

================ ===== ===== ===================================================================
port             dir   width meaning
================ ===== ===== ===================================================================
``clk``          in    1     core clock
``rst_n``        in    1     synchronous reset, active low, from a top register
``op_valid``     in    1     an op is sent in this cycle, spending one op credit
``op_kind``      in    2     0 STORE (from ``sn_`` or a flag store), 1 WAIT. 2 and 3 are never sent
``op_set``       in    7     set, ``h[6:0]``
``op_tag``       in    31    tag, ``addr[45:15]``
``op_offset``    in    3     word offset, ``addr[5:3]``
``op_data``      in    64    STORE: the word's value. WAIT: the operand
``op_mask``      in    8     STORE: the byte mask (read in revision B only)
``op_cond``      in    2     WAIT: the condition
``op_waiter``    in    16    WAIT: the waiter id
``op_credit``    out   1     one-cycle pulse, one op credit returned
``wk_valid``     out   1     a wake is sent in this cycle, spending one wake credit
``wk_waiter``    out   16    waiter id
``wk_reason``    out   2     reason, as on ``wkN_reason``
``wk_seq``       out   8     sequence, as on ``wkN_seq``
``wk_credit``    in    1     one-cycle pulse, one wake credit granted
``st_flags``     out   8     sticky flags. [0] REFUSED_FULL, [1] REFUSED_RECORDS, [6:2] 0, [7] 0 in revision A, PARTIAL_STORE in revision B
``st_clear``     in    8     one-cycle pulse, clears the flags whose bit is 1
``scan_en``      in    1     shift enable and clock gates' test enable
``scan_in``      in    4     chain inputs
``scan_out``     out   4     chain outputs, tied low in the RTL
================ ===== ===== ===================================================================

Fields that an op kind does not use are ignored by the slice.
Should an op of kind 2 or 3 arrive, it takes an ingress entry, returns its credit and has no other effect.

Op credits
~~~~~~~~~~

The slice has an ingress queue of ``INGRESS_DEPTH`` entries (16, and every value from 4 to 16 sustains one op per cycle).
The top's op credit counter for the slice starts at 0 after reset.
When the slice has finished its RAM clear, it returns ``INGRESS_DEPTH`` ``op_credit`` pulses, one per cycle, and after that one pulse for each ingress entry it frees, in the cycle after the entry's op leaves the queue for the match loop, or later while earlier pulses are still owed, one pulse per cycle.
The top sends an op only while it holds a credit.
The top thus needs no copy of the parameter.
Ops are matched in the order in which they arrive.

Wake credits
~~~~~~~~~~~~

The slice's wake credit counter starts at 0 after reset and counts ``wk_credit`` pulses from the first cycle after the release, the RAM clear included.
After reset the top grants each slice 64 credits, one pulse per cycle, and then one pulse for each wake of that slice that leaves its lane on ``wkN_``.
Each ``wk_valid`` cycle spends one credit.
A walker wake needs at least two credits and a refusal one, so one credit always stays for refusals, and refusals go ahead of walker wakes.
A refusal that finds no credit waits in the slice's refusal queue (section `Held ops`_).

Sticky flags
~~~~~~~~~~~~

``st_flags`` bits are set by the slice's events and stay set until cleared.
A ``st_clear`` pulse clears the bits where it is 1, except a bit whose event comes in the same cycle, which stays set.
Bits 0, 1 and 7 are flops in both revisions, and the slice registers their clear bits in its first stage.
Bit 7 has no event in revision A, so it reads 0 there and a clear of it has no effect.
Bits 6 to 2 are tied to 0 and their clear bits are not read.

The top registers bits 0, 1 and 7 of every slice's ``st_flags``, and a write of SLICE_STICKY[k] drives the same bits of slice k's ``st_clear``.
What the hub and the top see of the sticky bits:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - where
     - revision A
     - revision B
   * - ``st_flags[0]``, ``st_flags[1]``
     - REFUSED_FULL and REFUSED_RECORDS, set by refusals
     - the same
   * - ``st_flags[7]``
     - a flop output that reads 0
     - PARTIAL_STORE, set at the edge after a STORE whose mask is not 8'hFF leaves the ingress queue, so no later than its op credit pulse
   * - ``st_flags[6:2]``
     - 0
     - 0
   * - ``st_clear[0]``, ``st_clear[1]``, ``st_clear[7]``
     - registered in the slice, each clears its bit
     - the same
   * - ``st_clear[6:2]``
     - driven 0 by the top, not read
     - the same
   * - SLICE_STICKY[k] read on ``csr_rdata``
     - [1:0] from ``st_flags[1:0]``, every other bit 0
     - [1:0] and [7] from ``st_flags``, every other bit 0
   * - SLICE_STICKY[k] write on ``csr_wdata``
     - a 1 in bit 0, 1 or 7 pulses that bit of ``st_clear``, other bits are ignored
     - the same
   * - ``sn_mask``
     - ignored
     - a STORE with a mask other than 8'hFF is a partial store
   * - ``wk0_``, ``wk1_``
     - a partial store wakes waiters as a full store of the same data does
     - a partial store wakes no waiter and leaves its line's sequence as it was
   * - ID on ``csr_rdata``
     - 0x4657_0041
     - 0x4657_0042
   * - every other port
     - unaffected by bit 7
     - the same

Slice reset
~~~~~~~~~~~

``rst_n`` must be low for at least two ``clk`` cycles at the slice, which the top's minimum reset length exceeds.
From the second cycle of reset ``op_credit`` and ``wk_valid`` are low and ``st_flags`` is 0.
After the release the slice clears its watch table (128 cycles) before it returns op credits.
