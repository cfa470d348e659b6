Slice port budgets from the measured channels
=============================================

The slice's op, credit and wake paths cross the channel to the top's registers without a transport register, so
each slice port's budget must hold the top's whole channel plus the 30 ps of clock offset that the clock reports
allow between the two levels. Until this change the 850 MHz slice was signed off with the 300 ps in and 250 ps out
of an early estimate, which 14 of its 17 timed ports and ``op_mask`` exceed on release 1.3's own top, and neither
grade had a minimum, so the slice's hold runs did not cover the channel's short side. We measured every port's
channel at both corners, set each port's budget and minimum from it, and kept the budgets that the released
layouts were closed with for synthesis and layout, so that no layout changed.

Measurement
-----------

``make channel-budgets`` (extended at 61fe1b6) loads the top with its four slice copies in flat timing, each copy with
the parasitics of its own whole run, and reads for every slice pin the longest path through it at SS and the
shortest at FF, in func. An input's channel runs from the launching top register's clock pin to the first cell in
the slice, and an output's from the last cell in the slice to the capturing register's data pin, less the library
setup time at SS (a negative step of the required time) or the hold time at FF. A hold path of the near slice reads,
for example::

     0.0  264.0 ^ u_distribute.op[83]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    ...
     0.7  310.7 v u_slice0/hold7326/A (BUFx2_ASAP7_75t_R)

so ``op_data[57]`` of ``u_slice0`` has 46.7 ps of channel at FF. The runs read were, from /work/main with
``BUILD=/var/cache/budgets-build`` and ``CHECK_RUN_fwe_top`` and ``CHECK_RUN_fwe_slice`` set:

- 850 MHz: release 1.3's whole runs in the clean clone of c05bc89, ``signoff/fwe_top`` with ``signoff/fwe_slice``
  (revision A), ``eco/signoff/*_eco`` (revision B) and ``eco_metal/signoff/*_eco_metal`` (revision B in metal
  alone). Each session took about 10 s.
- 1 GHz grade: release 1.2's whole runs under ``build/1ghz`` (``signoff/*_1ghz`` and ``eco/signoff/*_1ghz_eco``),
  with the grade's top SDC of 1c14203.

The three 850 MHz revisions agree within 0.4 ps on every port but three: ``op_set`` at SS (528.8 to 530.7 ps),
``op_offset`` at FF (54.5 to 56.7 ps) and ``op_mask``, which only revision B times (532.6 ps in the placement-frozen
form, 517.1 ps in metal alone). Each budget and minimum takes the worst of the revisions. ``make op-mask-channel`` on revision B gave the same 532.6 ps
(``op_mask[4]`` of ``u_slice2``), with the worst flat path through the pins at +272.8 ps, and 121.6 to 532.6 ps over
all 32 bits (release 1.1's top had 123.9 to 518.2 ps, ``op_mask_channel.rst``).

Budgets
-------

A budget is the longest channel at SS plus 30 ps, rounded up to 10 ps. A minimum is the shortest channel at FF less
30 ps, rounded down to 10 ps, taken as ``set_input_delay -min`` on an input and ``set_output_delay -min`` on an
output. The timer requires an output to arrive no earlier than minus its ``-min`` delay, so an output whose channel
is shorter than the offset gets a negative minimum. A small test with one flop and ``set_output_delay -min -40``
showed the hold check's required time at +40 ps. All figures in ps.

========= ====== ====== ====== ======= ======= ======= ======== ======== ====== ======= ======= =======
port      850 SS 850 FF budget minimum room SS room FF 1 GHz SS 1 GHz FF budget minimum room SS room FF
========= ====== ====== ====== ======= ======= ======= ======== ======== ====== ======= ======= =======
op_valid  325.0  63.9   360    30      35.0    33.9    386.2    62.4     440    30      53.8    32.4
op_kind   274.9  57.0   310    20      35.1    37.0    467.4    53.5     330    20      -137.4  33.5
op_set    530.7  52.7   570    20      39.3    32.7    474.2    50.6     530    20      55.8    30.6
op_tag    586.2  51.5   620    20      33.8    31.5    566.7    49.1     600    10      33.3    39.1
op_offset 544.2  54.5   580    20      35.8    34.5    509.2    62.2     550    30      40.8    32.2
op_data   647.8  46.7   680    10      32.2    36.7    584.9    47.9     680    10      95.1    37.9
op_mask   532.6  46.5   570    10      37.4    36.5    332.4    48.6     500    10      167.6   38.6
op_cond   244.7  50.9   280    20      35.3    30.9    189.2    48.8     260    10      70.8    38.8
op_waiter 222.7  48.5   260    10      37.3    38.5    259.3    49.4     280    10      20.7    39.4
wk_credit 417.5  57.2   450    20      32.5    37.2    439.7    62.7     460    30      20.3    32.7
st_clear  543.8  41.2   580    10      36.2    31.2    537.6    42.2     620    10      82.4    32.2
rst_n     155.4  47.5   190    10      34.6    37.5    151.9    56.4     190    20      38.1    36.4
op_credit 649.2  34.5   680    0       30.8    34.5    531.3    31.1     690    0       158.7   31.1
wk_valid  337.1  24.7   370    -10     32.9    34.7    332.8    14.0     360    -20     27.2    34.0
wk_waiter 398.5  -1.9   430    -40     31.5    38.1    373.4    -3.5     430    -40     56.6    36.5
wk_reason 337.4  -1.1   370    -40     32.6    38.9    348.2    1.7      380    -30     31.8    31.7
wk_seq    349.7  -0.5   380    -40     30.3    39.5    368.6    0.1      390    -30     21.4    30.1
st_flags  552.2  47.6   590    10      37.8    37.6    506.7    -6.4     610    -40     103.3   33.6
========= ====== ====== ====== ======= ======= ======= ======== ======== ====== ======= ======= =======

The grade keeps its budgets except ``op_mask``, which drops from ``op_data``'s 680 ps to 500 ps. That leaves the top
167.6 ps over release 1.2's channel, and gives the spare decode of the grade's metal-only revision B, which missed
680 ps by 35.3 ps (router, ``make GRADE=1ghz eco-metal-resources`` on release 1.2), 180 ps more. Its room at SS is under 30 ps on five ports, as before: ``op_kind`` (-137.4), ``wk_credit``
(20.3), ``op_waiter`` (20.7), ``wk_seq`` (21.4) and ``wk_valid`` (27.2). Every grade minimum leaves at least 30.1 ps
at FF.

Flow branch
-----------

Both slice SDCs keep the budgets that their layouts were closed with when ``SDC_FLOW_BUDGETS`` is set: 300 ps in,
250 ps out and no minimum at 850 MHz, and the grade's per-port budgets with ``op_mask`` beside ``op_data`` at 680 ps
and no minimum. The layout's ``read_constraints`` sets it for every stage that reads the SDC (floorplan to final, the
slice's views for the top, the ECO stage and the metal-only stages), and the synthesis script sets it before
``read_sdc`` (8709e35, which revision B's synthesis sources as well). Sign-off, the hand-off views and the own checks
read the SDC without it. Before the rebuild, the constraints that a timing session read from each SDC with the
variable set were written out with ``write_sdc`` and compared with those of the previous SDC: equal in both grades,
apart from the date line.

We then rebuilt in a clean clone of bee2d19 into ``/var/cache/budgets-build/clean``, with ``THREADS=8``
(``FLOW_THREADS=8`` as in the releases), pinned to four cores: revision A, revision B and revision B in metal alone at
both levels to GDS at 850 MHz, then the grade slice's revisions A and B. A first rebuild of revision A at 850 MHz and
of the grade slice, from the same files before they were committed, gave the same figures.

================================================ ================================================================ =========
file (under the build folder)                    SHA-256 of the rebuild                                           release
================================================ ================================================================ =========
synth/fwe_slice/synth.v                          450030d6ddcbc917807189cbc29c06d66b8caa6e60570cd02356890a3abf45ee 1.3
synth/fwe_top/synth.v                            24eb4dc340931dabe934b94ad99547878f0154a313d5342e7ada110d51845262 1.3
flow/fwe_slice/6_final.v                         79be5cd737fecf76710ade1deeae3b76c00a56f5fb239b5d34a6b7822dee2827 1.3
flow/fwe_slice/6_final.def                       3b132b7c46b5ed59813c77000020757f15c30f5c0746b8ea436cdc7ce6e905bd 1.3
flow/fwe_top/6_final.v                           6568f7096d85cdab4e1b7ec9dc5eccb63e5e41c96ee12344d1a2689a61f44ecd 1.3
flow/fwe_top/6_final.def                         c66f2f77b262d1f9e615352c331efc16d4b0e3d47c4e57added113323c374584 1.3
eco/synth/fwe_slice/revision_b/synth.v           e075f23ef4af33c6229a994df6f6be788b7be61a72c4278e47aa6bf2aae34b8b 1.3
eco/synth/fwe_top/revision_b/synth.v             9bdcd86042b3754a722e3381aedf9b7e092ee4deecfa3eaa890cd3d92b6df5be 1.3
eco/flow/fwe_slice/7_eco.def                     96acc11b3a269527b1db736e764934e7f5308bc48003f24b1ee19417a31c7e6a 1.3
eco/flow/fwe_top/7_eco.def                       a0c1ede1157b8f2f778573c3c7ec90ba1818f5f33d7f7b8d8bbfccd6883b6a0d 1.3
eco_metal/flow/fwe_slice/7_metal.def             781e674379bcd007232e63e89cded864d1af5003f0b30bf97d77da1b52e64ff1 1.3
eco_metal/flow/fwe_top/7_metal.def               1e4e4903ed341d35cb2653df679c094fba407be7899ebed0abc91bfaf9da6e48 1.3
1ghz/synth/fwe_slice/synth.v                     b8553f4bc65341baf0341407cb6540aa675c932adc30c30d2b00b272f55c426e 1.2
1ghz/flow/fwe_slice/6_final.v                    596ec4dd83f6c76c6ec9862621c2d423be979d84a5c4c6023fe8a7e0ce3b1099 1.2
1ghz/flow/fwe_slice/6_final.def                  d0d5c65bd169460796c7a73897727044dba78eb4a02402e66851210d75e8e4fa 1.2
1ghz/eco/flow/fwe_slice/7_eco.def                d24233baa0fd9894634c113d210de2483cf74a571698a52e66cadfb42daa67fa 1.2
================================================ ================================================================ =========

Every file equals the release's: the DEFs those of ``make_signoff_3.rst``, the netlists those of release 1.3's clean
clone and of the grade's record build, and the revision B and metal-only netlists of both levels as well. The GDS
files differ from the releases' only in the time stamps of their structures (same size, 1,464 bytes apart in the
slice). The slice's functional Liberty views of the hand-off, written from the rebuilt layout, equal release 1.3's
but for their date lines, and the hand-off SDC carries the new budgets (``op_mask`` -max 570, -min 10;
``wk_waiter`` -min -40).

op_mask own check
-----------------

``make op-mask-channel`` now fails where a channel leaves less than 30 ps inside the slice's ``op_mask`` budget, and
is among the own checks of ``make signoff`` in both grades (bee2d19). On release 1.3's revision B it passes with
37.4 ps at the least, in the grade with 167.6 ps. ``make op-mask-channel-bad`` joined ``check-bad``. It failed as it
must in both grades, with revision A's runs (no path in the flat design or the slice alone) and with revision B's
runs under a copy of the SDC whose ``op_mask`` budget is 100 ps::

    OPMASK FAIL: no timed path through u_slice0/op_mask[0]
    OPMASK FAIL: no timed path from the slice's port op_mask[7] under constraints/fwe_slice_func.sdc
    OPMASK FAIL: 32 of 32 bits leave less than 30 ps of the budget over the channel, least -432.6 ps (u_slice2/op_mask[4])

The grade's top SDC of 1c14203 holds each ``op_mask`` pin to 470 ps with ``set_max_delay``. In flat timing the pins
are hierarchical and the timer warns that no path can end there (STA-3440), so revision A's flat design still times
no ``op_mask`` wire, and the check keeps reading revision B's runs in both grades.

Whole runs
----------

Each run read release 1.3's files from a clone of bee2d19 whose ``build`` folder links to the clean build of c05bc89
(and ``build/1ghz`` to a copy of release 1.2's slice files, checked by SHA-256), with ``-j 4`` pinned to four cores,
one at a time, each into its own folder under ``/var/cache/budgets-runs``. Lock is not applicable in a clone.

===================== ================ ============ ============ ======== ==================================
configuration         verdict          setup (ns)   hold (ns)    time (s) not applicable
===================== ================ ============ ============ ======== ==================================
fwe_slice             SIGNOFF PASS, 28 +0.106       +0.0109      1,516    lock, frozen, antenna, rebuilt,
                                                                          levels, faults
fwe_slice_eco         SIGNOFF PASS, 29 +0.106       +0.0109      1,170    lock, antenna, rebuilt, levels,
                                                                          faults
fwe_slice_eco_metal   SIGNOFF PASS, 29 +0.106       +0.0109      1,159    lock, antenna, rebuilt, levels,
                                                                          faults
fwe_slice_1ghz        SIGNOFF PASS, 28 +0.041       +0.0087      1,283    lock, frozen, antenna, rebuilt,
                                                                          levels, faults
fwe_slice_1ghz_eco    SIGNOFF PASS, 29 +0.042       +0.0087      1,411    lock, antenna, rebuilt, levels,
                                                                          faults
===================== ================ ============ ============ ======== ==================================

The worst setup and hold paths are inside the slice, and every figure equals that of the release's own run but one.
The grade's revision B gains 5 ps of setup (+0.037 ns in release 1.2's record run), because its worst path was the
one from ``op_mask`` to ``kind_q[1]``, which the 680 ps budget held to +36.6 ps and the 500 ps budget leaves at
+216.6 ps. Every port's worst path passes at every corner, with its least slack (ps) here (setup at SS, hold at FF,
where each port's worst lies). ``op_mask`` has no path in revision A. ``scan_en`` is held low in func and ``scan_out`` is then
constant, so neither has a path there.

========= ======= ====== ======= ====== ======= ====== ========== ========= ========== =========
port      A setup A hold B setup B hold M setup M hold 1G A setup 1G A hold 1G B setup 1G B hold
========= ======= ====== ======= ====== ======= ====== ========== ========= ========== =========
op_valid  +237.7  +57.6  +238.1  +56.7  +239.4  +56.9  +126.3     +43.6     +127.0     +43.2
op_kind   +604.2  +43.0  +607.6  +35.9  +443.9  +107.1 +357.1     +35.5     +387.9     +33.3
op_set    +271.7  +42.7  +272.2  +41.8  +273.7  +42.7  +144.7     +32.6     +145.7     +31.5
op_tag    +144.5  +42.9  +144.9  +42.1  +146.4  +42.9  +73.1      +22.7     +74.2      +22.2
op_offset +322.5  +43.4  +322.7  +42.5  +324.4  +43.4  +188.0     +46.4     +188.7     +45.9
op_data   +139.0  +32.4  +139.6  +31.5  +140.7  +32.3  +40.9      +23.0     +41.9      +22.5
op_mask   none    none   +256.7  +51.5  +211.7  +76.4  none       none      +216.6     +38.1
op_cond   +595.2  +42.7  +595.7  +41.8  +597.0  +42.7  +460.9     +28.6     +461.9     +28.1
op_waiter +589.0  +33.2  +589.5  +32.3  +589.9  +33.2  +409.0     +22.5     +410.1     +22.0
wk_credit +468.4  +44.5  +469.0  +43.6  +470.4  +44.4  +298.4     +48.5     +298.4     +48.4
st_clear  +305.0  +38.0  +305.9  +37.1  +307.9  +37.9  +137.4     +25.1     +138.4     +24.7
rst_n     +723.1  +33.6  +727.5  +31.5  +725.5  +33.4  +505.4     +36.8     +505.7     +36.6
op_credit +266.8  +73.2  +266.2  +74.1  +264.7  +73.3  +140.5     +48.5     +139.5     +49.0
wk_valid  +544.3  +73.4  +543.7  +74.3  +541.8  +73.7  +386.4     +57.6     +385.4     +58.1
wk_waiter +310.3  +55.0  +309.7  +55.9  +308.3  +55.1  +226.0     +58.2     +223.6     +58.7
wk_reason +431.6  +77.9  +433.7  +78.8  +429.6  +78.0  +300.4     +75.8     +299.4     +76.3
wk_seq    +457.8  +38.6  +457.3  +39.5  +455.9  +38.6  +259.4     +73.6     +258.5     +74.1
st_flags  +389.2  +66.3  +381.4  +67.3  +350.7  +66.9  +195.2     +17.7     +187.6     +18.2
scan_in   +514.5  +27.2  +515.0  +26.3  +516.4  +27.2  +176.7     +13.8     +177.7     +13.3
========= ======= ====== ======= ====== ======= ====== ========== ========= ========== =========

A, B and M are ``fwe_slice``, ``fwe_slice_eco`` and ``fwe_slice_eco_metal``, 1G A and 1G B the grade's
``fwe_slice_1ghz`` and ``fwe_slice_1ghz_eco``. ``none`` is a port without a timed path in func. The least hold slack
of a port is 17.7 ps (``st_flags`` in the grade), and of the chain ends 13.3 ps, whose minimum is still 0.

Not done
--------

- The hand-off views' own check (``make check-views``) and ``make signoff`` in one piece were not run with the new
  budgets. Only the slice's functional hand-off SDC and Liberty views were written and compared.
- The top's whole runs were not repeated, since its SDCs and layouts are unchanged.
- The first run of ``fwe_slice_1ghz_eco`` stopped at once on the design and bench checks, because the copy of release
  1.2's files lacked revision B's patched sources (``build/1ghz/eco/src``). They were copied from the clean rebuild,
  whose RTL and bench equal those under ``build/1ghz/eco/src``, and the run was made again.
- The grade's channels are those of release 1.2's top. The grade's top is being placed again, and its channels must
  be measured again on its whole runs.
- The per-port slacks above are read from each run's ``sta.tsv``, which gives every endpoint's worst path. A port's
  figure is the worst endpoint path that starts (or ends) at it, so a path from a port that is not the worst at its
  endpoint is not seen.
