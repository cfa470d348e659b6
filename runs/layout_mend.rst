Both grades laid out again after the flag store and register port mend
=======================================================================

The RTL of 1238964 changes only the top (flag queue, barrier unit, distribution, input and register port). Each
grade was built from a clean clone of main with an empty build folder and ``THREADS=8``, the two grades side by side,
target by target in the order of ``make signoff``'s build lane. The clones moved forward during the build, each time
before any stage that reads the changed files ran:

* 850 MHz: started at 1238964; pulled 40c9d40 (the top's SDC comment on the clock crossings) before the top's
  synthesis and 08102fc (the metal-only choices) before the metal-only stage; after the build the metal-only top
  stage was built again at 685be61 (see below).
* 1 GHz: started at 1238964 and stopped in the top's placement, since the decode spare set was anchored on cell
  numbers of the old netlist (``flow/fwe_top/1ghz.tcl``). Started again at fd1e250 with the new anchors; the metal-only
  top stage was built again at 6061c7d (a comment of its choices).

Every stage's recorded inputs equal the files of its clone's last commit (685be61 and 6061c7d), checked by content.

Files
-----

Every slice file equals release 1.4's (850 MHz, ``make_signoff_4.rst``) and release 1.5's (1 GHz,
``make_signoff_grade_5.rst``) byte for byte: ``6_final.def``, ``7_eco.def`` and ``7_metal.def`` (850 MHz 3b132b7c,
96acc11b, 781e6743; 1 GHz d0d5c65b, d24233ba, 9f80902e), and the synthesis netlists. The tops are new.

===================================== ================ ================ ================ ================
top, SHA-256 (first 16 digits)        synthesis        6_final.def      7_eco.def        7_metal.def
===================================== ================ ================ ================ ================
850 MHz                               a497e0a6e9483fe0 6955f6a8458ece88 816597fc15ce37df e10a60a55c812194
1 GHz, 6061c7d                        fab39213d12cf4e6 83f142a949fe8753 09ec3e7ebd51c538 3ba1b7047ca2248d
1 GHz, 7084c80 (input buffers held)   fab39213d12cf4e6 7dd28f151213bfe8 4fdb3e437e58d4dc 6fe38e0a19463cfb
===================================== ================ ================ ================ ================

Sign-off counts 13,410 synthesized cells in the top at 850 MHz (13,474 at 1 GHz), 1,049 more than before: the flag
queue holds eight entries where it held four. The chip then counts 109,450 synthesized cells at 850 MHz
(4 x 24,010 + 13,410) and 111,606 at 1 GHz (4 x 24,533 + 13,474).

The router's figures of the top (setup and hold slack in ns at its own corners, cells, cell area in um2):

======================= ========================== ==========================
stage                   850 MHz                    1 GHz
======================= ========================== ==========================
placement               +0.120 / -0.004, 17,232    +0.071 / -0.001, 17,137
clock tree              +0.063 / +0.020, 18,082    +0.030 / +0.020, 17,891
global route            +0.042 / +0.020, 20,008    +0.004 / +0.019, 19,479
final                   +0.043 / +0.023, 20,884    +0.044 / +0.020, 19,682
======================= ========================== ==========================

Revision B
----------

The placement-frozen revision B adds 4 cells at 850 MHz and 2 at 1 GHz, and rewires 5 spares in each (the patch of
the new netlist: an inverter and an AND2 on the ID decode, an OR2 and an XOR2 into the two ID bits' next state).

Revision B in metal alone was mapped twice at 850 MHz. With the choices of release 1.4's layout (patch nets in the
read set, the ID bits' next-state nets read through an inverter there) both nets ran to the read set and back, 127.9
and 131.3 um: the stage missed setup through the change by 60.4 ps at SS, with six pins over a slew or load limit
(build at 08102fc). On the new layout the ID decode and the ID bits' gates sit within 5 um of each other, 15 um from
the decode set and 45 um from the read set, so the choices were dropped and every gate takes its nearest spare
(685be61): all ten in the decode set, no net longer than 37.4 um, +201.2 ps of setup and +85.5 ps of hold through the
change, no pin over a limit, 0 cells added or moved. At 1 GHz the first mapping served: no net longer than 11.2 um,
+150.3 ps and +83.9 ps.

The 1 GHz top was laid out again at 7084c80, which holds its input ports' buffers through setup repair
(``runs/signoff_mend.rst``, 1 GHz top). The router's final figures were +0.042 / +0.020 ns in a scratch build of the
same inputs; revision B adds 2 cells again, and in metal alone every gate again takes the decode set, no net longer
than 9.1 um, +182.0 ps of setup and +77.2 ps of hold through the change, no pin over a limit. The slices' files stayed
byte for byte.

The choices of the earlier layouts are kept in ``eco/previous`` with the commits at which they run.
