Revision B ECO on the final layouts
===================================

Revision B was built from the patches in ``eco/`` on revision A's final databases of both levels (slice final stage
at 03:20, top final stage rebuilt at 05:14 from unchanged inputs), with the files of this record's commit. The figures come from ``make eco-cells``, the patch reports (``build/eco/flow/LEVEL/patch.rpt``) and the ECO
stage's reports (``build/eco/flow/LEVEL/reports/7_eco.figures``, the router's own extraction).

First attempt: the loop's store hit
-----------------------------------

The plan's form of the change gated the loop's store hit with a mask bit carried through the op register. Gating
the whole store branch also changed the loop register's sequence and busy bits, and the patch copied their cones:
106 cells, and the copies placed far from the loop missed setup by 481 ps on ``u_match.lp_entry_q[54]`` before
repair. Gating only the write, walk and free kept the entry as it was, but the drawn patterns missed the rare
compares of the skip and forward logic, the solver kept finding counterexamples (over 50 rounds, two to six a round)
and the patch never settled.

The change that stayed queues a partial store as an op of kind 2, which the loop already leaves alone. Its patch
touches the entries' kind bits and the sticky bit only, and was proved in one round.

Cells
-----

======================== ================== ================== =========================================
figure                   ``fwe_slice``      ``fwe_top``        note
======================== ================== ================== =========================================
synthesis, revision A    24,151 (7,143 reg) 12,213 (3,208 reg) ``make eco-cells``
synthesis, revision B    24,188 (7,145 reg) 12,100 (3,216 reg) built like revision A
patch                    22 (2 registers)   36 (8 registers)   cells of ``patch.tcl``
removed by the patch     1                  14                 left without loads
added by repair          5                  61                 renamed ``eco_repair_N``
added in all             27                 97                 limit 200 and 50
moved                    0                  0
======================== ================== ================== =========================================

The slice's patch holds ten buffers, because every port meets logic through one: eight on ``op_mask``, one on
``st_clear[7]`` and one driving ``st_flags[7]``. Its five repair cells are hold buffers on the path from
``st_clear[7]`` to ``u_wake_output.clear_q[2]``, as revision A has on bit 1.

At the top, 32 of the 61 repair cells are repeaters on the six new wires between the register block and the far
slices (``u_slice2``, ``u_slice3``), for ``st_flags[7]`` and ``st_clear[7]``, 23 of them to the far slices (``u_slice2``, ``u_slice3``). Revision A's own
wires of bits 0 and 1 to those slices carry 9 to 11 buffers each. The rest split nets that the patch loaded further,
and buffer the top's wires to the slices' ``op_mask`` pins, which revision B's slice view loads (revision A's left
them open, and sign-off's slew check failed on 12 of those pins until they were repaired, worst 0.406 ns against
0.311 ns at ``u_slice1/op_mask[2]``). The top's ECO stage therefore adds 97 cells against the limit of 50, and its limit check fails (it was run with
``FLOW_CHECKS_fwe_top=warn`` to give the database for the other checks). Three attempts were made:

================================================================= ===============================================
attempt                                                           top cells added
================================================================= ===============================================
revision B synthesized plainly, repair of the whole block          57 in the patch, 318 with repair (slice trial)
synthesized like revision A, fixes of one gate or a few terms      36 in the patch, 85 with repair
repair held to touched nets, new cells fed from buffer branches    36 in the patch, 89 with repair
================================================================= ===============================================

The limit stays pending with 97 cells. The repeaters follow from where revision A's floorplan puts the register
block, and no patch of the logic removes them.

Timing and routing
------------------

=================== ============ ============ ============ ============
figure              slice A      slice B      top A        top B
=================== ============ ============ ============ ============
WNS (ns, slow)      0.082        0.082        0.050        0.050
TNS (ns)            0.000        0.000        0.000        0.000
hold (ns, fast)     0.005        0.005        0.009        0.009
cells               30,515       30,541       17,885       17,968
router violations   0            0            0            0
=================== ============ ============ ============ ============

Before the repair of the change, the slice's new cells met timing and only ``clear_q[2]`` missed hold (by 38 ps).

Tests
-----

``make eco-test`` on revision B: 11 passed, 1 failed. Lint, both simulators of the bench (all nine runs, with the
four new cases ``b_partial_store_*`` in the directed run), the slice smoke test at depths 8, 4 and 16, both loop
proofs and the other unit tests pass. ``test-top-order`` fails on revision B: two slices stop issuing (``3 ops never
issued``), because a walk reads a record whose next pointer is itself. Revision A's RTL shows the same stop when that
test's partial stores are sent to lines that are never watched instead, which is what a partial store is in
revision B; the fault is in revision A's slice and stays a listed miss of revision B until it is mended there.

Proofs and sign-off
-------------------

- ``make eco-equiv-fwe_slice`` and ``make eco-equiv-fwe_top``: each ECO stage's netlist is equivalent to revision
  B's RTL (the checker's verdict ``EQUIVALENT (exit 0)``), on the stages before the last repair of the top's slew.
  The sign-off runs below prove the final netlists again (``equiv`` against revision B's netlist, ``rtl`` against
  its RTL).
- A first run of the timing and logic groups found two faults, mended since: new flops named with plain brackets,
  which DEF and Verilog readers took for bus bits, so ten nets read as partly annotated (``10 of 31312 loaded nets
  have no or partial parasitics``); and twelve slice ports that met new logic without a buffer (``port_buffers``).
  At the top, 12 ``op_mask`` pins of the slices broke the slew limit until the repair took their nets in.
- ``signoff run signoff/fwe_slice_eco.toml --record``: SIGNOFF PASS, 28 checks passed (antenna, rebuilt, levels,
  goals and faults not applicable), setup slack 0.095 ns, hold 0.0048 ns, power 68.9 mW. A first whole run failed
  only ``record``, for want of its row in ``runs/signoff.csv``.
- ``signoff run signoff/fwe_top_eco.toml --record``, with the slice's passing run as its level: SIGNOFF PASS, 30
  checks passed (antenna, rebuilt, faults and record not applicable), setup slack 0.048 ns, hold 0.0063 ns, power
  306 mW.
- ``make eco-checks``: the scan shift of every chain and the reset check pass on both final netlists.

Both levels of revision B are thus signed off by the sign-off command. The one target that it does not measure,
the count of added cells, is missed at the top (97 against 50) and stays pending.

Not checked
-----------

- ``make signoff`` does not build or run revision B yet (its build list for revision B is empty in
  ``mk/signoff.mk``); the runs above were started by hand.
- The top's ECO stage fails its own cell limit under make's default checks; the database above was made with
  ``FLOW_CHECKS_fwe_top=warn``.
- Timing in the tables above is the router's own extraction; sign-off's slack checks passed on their own.
