Revision B in metal alone on the 1 GHz grade's slice
====================================================

The grade's slice takes revision B on release 1.2's final layout (``build/1ghz/flow/fwe_slice/6_final.def``, SHA-256
d0d5c65b...), which stays as it is. The patch is built from the status and loop spare sets, cells that the patch
leaves without loads and wiring on M1 to M4 and V1 to V3, with V4, M5, V5 and M6 held. No cell is added, moved,
resized or swapped. Figures are the router's unless a line names the sign-off command.

The slice's ``op_mask`` budget is 500 ps in sign-off, against 680 ps in release 1.2, and the layout flow keeps 680 ps
(``SDC_FLOW_BUDGETS``, 83cfc95). The attempts below were judged with a copy of release 1.2's SDC in the build
folder in which ``op_mask[*]`` alone had 500 ps. The stage writes the same DEF with either SDC (SHA-256 9f80902e...),
because neither the mapping nor the routing reads it, and the whole run of record judged the committed SDC, with the
ports' new minimum budgets.

Attempts
--------

============ ================================================= ============ =========== ============ ==============
attempt      mapping (``flow/fwe_slice/1ghz_eco_metal.args``)  setup (ps)   hold (ps)   op_mask (ps) pins over a
                                                                                                     limit
============ ================================================= ============ =========== ============ ==============
1            the 850 MHz choices: decode in the status set,    -27.9        +34.9       +144.7       2
             kind[0] term in the loop set
2            ``_08068_`` read through one inverter in the      +40.3        +20.1       +155.4       0
             loop set, ``_13693_`` branched from
             ``rebuffer1194/A``
============ ================================================= ============ =========== ============ ==============

Setup and hold are the worst through the changed nets, op_mask the worst setup slack from the ``op_mask`` pins at the
500 ps budget. With the flow's 680 ps the second mapping reads -24.6 ps there.

Attempt 1 is the mapping that ``make GRADE=1ghz eco-metal-resources`` measured for release 1.2 (-35.3 ps at 680 ps).
At 500 ps the ``op_mask`` decode keeps +144.7 ps, and the worst path is the sticky bit's set term instead. It taps
``_08068_``, the output of the NAND3xp33 ``_25369_`` on the match path from ``u_match.init_done_q``, from the status
set 70 um away, and both ends of that net broke the 0.32 ns slew limit at SS (``spare_status_6/B`` 0.322 ns,
``_25370_/B`` 0.321 ns)::

     2   10.8  320.7  174.6  734.5 v _25369_/Y (NAND3xp33_ASAP7_75t_R)
     2    3.1  118.4   93.7  828.2 ^ _25370_/Y (AOI21x1_ASAP7_75t_R)
                           -27.9   slack (VIOLATED)   u_match.op_set_q[6]

Attempt 2 reads ``_08068_`` through one inverter of the loop set, which lies 9 um from ``_25369_``. The set term's
AND of ``_13693_``, ``_08042_`` and that tap then maps into the loop set, beside the other loads of ``_13693_``,
and reaches the status set on a spare BUFx2. ``_13693_`` keeps its wires on M5 and M6 and branches to the loop set.
From the pin nearest the new one, ``_39191_/A2``, the scratch routing stopped, since the router found no access point
to that pin once every other net was fixed. The mapping therefore names the inverter ``rebuffer1194`` beside it as the
branch's start (``--anchor``, written into the patch as ``eco_anchor``). The path through ``_25369_`` left the ten
worst through the change, whose worst is now revision A's own path from ``u_ingress.read_pointer_q[3]`` to
``u_match.op_set_q[6]`` (+40.3 ps, revision A's +0.040 ns). The worst hold through the change is the sticky clear register
``u_wake_output.clear_q[2]`` into ``u_free_map.offer_valid_q[0]`` at +20.1 ps.

The mapping takes 22 spares (status 15, loop 7) and re-drives ``rebuffer45``, and 45 nets are routed again below the
held layers with one branched. The cells that the patch leaves without loads (``_35295_``, ``hold8060`` and
``rebuffer46``) stay in place. No layer from V4 up was freed, so the change needs the masks of M1 to M4 and V1 to V3
alone.

Whole run
---------

``signoff run signoff/fwe_slice_1ghz_eco_metal.toml --record -j 4 -D layout=...`` on the stage in the build folder
``/var/cache/grade-slice-metal/1ghz``, with its own ``--out``. The frozen layout is the grade's release 1.2 DEF
under ``build/1ghz``, which no run here wrote. Two earlier runs judged the SDC copy: the first, without ``--record``,
failed only ``record`` (no row in ``signoff.csv`` yet), and the second passed with the same figures.

==================================== ================ ============ ============ ========== ======== ===============
configuration                        verdict          setup (ns)   hold (ns)    power (mW) time (s) frozen
==================================== ================ ============ ============ ========== ======== ===============
fwe_slice_1ghz_eco_metal             SIGNOFF PASS, 29 +0.041       +0.0087      74.20      1,080    10 items, 0 cells
                                                                                                  added, removed,
                                                                                                  resized or
                                                                                                  moved; 64 nets
                                                                                                  rerouted
==================================== ================ ============ ============ ========== ======== ===============

Setup and hold are revision A's own paths (``op_data[47]`` into an ingress entry at SS, and a walk-queue scan hop at
FF), and the grade's revision A reads the same. Through the change the run reads:

* ``op_mask[1]`` to ``u_ingress.gen_entry[10].kind_q[1]`` +157.0 ps at SS, and hold from ``op_mask[5]`` +50.9 ps at FF,
* ``u_ingress.read_pointer_q[3]`` to ``u_match.op_set_q[6]`` +68.4 ps at SS,
* the output hold of ``st_flags[7]``, whose net the set term now taps, +19.3 ps at FF against its -40 ps minimum,
* no pin over a slew or load limit (the worst slew at SS is 0.252 ns at ``hold11784/Y``, a cell of revision A).

Own checks
----------

On the stage's netlist and DEF in the build folder, with ``GRADE=1ghz ECO_METAL_LEVELS=fwe_slice``:

============================== ===================================================================================
check                          result
============================== ===================================================================================
``check-eco-metal-cells``      0 added, 0 moved, 0 resized, 0 removed, 22 of 42 spares rewired in place, 18 other
                               cells rewired; added and moved 0, limit 0
``eco-metal-checks``           scan shift PASS (4 chains, the longest 1,788 flops), reset from unknown PASS (4
                               control outputs)
``eco-metal-equiv-fwe_slice``  EQUIVALENT (exit 0) against revision B's RTL
bench on the final netlist     the whole run's ``gatesim`` (18 items, three random starts and all ones) and
                               ``bench`` checks
============================== ===================================================================================

The 18 other cells are the 16 ingress registers ``kind_q[1]``, whose data inputs moved to the decode's buffer, the
re-driven ``rebuffer45`` and ``_35296_``, whose input takes the set term. The proof first stopped on the grade's SLVT
cells, whose Liberty its list lacked, so at the grade the target now reads the SLVT Liberty as well.

850 MHz unchanged
-----------------

The mapping's ``--anchor`` and the stage's ``eco_anchor`` are new, and no 850 MHz patch names an anchor. From release
1.3's revision A and revision B netlists and patches (copied from the clean clone of c05bc89 into a build folder of
its own), ``make eco-metal-layout-fwe_slice eco-metal-views eco-metal-layout-fwe_top`` at 4 threads gave both
metal-only DEFs byte for byte (slice 781e6743..., top 1e4e4903...), and the same nets plans, patched DEFs, netlists
and slice views. The metal-only patches differ only in the first line, which names the build folder. ``make -n`` of
every metal-only target at 850 MHz gives the same commands with the new ``mk/eco_metal.mk`` as with the previous one.

DRC windows and picture
-----------------------

``make eco-metal-drc-boxes GRADE=1ghz ECO_METAL_LEVELS=fwe_slice`` wrote the boxes of the change's wiring, and the
whole run's windows are listed from its folder (``make drc-windows``, both files generated by
``scripts/drc_windows.py``)::

    fwe_slice_1ghz_eco_metal (fwe_slice), layout 9f80902e, grid 15 x 15 at 9.9360 x 9.9360 um
      DISTINCT fwe_slice_1ghz_eco_metal 45 of 225 windows, 180 never drawn
      BOXES 46 names in 23 windows, 16 of them never drawn

``runs/img/fwe_slice_1ghz_eco_metal.png`` (generated by ``make eco-metal-pictures GRADE=1ghz
ECO_METAL_LEVELS=fwe_slice``) shows the changed nets and the spares they use.

What was not run or not met
---------------------------

* 16 of the 23 windows that hold the change's wiring were not drawn by the whole run. No seeded drc-only run was
  made here; later seeds 2 to 84 drew 22 of the 23, clean, and left (2,6) undrawn (``drc_windows.rst``).
* The grade's stage was built at 4 threads, and release runs build at 8. The 850 MHz stage gave release 1.3's DEFs,
  which were built at 8, at 4 threads too. The grade's release run later built it at 8 and gave the same DEF,
  9f80902e... (``make_signoff_grade_4.rst``).
* The grade's top in metal alone, flat timing of the metal-only hierarchy, the drop sum and the ``op_mask`` channel
  are the top's job and were not run here.
