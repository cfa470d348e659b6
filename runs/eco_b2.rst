Revision B on revision A's re-implemented layouts
=================================================

Revision A was re-implemented with status bit 7 as a real net at both levels, buffers on the slice's ``op_mask``
pins and spare cells beside the logic that the change touches (RTL of 87c06c8 and fdf3d0c). We re-based the patches
onto that RTL and built revision B from the new final databases: the slice's of 13ac676 and the top's named below.
The patches keep the partial store as a queued kind 2 (``eco/README.rst``), and now hold no new register: the slice
patch adds the kind change in the ingress, the partial issue and the set term of ``sticky_q[2]``, and the top patch
only the ID.

Slice
-----

The patch was proved by the solver in its first round (185 endpoints, 33 of 8,401 points different before it) and
holds seven gates. The ECO stage put one of them onto a spare::

    eco: eco_cell_5 (NOR2xp33_ASAP7_75t_L) is spare spare_status_7, 0.6 um from its pins
    eco: eco_cell_11 (INVx1_ASAP7_75t_R) is a new cell, the nearest spare of its function spare_status_12 lies 30.2 um from its pins
    eco: 9 cells added, 0 moved, 0 resized, 2 removed, 1 spares rewired in place, 35 nets touched

The NOR2 drives ``sticky_q[2]`` and lies in the status set. The other gates sit at the ingress's kind inputs and
the issue decode, where no spare of their function (OR2, AOI32, AND4, AND5, OAI21) exists, or 30 um off for the
inverter. Repair added three buffers: two for slew, one on the new kind bit that drives all sixteen entries and one
on the 27 um wire from the set term's AOI32 beside the issue decode to the spare NOR2 beside the sticky flop, and
one hold buffer on an entry's kind input. The spare thus saved no cell here, since its wire took a buffer.
``make check-eco-cells`` reads the same from the two DEFs::

    ECO CELLS fwe_slice: 9 added, 0 moved, 0 resized, 2 removed, 1 of 42 spares rewired in place, 33 other cells rewired; added and moved 9, limit 200

================================== ================ ================ ======================================
figure                             revision A       revision B       source
================================== ================ ================ ======================================
cells added and moved              \\                9 (limit 200)    ECO stage, ``check-eco-cells``
spares rewired                     \\                1 of 42          ECO stage, ``check-eco-cells``
cells removed                      \\                2                patch (``_33285_``, ``rebuffer386``)
WNS, TNS (ns, router)              0.089, 0         0.089, 0         stage figures
hold (ns, router)                  0.013            0.013            stage figures
cells                              33,283           33,290           stage figures
router violations                  0                0                stage figures
sign-off setup, hold (ns)          \\                +0.101, +0.0124  whole run
power (mW)                         \\                68.5             whole run
================================== ================ ================ ======================================

- ``signoff run signoff/fwe_slice_eco.toml --record`` (``make eco-signoff-fwe_slice ECO_SIGNOFF_RECORD=--record``,
  4 threads, 24 minutes): ``SIGNOFF PASS fwe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record``. Its figures replace the earlier ``fwe_slice_eco`` rows of ``runs/signoff.csv``.
- ``make eco-equiv-fwe_slice``: the final netlist is equivalent to revision B's RTL (``EQUIVALENT (exit 0)``).
- The spare forms of the ECO stage (d18a6ba) rebuilt the slice's stage with the same DEF byte for byte, but its GDS
  and views were written again. The top's ``levels`` check asks for the slice's run on the same GDS, so the slice's
  whole run was repeated on them before the top's (8 threads, 11 minutes): SIGNOFF PASS again with the same figures.
  That run's rows are in ``runs/signoff.csv``.

Top
---

The top's layout of 0a40c6d (final stage written at 09:11) was the start. Its patch changes the two ID bits that
differ, at the data inputs of ``u_csr.response_q[1:0]``, with four gates. A first run of it without the
counterexamples of earlier runs found no point different and would have made an empty patch: the ID is read only when
all ten bits of the held word address are zero, which the drawn patterns missed. The patch tool now sends every
endpoint to the solver when the patch changes nothing; that run found the difference in its first round (4,468
endpoints) and settled after seven. The canonical run, with the earlier counterexamples, was proved in its first
round (35 endpoints).

The top's spares for the read path sit at the register port's response register, about 29 um from the ID's gates.
We tried both reaches on this layout (build folder ``build/ecodev``, same patch)::

    reach 10 um: eco: 5 cells added, 0 moved, 0 resized, 0 removed, 0 spares rewired in place, 11 nets touched
    reach 30 um: eco: 4 cells added, 0 moved, 0 resized, 0 removed, 5 spares rewired in place, 20 nets touched

At 30 um the INV, the AND2 (as NAND2 and INV) and the OR2 (as NOR2 and INV) go onto spares, and the XOR2 stays a new
cell because the read set has no fifth INV. Repair then adds three buffers on the longer wires to the spares, where
at 10 um it added one, so the spares save one cell. The 30 um reach is kept, since the change then uses the spares
first and timing is the same at the router (WNS 0.137 ns, hold 0.022 ns both ways).

================================== ================ ================ ======================================
figure                             revision A       revision B       source
================================== ================ ================ ======================================
cells added and moved              \                4 (limit 50)     ECO stage, ``check-eco-cells``
spares rewired                     \                5 of 42          ECO stage, ``check-eco-cells``
cells removed                      \                0                patch
WNS, TNS (ns, router)              0.137, 0         0.137, 0         stage figures
hold (ns, router)                  0.022            0.022            stage figures
cells                              18,928           18,932           stage figures
router violations                  \                0                stage figures
================================== ================ ================ ======================================

- ``signoff run signoff/fwe_top_eco.toml --record`` (``make eco-signoff-fwe_top ECO_SIGNOFF_RECORD=--record``, 8
  threads, 30 minutes, after the top's own run of revision A had ended): ``SIGNOFF PASS fwe_top_eco: 30 passed; not
  applicable: antenna, rebuilt, faults, record``, with setup +0.138 ns, hold +0.0216 ns, 305.8 mW, and ``frozen``
  (placement and clock tree against revision A's final DEF) and ``levels`` (the slice's run below) passing.
- ``make eco-equiv-fwe_top``: the final netlist is equivalent to revision B's RTL (``EQUIVALENT (exit 0)``).
- ``make check-eco-cells``: ``ECO CELLS fwe_top: 4 added, 0 moved, 0 resized, 0 removed, 5 of 42 spares rewired in
  place, 10 other cells rewired; added and moved 4, limit 50`` and PASS at both levels.
- ``make eco-checks``: scan shift through all 4 chains of the slice and all 20 of the top (with its four slices),
  and the reset check from unknown at both levels, pass on revision B's final netlists.

The gated hit term, tried again
-------------------------------

On the new slice database we also tried the form that the plan first named: a partial bit in each ingress entry
and in the op register, with the loop's hit term and the write-back skip gated by it in both loop forms. In a
copy of the checkout outside the repository, that RTL passed both loop proofs, the loop trace in both simulators
(0 differences in 40,000 cycles) and the slice smoke test at depths 8, 4 and 16. Synthesized like revision A it has
24,002 cells and 7,162 registers (revision A 24,018 and 7,145, the queued kind 24,098 and 7,145).

Its patch of revision A's final netlist had 473 of 8,418 points to mend and 17 new registers, and held 36 cells
(17 of them flops) when we stopped it after 8 rounds of at most 300 s a solver run. Every round found one more
counterexample, among 1,090 to 1,387 endpoints. We did not lay it out. The queued kind stays, as
``doc/plan.rst`` says.

Tests on revision B
-------------------

``make eco-test`` at d18a6ba (the patches on the RTL of fdf3d0c, 2 threads): 19 passed, 0 failed. Lint, all ten runs
of the bench in both simulators (with the four ``b_partial_store_*`` cases in the directed run and the ``sweeps``
run), both loop proofs, the loop trace and its broken case, the slice smoke test at three depths, the slice's
self-link and rate tests, ``test-top-order`` with its unwatched and self-link runs, ``test-mixed`` and the other
unit tests pass. The earlier miss of ``test-top-order`` on revision B was revision A's slice fault, mended in
fdf3d0c. The loop trace of revision B's copy read::

    two_state: TRACE 40000 cycles, 14480 ops (786 partial stores), 4001 woken, 2014 refused, 0 differences
    four_state: TRACE 40000 cycles, 14682 ops (755 partial stores), 3859 woken, 2114 refused, 0 differences

and ``make loop-trace`` on revision A in the checkout::

    two_state: TRACE 40000 cycles, 13558 ops (776 partial stores), 3664 woken, 1966 refused, 0 differences
    four_state: TRACE 40000 cycles, 13064 ops (643 partial stores), 3869 woken, 2064 refused, 0 differences

Revision A reads no mask, so its partial stores wake as whole ones, and it has fewer ops in the same cycles because
more wakes hold the credits. ``loop-trace-broken`` found 65 and 39,362 differing cycles in the two simulators.

Not run
-------

- ``make signoff`` has not run revision B in one piece; the runs above were started by their own targets in
  ``mk/eco.mk``. Its steps for revision B are for ``mk/signoff.mk``.
- The gated hit term was not laid out and its patch not settled (section above).
