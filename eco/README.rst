Revision B
==========

Revision B changes one rule of the engine. A STORE whose byte mask is not all ones (``sn_mask`` other than 8'hFF)
neither wakes nor advances its line: the line's sequence stays, and no walk is given or merged. The store sets bit
7 (PARTIAL_STORE) of its slice's sticky flags, whether or not its line is watched, and the top reads the four bits
through SLICE_STICKY[k] bit 7 and clears them by writing 1 there. ID reads 0x4657_0042.

The change is made as an ECO on revision A's final layout. Revision A's RTL, scripts and database stay as they are,
and make builds revision B from them each time, so the ECO follows revision A as it changes.

RTL change
----------

The patches in this folder are applied by make to a copy of the checkout (``build/eco/src``):

================== ==================================================================================================
patch              what it changes
================== ==================================================================================================
``slice.patch``    the slice's RTL and its lint waivers
``top.patch``      the top's register block
``bench.patch``    the testbench and its reference model
``tests.patch``    the unit tests of the slice and of the register block
================== ==================================================================================================

In the slice a STORE whose mask has any bit low is queued in its ingress entry as an op of kind 2, so the mask
takes no more room in the entry. Ops of kinds 2 and 3 were issued and otherwise left alone in revision A, and still
are: the op takes its entry and returns its credit, but the match loop neither writes its line, nor gives it a walk
or a free, nor lets it take the place of the write-back of the op before it. Kinds 2 and 3 from the port, which the
top never sends, are queued as kind 3, so that kind 2 marks a partial store alone. Both loop forms,
``fwe_match`` and ``fwe_match_ref``, stay as they are, and ``make loop-proof`` proves them equal on revision B too.

The issue of a kind-2 op sets the sticky bit, and ``st_clear[7]``, registered at the slice input like bits 1 and 0,
clears it. At the top, bit 7 of each slice's flags and of each clear strobe gets a register beside bits 1 and 0,
and the read of SLICE_STICKY[k] returns it.

================ ============================================================================= =========
level            registers added                                                               count
================ ============================================================================= =========
``fwe_slice``    ``u_wake_output.sticky_q[2]``, ``u_wake_output.clear_q[2]``                   2
``fwe_top``      ``u_csr.st_flags_q[0..3][2]``, ``u_csr.st_clear_q[0..3][2]``                  8
================ ============================================================================= =========

We first gated the loop's own store hit with a mask bit carried through the op register, in both loop forms, as
the plan describes. That changes the functions of some 2,800 endpoints of the loop, and the patch below needed over
50 rounds of counterexamples without settling. Queuing the partial store as a kind that the loop already ignores
changes only the entries' kind bits, and its patch is proved in one round.

Every new register has the value 0 in revision A's use, so revision B with these registers held at 0 behaves as
revision A. The patch below relies on that.

Build
-----

=========================== ========================================================================================
target                      what it does
=========================== ========================================================================================
``eco-source``              copies the checkout to ``build/eco/src`` and applies the patches
``eco-test``                lint, both simulators of the bench, the unit tests and the loop proofs on revision B
``eco-synth``               revision B's netlists (``build/eco/synth/LEVEL/revision_b``)
``eco-cells``               cells and registers of both revisions as synthesis counts them
``eco-patch-LEVEL``         the patch of revision A's final netlist (``build/eco/flow/LEVEL/patch.tcl``)
``eco-layout-LEVEL``        the ECO stage on revision A's final database (``7_eco``)
``eco-views``               revision B's slice views, one corner a session, for the top's ECO
``eco-gds-LEVEL``           the GDS of the ECO stage
``eco-equiv-LEVEL``         the ECO stage's netlist against revision B's RTL
``eco-signoff-logic-LEVEL`` the sign-off command's logic group on ``signoff/LEVEL_eco.toml``
``eco-signoff-LEVEL``       a whole sign-off run of revision B
``eco-checks``              the project's scan shift and reset checks on the final netlists
``eco-patch-bad``           the patch on a copy of the top that has lost a register, which must fail
=========================== ========================================================================================

Revision B is synthesized by revision A's own script, with its operators built as a run of revision A's RTL built
them (``tools/eco_synth.tcl``). That run gives revision A's netlist byte for byte, and the one of revision B keeps
revision A's structure wherever the RTL is the same, which keeps the patch small.

The patch
---------

``eco_patch.py`` reads revision A's final netlist and revision B's synthesized netlist and writes the patch as a
Tcl file of ``eco_flop``, ``eco_cell``, ``eco_connect``, ``eco_disconnect`` and ``eco_remove`` calls. Registers pair
by name. Gate and net names do not, so nets are paired by function:

- Both netlists are simulated on 1,024 drawn patterns over the registers, inputs and RAM outputs. In half of the
  patterns each vector (a register array, a port, a RAM word) holds all zeros or all ones, so that compares of
  whole fields come out equal often enough to be exercised.
- The new registers are added to A first, each on the clock leaf and scan chain of the register of the same clock
  whose name is nearest.
- Where a net of B has a function that A lacks, but A has a net with B's function at zero new registers, that
  A net's loads are moved onto a copy of B's net. A move is kept only if it mends endpoints and breaks none. Where
  the difference is a term that joined or left a sum (as for the ID), one gate with a net that A already has, or
  with two or three of them, is tried before a copy.
- Endpoints that no move mends take a copy of B's cone down to nets that A has.
- A's cells left without loads are removed.

Simulation cannot see a difference that needs rare values together. So every endpoint that the new registers reach
in B, or the patch reaches in A, is then compared by an SMT solver (``z3``) as a function of the shared registers
and inputs. Each counterexample becomes one more pattern, and the patch is made again until the solver finds
none. The counterexamples are kept beside the patch (``examples.json``) for the next run. The whole netlist is then
proved against revision B's RTL by ``eco-equiv-LEVEL`` and by the sign-off command.

Layout stage
------------

``flow/lib/eco.tcl`` loads revision A's final database, removes the fillers, locks every placed cell, and applies the
patch. A new flop joins the chain right ahead of its neighbour: the hop into the neighbour keeps its hold buffers
and now ends at the new flop, and the new flop's own hop stays on one clock leaf. New cells are named with escaped
brackets, as the netlist names its own, because DEF and Verilog readers take plain brackets for a bus bit. Only the
new cells are legalized.

Repair is limited to the change. Nets that the patch did not touch are set dont_touch for the step, but for those
that break a slew or load limit (such as the top's wires into the slices' ``op_mask`` pins, which revision B's
slice view loads). Setup is repaired on the endpoints behind new cells and hold on the data inputs of registers
and blocks on the touched nets; every other endpoint is cut from that check by a false path for the step, because
its slack belongs to the frozen layout. Cells that the repair adds are renamed ``eco_repair_N``. Then the touched
nets are routed again, fillers put back and the block extracted.

The stage fails when more cells are added or moved than the level allows (200 for the slice, 50 for the top). The
sign-off configurations ``signoff/fwe_slice_eco.toml`` and ``signoff/fwe_top_eco.toml`` include the same limits
as revision A and compare the final layout with revision A's in their ``[frozen]`` table. Its list of new
registers and removed cells is written with the patch (``build/eco/flow/LEVEL/frozen.toml``), since the names of
revision A's cells change with its database.

Results
-------

The run of record is ``runs/eco_b.rst``. In short:

================================== ================================== ==================================
check                              ``fwe_slice``                      ``fwe_top``
================================== ================================== ==================================
cells added by the ECO stage       27 (limit 200)                     97 (limit 50), pending
cells moved                        0                                  0
patch proved by the solver         190 endpoints, first round         794 endpoints
whole sign-off run                 SIGNOFF PASS (28 checks)           SIGNOFF PASS (30 checks)
ECO netlist against RTL            equivalent                         equivalent
WNS, TNS, hold (router's figures)  0.082, 0, 0.005 ns as revision A   0.050, 0, 0.009 ns as revision A
================================== ================================== ==================================

Known misses
------------

- The top's ECO adds 97 cells against 50. Most are repeaters on the new wires of bit 7 between the register block
  and the far slices, which revision A's floorplan makes long. The row ``eco_top_cells`` in ``signoff/pending``
  holds it.
- ``test-top-order`` stops on revision B. Revision A's slice stops in the same way under the same traffic, so the
  fault is revision A's. The row ``eco_top_order`` holds it.
- ``make signoff`` does not build revision B yet: its build list for revision B is left empty in ``mk/signoff.mk``,
  and ``ECO_SIGNOFF_BUILD`` in ``mk/eco.mk`` holds the targets that it needs.
