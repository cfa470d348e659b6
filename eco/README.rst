Revision B
==========

Revision B changes one rule of the engine. A STORE whose byte mask is not all ones (``sn_mask`` other than 8'hFF)
neither wakes nor advances its line: the line's sequence stays, and no walk is given or merged. The store sets bit
7 (PARTIAL_STORE) of its slice's sticky flags, whether or not its line is watched, and the top reads the four bits
through SLICE_STICKY[k] bit 7 and clears them by writing 1 there. ID reads 0x4657_0042.

The change is made as an ECO on revision A's final layout. Revision A's RTL, scripts and database stay as they are,
and make builds revision B from them each time, so the ECO follows revision A as it changes.

What revision A provides
------------------------

Revision A was built to take this change. Revision B uses what it provides before it adds a cell:

* Bit 7 is a real net at both levels. The slice drives ``st_flags[7]`` from ``u_wake_output.sticky_q[2]``, a kept
  flop with no set term, and registers ``st_clear[7]`` in ``u_wake_output.clear_q[2]``. The top registers bit 7 of
  every slice's flags and clear strobe (``u_csr.st_flags_q[k][2]``, ``u_csr.st_clear_q[k][2]``) and returns it in
  SLICE_STICKY[k]. Revision B therefore adds no register.
* Each ``op_mask`` pin of the slice drives a fixed buffer whose output is open (``op_mask_N_buffered``).
* Spare cells (``spare_SET_N``, each with its own tie cell) lie beside the logic that the change touches: in the
  slice beside the match loop's registers and the sticky flops, at the top beside the register block and the status
  read mux. Their contents and places are given in ``doc/plan.rst`` and in each stage's ``reports/STAGE.spares``.

RTL change
----------

The patches in this folder are applied by make to a copy of the checkout (``build/eco/src``):

================== ==================================================================================================
patch              what it changes
================== ==================================================================================================
``slice.patch``    the ingress queue's kind of a partial store, its issue and the set term of sticky bit 7
``top.patch``      the ID constant
``bench.patch``    the testbench and its reference model
``tests.patch``    the unit tests of the slice and of the register block
================== ==================================================================================================

In the slice a STORE whose mask has any bit low is queued in its ingress entry as an op of kind 2. Ops of kinds 2
and 3 are issued and otherwise left alone by the match loop, in revision A as in revision B: the op takes its entry
and returns its credit, but the loop's hit term, which decodes ``OP_STORE``, is false for it, so the loop neither
writes its line, nor gives it a walk or a free, nor lets it take the place of the write-back of the op before it,
nor holds a walk queue place for it. Kinds 2 and 3 from the port, which the top never sends, are queued as kind 3,
so that kind 2 marks a partial store alone. The issue of a kind-2 op sets ``sticky_q[2]``. Both loop forms,
``fwe_match`` and ``fwe_match_ref``, stay as they are.

Forms of the change
-------------------

The rule belongs at the loop's hit term. Revision A's queue and op register hold no mask, so every form has to
carry the fact that a store is partial from the port to the loop. We tried these forms:

===================================== ============== ========================== ====================================
form                                  slice cells    timing                     result
===================================== ============== ========================== ====================================
mask bit through the op and loop      106 in the     -481 ps at                 patch copied far from the loop
registers, whole store branch gated   patch          ``u_match.lp_entry_q[54]`` (``runs/eco_b.rst``)
                                                     before repair
the same, gating write, walk and free not settled    not laid out               over 50 solver rounds without a
only                                                                            proof (``runs/eco_b.rst``)
partial bit per ingress entry and in  36 in the      not laid out               not proved after 8 rounds, one
the op register, hit term and skip    patch, 17 of                              counterexample a round
gated, on revision A with bit 7 and   them flops                                (``runs/eco_b2.rst``)
spares
queued as kind 2, revision A without  27 added       WNS unchanged (0.082 ns)   slice SIGNOFF PASS, top 97 added
bit 7 wires                                                                     against 50 (``runs/eco_b.rst``)
queued as kind 2, revision A with bit 9 added,       WNS unchanged (0.089 ns),  SIGNOFF PASS at both levels, top
7 wires and spares (built)            1 spare        sign-off setup +0.101 ns   4 added and 5 spares rewired
                                      rewired                                   (``runs/eco_b2.rst``)
===================================== ============== ========================== ====================================

Each form that gates the loop changes the function of hundreds of loop endpoints (473 in the third form), whose
compares of sets and tags the drawn patterns rarely hit, so the patch of the routed netlist needs round after round
of counterexamples. The queued kind changes only the entries' kind bits and the sticky flop's input, and its patch
is proved in the first round. The function at the loop is the same, since the hit term already leaves kind 2 out.

Build
-----

=========================== ========================================================================================
target                      what it does
=========================== ========================================================================================
``eco-source``              copies the checkout to ``build/eco/src`` and applies the patches
``eco-test``                lint, both simulators of the bench, the unit tests, the loop proofs and the loop trace on
                            revision B
``eco-loop-proof``          both loop proofs on revision B's copy
``eco-loop-trace``          the wake trace of both loop forms on revision B's copy, and its broken case
``eco-synth``               revision B's netlists (``build/eco/synth/LEVEL/revision_b``)
``eco-cells``               cells and registers of both revisions as synthesis counts them
``eco-patch-LEVEL``         the patch of revision A's final netlist (``build/eco/flow/LEVEL/patch.tcl``)
``eco-layout-LEVEL``        the ECO stage on revision A's final database (``7_eco``)
``eco-views``               revision B's slice views, one corner a session, for the top's ECO
``eco-gds-LEVEL``           the GDS of the ECO stage
``eco-equiv-LEVEL``         the ECO stage's netlist against revision B's RTL
``eco-signoff-logic-LEVEL`` the sign-off command's logic group on ``signoff/LEVEL_eco.toml``
``eco-signoff-LEVEL``       a whole sign-off run of revision B (``ECO_SIGNOFF_RECORD=--record`` for a run of record)
``eco-checks``              the project's scan shift and reset checks on the final netlists
``check-eco-cells``         cells added, moved, resized and removed, and spares rewired, at both levels
``check-eco-cells-bad``     the count on the cases of ``tests/cases/eco_cells``, each of which must fail or pass as
                            planted
``eco-patch-bad``           the patch on a copy of the top that has lost a register, which must fail
=========================== ========================================================================================

The loop trace (``make loop-trace`` on revision A, ``make eco-loop-trace`` on revision B) runs a slice with the
placed loop beside a copy of the slice that instantiates the reference loop, one op stream into both, for 40,000
cycles with a reset halfway, in both simulators. It fails on any cycle whose wakes, credits or flags differ, when
the two trace files are not equal line for line, and when the run holds fewer than 2,000 wakes, 50 refusals or 200
partial stores. ``loop-trace-broken`` must see the fault that ``tests/cases/loop_proof_broken.patch`` puts into the
placed loop.

Revision B is synthesized by revision A's own script, with its operators built as a run of revision A's RTL built
them (``tools/eco_synth.tcl``). That run gives revision A's netlist byte for byte, and the one of revision B keeps
revision A's structure wherever the RTL is the same, which keeps the patch small.

The patch
---------

``eco_patch.py`` reads revision A's final netlist and revision B's synthesized netlist and writes the patch as a
Tcl file of ``eco_flop``, ``eco_cell``, ``eco_connect``, ``eco_disconnect`` and ``eco_remove`` calls. Spare cells and
their ties are left out of revision A's netlist (``--skip 'spare_*'``), so the patch never takes a spare's output as
a source of a function, never sweeps a spare and never counts a spare flop as an endpoint. Registers pair by name.
Gate and net names do not, so nets are paired by function:

- Both netlists are simulated on 1,024 drawn patterns over the registers, inputs and RAM outputs. In half of the
  patterns each vector (a register array, a port, a RAM word) holds all zeros or all ones, so that compares of
  whole fields come out equal often enough to be exercised.
- New registers, if any, are added to A first, each on the clock leaf and scan chain of the register of the same
  clock whose name is nearest.
- Where a net of B has a function that A lacks, but A has a net with B's function at zero new registers, that
  A net's loads are moved onto a copy of B's net. A move is kept only if it mends endpoints and breaks none. Where
  the difference is a term that joined or left a sum (as for the ID), one gate with a net that A already has, or
  with two or three of them, is tried before a copy.
- Endpoints that no move mends take a copy of B's cone down to nets that A has.
- A's cells left without loads are removed.

Simulation cannot see a difference that needs rare values together. So every endpoint that the new registers reach
in B, or the patch reaches in A, is then compared by an SMT solver (``z3``) as a function of the shared registers
and inputs. A patch that changes nothing means that the patterns missed the change, so then every endpoint goes to
the solver (the top's ID bits, read only when all ten bits of the word address are zero, were missed so on a first
run without earlier counterexamples). Each counterexample becomes one more pattern, and the patch is made again until the solver finds
none. The counterexamples are kept beside the patch (``examples.json``) for the next run. The whole netlist is then
proved against revision B's RTL by ``eco-equiv-LEVEL`` and by the sign-off command.

Layout stage
------------

``flow/lib/eco.tcl`` loads revision A's final database, removes the fillers, locks every placed cell, and applies the
patch. Then each new gate goes onto a free spare of the same function (NAND2, NOR2, INV and so on, whatever the
drive strength) where the spare lies within ``eco_spare_reach`` of the box of the pins that the gate joins
(``flow/LEVEL/eco.tcl``). Where no spare matches, an AND2 or OR2 is built from a spare NAND2 or NOR2 and an INV,
and an XOR2 or XNOR2 from two INVs and an AOI22, if every one of them is within reach. The spare keeps its name,
place and size, and its tie is left in place without loads. The log names every new gate with the spares that it
took, or the distance to the nearest one. Spare flops are not used, because a new register keeps the name that the
proofs pair it by.

The reach is 10 um in the slice, where the limit leaves room and a spare's longer wire costs setup in the loop, and
30 um at the top, where the spares beside the read path lie about 29 um from the ID's gates. A far spare can cost a
repair buffer on its longer wire, which the count then shows.

A new flop joins the chain right ahead of its neighbour: the hop into the neighbour keeps its hold buffers and now
ends at the new flop, and the new flop's own hop stays on one clock leaf. New cells are named with escaped
brackets, as the netlist names its own, because DEF and Verilog readers take plain brackets for a bus bit. Only the
new cells are legalized.

Repair is limited to the change. Nets that the patch did not touch are set dont_touch for the step, but for those
that break a slew or load limit. Setup is repaired on the endpoints behind new cells and rewired spares, and hold on
the data inputs of registers and blocks on the touched nets; every other endpoint is cut from that check by a false
path for the step, because its slack belongs to the frozen layout. Cells that the repair adds are renamed
``eco_repair_N``. Then the touched nets are routed again, fillers put back and the block extracted.

Counting the change
-------------------

The limit is on cells added or moved: 200 for a slice and 50 for the top. Both the ECO stage and
``scripts/eco_cells.py`` count as the sign-off command's frozen placement check does, cell by cell against revision
A's final layout:

* a cell of revision B that revision A lacks is added, whatever made it (the patch or the repair),
* a cell of revision A whose place or orientation changed is moved,
* a spare whose place is unchanged is neither added nor moved, however it is connected now, and is counted apart as
  rewired; a spare that changed place is moved,
* a cell whose master changed is resized, and a cell of revision A that is gone is removed; neither counts toward
  the limit,
* fill cells are left out.

The stage fails when the added and moved cells pass the limit, and so does ``make check-eco-cells``, which also
fails on a DEF that is missing, cut off or not understood. The sign-off configurations
``signoff/fwe_slice_eco.toml`` and ``signoff/fwe_top_eco.toml`` include the same limits as revision A and compare
the final layout with revision A's in their ``[frozen]`` table. Its list of removed cells is written with the patch
(``build/eco/flow/LEVEL/frozen.toml``), since the names of revision A's cells change with its database.

Revision B in metal alone
-------------------------

Once revision A's base layers are on masks, revision B must come from metal and vias alone: every cell keeps its
place, master and flavour, and only wiring on M1 to M4 and V1 to V3 changes. The same patch is then built a second
way (``make eco-metal-layout-LEVEL``, configurations ``fwe_slice_eco_metal`` and ``fwe_top_eco_metal``, and
``fwe_slice_1ghz_eco_metal`` and ``fwe_top_1ghz_eco_metal`` with ``GRADE=1ghz``).

``metal_map.py`` reads the patch and revision A's final DEF. Each new net's gates are folded into one expression
and mapped onto NAND2, NOR2, INV, AOI22, OAI22 and BUF functions, fewest levels first. Each function can take a
spare of its own kind or another form of a larger spare (an AOI22 with both pins of a pair on one net is a NOR2,
and with one pair left on its tie a NAND2). Where a new net takes every load of a net of revision A that a buffer
drives, that net keeps its loads and wires and the buffer is re-driven from its input, so wires on the held layers
stay where they are. The cells are then chosen by annealing, against the wire from each source and to each load,
the longest wire from a source to a load of each new net, and the reach within the slew limit of each spare
function. A net still past its driver's reach takes a free spare BUFx2 beside the driver. The level's choices
(``flow/LEVEL/eco_metal.args``) keep a cone in one set or read a weak source through one inverter, and each has its
reason there. The cells that the patch leaves without loads and that no gate takes stay in place and are listed.

The layout stage runs three sessions. The first applies the patch on revision A's database and sorts the changed
nets: one with no wire on the held layers is routed again in full, and one with such wires keeps them all and gains
a branch from its pin nearest the new loads. A net with held wires that would lose a pin stops the stage. The
second session reads that DEF, makes every other net special with its wires as fixed shapes, and routes the
changed nets on M2 to M4, so the router can neither move another net nor reach the held layers.
``scripts/def_splice.py`` takes the changed nets' wiring from there into the patched DEF, and the third session
reads the result, checks routing, antennas, placement, slew and load, extracts it and saves ``7_metal``.

``make check-eco-metal-cells`` counts as ``check-eco-cells`` does, with a limit of 0 cells added or moved, and the
sign-off command's frozen check compares the base layers, ports, pins, clock tree, outline and the held layers with
revision A. The runs of record and the attempts are in ``runs/eco_metal.rst``.

Results
-------

The run of record is ``runs/eco_b2.rst``. In short:

================================== ================================== ==================================
check                              ``fwe_slice``                      ``fwe_top``
================================== ================================== ==================================
cells added and moved              9 (limit 200)                      4 (limit 50)
spares rewired in place            1 of 42                            5 of 42
patch proved by the solver         185 endpoints, first round         35 endpoints, first round
whole sign-off run                 SIGNOFF PASS (29 checks)           SIGNOFF PASS (30 checks)
ECO netlist against RTL            equivalent                         equivalent
WNS, TNS, hold (router's figures)  0.089, 0, 0.013 ns as revision A   0.137, 0, 0.022 ns as revision A
================================== ================================== ==================================

Open items
----------

- The rule reaches the loop through the op's kind, not through a mask bit at the hit term. The forms that gate the
  hit term did not give a settled patch (section Forms of the change), and ``doc/plan.rst`` gives the reasons.
- The slice's spares lie beside the loop and the sticky flops, but the queued kind's gates sit at the ingress's kind
  inputs and the issue decode, so only the sticky set term's NOR2 takes a spare there. At the top the spares save
  one cell, since their longer wires take repair buffers.
- Spare flops are not used by the ECO stage. Revision B needs no new register, so none was missed.
- The patch's drawn patterns can miss a change that needs a rare value (the top's ID, read at word address 0). A
  patch that changes nothing therefore sends every endpoint to the solver, and ``eco-equiv-LEVEL`` and the sign-off
  command's ``equiv`` and ``rtl`` checks prove the whole netlist as well.
