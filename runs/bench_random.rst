Mixed random bench run and the self-linked walk
===============================================

The mixed run (``+test=mixed``) sends the traffic that the block sees most in service, stores to lines that
nobody watches, beside stores to watched lines, registrations and barrier arrivals, and checks every op and wake
against the bench's reference model. Each slice has four watched lines (three in a hot set, one in a second set)
and six lines that no registration ever names (two in the hot set, one in the second set, one eight sets away and
two in random sets). The run has eight phases of 2,500 cycles, and each phase draws its own mix:

* stores to unwatched lines take 40% to 95% of the ``sn_`` ops, stores to watched lines 0% to 3% in half of the
  phases and up to the rest in the others, and arrivals the remainder,
* the first line of each pool gets 50% to 95% of that pool's ops,
* store masks are all whole, half partial or all random, compared on all 64 bits as revision A requires,
* 0% to 100% of the registrations carry a random 64-bit operand that no store repeats, so records run out,
* 10% to 40% of the registrations go to barrier flags, and ready patterns and driver gaps are random.

Every phase ends with the bench's drain, which fails a waiter whose condition holds for the last value stored to
its word and that is not woken by the end of the quiet window. Then each slice gets a probe: a registration to a
line of its own, and once that is accepted a store that satisfies it. The probe must be woken or refused within
400 cycles, and since a slice matches its ops in accept order, that shows every earlier op of the slice was issued.
Ops that are not accepted within 2,000 cycles of the probe also fail, and the run ends at the first stopped slice.

Cause and fix
-------------

A registration could be matched on a free count that included a record the walker was returning at that edge,
while the prefetch held no index for it. It then took an index from an empty prefetch and linked a record to
itself. The walk that later reached that record woke its waiter in every cycle and never ended, so the walk queue
and the ingress filled and the slice stopped. fdf3d0c holds a registration while a record is being returned and the
prefetch holds fewer than two indices.

The mixed run reaches the fault through record exhaustion under stores to unwatched lines. The directed case
``s_self_link`` follows the reduced counterexample: every record of slice 2 in use, a store that frees one line,
and two registrations to another line at gaps 0 to 8 behind it, then a drain and a second fill that must find all
1,024 records free.

Results
-------

The runs before the fix used the slice RTL of 87c06c8 (the parent state of fdf3d0c). The runs after it used the
RTL of fdf3d0c. The mixed run and its targets are those of 280f7b7, and ``s_self_link`` that of f9ac9f1.
``make test-mixed`` runs seeds 1, 3, 6 and 10 with simulator seed 1. ``make test-random-long LONG_SEEDS=200
THREADS=2`` runs seeds 1 to 200 with the bench seed as simulator seed.

=========================== ============ ======================================= ==============================
run                         simulator    before fdf3d0c                          on fdf3d0c
=========================== ============ ======================================= ==============================
test-mixed, seeds 1 3 6 10  two-state    1, 6 and 10 fail, 3 passes              all four pass (16.5 s)
test-mixed, seeds 1 3 6 10  four-state   3 and 10 fail, 1 and 6 pass             all four pass (8.3 s)
test-random-long, 200 seeds two-state    68 fail, 8,077,411 cycles               200 pass, 7,670,508 cycles
test-random-long, 200 seeds four-state   76 fail, 8,175,185 cycles               200 pass, 7,753,500 cycles
directed, ``s_self_link``   both         fails at gap 4, the other 35 cases pass passes
=========================== ============ ======================================= ==============================

Cycles are counted to the end of each run, or to its stop where a slice stopped. The long runs took 437 s before
and 570 s after the fix.

Seeds that failed before the fix:

* two-state: 1 6 8 10 11 13 14 19 20 24 25 29 31 39 41 43 44 46 49 55 60 61 64 69 70 71 72 74 77 80 86 91 96 97
  98 100 105 106 109 110 111 117 121 125 128 130 131 134 150 151 156 160 164 167 170 172 173 174 175 176 178 180
  187 188 190 193 194 196
* four-state: 3 4 7 9 10 11 12 18 20 21 26 27 28 33 35 41 42 46 53 59 61 64 69 74 78 80 81 83 85 87 88 95 96 101
  102 103 105 106 110 112 116 118 124 129 132 133 134 138 140 141 142 147 149 154 156 160 161 162 164 167 168 169
  170 171 177 179 180 181 182 183 185 186 189 194 195 196

The first error of each failing run:

============================================================ ========== ===========
first error                                                  two-state  four-state
============================================================ ========== ===========
a wake with no store that justifies it                       32         27
a wake of a waiter with no waiting registration              14         20
a waiter never woken although its last stored value holds    19         23
ops not accepted within 20,000 cycles                        3          6
============================================================ ========== ===========

In 117 of the 144 failing runs the probe then reports the slice stopped. Some lines from the logs before the fix:

.. code-block:: text

   ERROR cycle 29652 [mixed] lane 0 woke waiter 0c29 seq 47 without a store that justifies it: uid 6493
     waiter 0c29 addr 1800014024e8 word 5 ANY 27d2be4f96b1d538 slice 0 set 20 accepted at cycle 23996
   ERROR cycle 45490 [mixed] slice 0 stopped: its probe registration (uid 7514) after phase 4 was neither
     woken nor refused within 400 cycles
   ERROR cycle 240210 [s_self_link] lane 1 woke waiter 0259 seq 1 without a store that justifies it

On fdf3d0c ``s_self_link`` reports waiters 600 and 601 as ``RR RR RW RW WW WW WW WW WW`` at gaps 0 to 8 (W woken,
R refused), in both simulators.

Not checked
-----------

* The two simulators draw different op streams from one seed, as the bench's random run also does, so the seeds
  that caught the fault differ between them. Each simulator's list is given above.
* A full set is rarely reached: in the long runs after the fix, one run of 200 in each simulator had REFUSED_FULL
  refusals (167 and 201), against 48,829 and 48,219 REFUSED_RECORDS refusals. The full-set refusal stays with the
  random run and the directed case ``refusal_full``.
* The mixed run is not among the sign-off configuration's bench runs, so the sign-off coverage and mutant checks do
  not include it. It runs in CI through ``make test-mixed``.
* The run has not been made on a netlist.
