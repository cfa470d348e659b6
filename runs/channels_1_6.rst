Slice port channels of the mended top, and the slice budgets raised for them
============================================================================

The top's new layouts (the flag store and register port mend, RTL of 1238964) moved the channels between the top's
registers and the slices' pins. ``make channel-budgets`` measured them in each grade's clean clone, on the flat design
of the top's first whole run with the slice's whole run (850 MHz: clone of 685be61; the top's run failed only its
record check, on figures that the new layout moved). Against the slice budgets of release 1.4, twelve 850 MHz ports
left less than the 30 ps of clock offset as room, five of them less than none (``op_valid`` -4.1 ps, ``op_data``
-22.2 ps, ``st_clear`` -18.2 ps, ``wk_valid`` -32.9 ps at SS). Flat timing still passed (+0.0274 ns setup, +0.0025 ns
hold), so the design works, but the slice's own sign-off did not cover those channels.

Each budget is raised, and each minimum lowered, to the channel plus or minus 30 ps rounded to 10 ps, never the other
way (``constraints/fwe_slice_func.sdc``, sign-off branch, and the three slice configurations). Synthesis and layout
keep the budgets that the layouts were closed with, so the slice's layouts do not change.

Predictions, made before any run with the new budgets
-----------------------------------------------------

The slack of each port at the new budget is its slack in the slice's whole run of release 1.4's layout (byte for byte
the same, rerun in the clone of 685be61), less the rise of its budget (SS) or the fall of its minimum (FF). Each
figure is the worst endpoint path that starts or ends at the port in the run's timing tables.

850 MHz, in ps::

    port          chSS   bud   room newbud  slackSS    pred |   chFF   min   room newmin  slackFF    pred
    op_cond      217.7   280   62.3    280    595.2   595.2 |   49.7    20   29.7     10     42.7    32.7
    op_credit    659.8   680   20.2    690    266.8   256.8 |   36.9     0   36.9      0     73.2    73.2
    op_data      702.2   680  -22.2    740    139.0    79.0 |   48.2    10   38.2     10     32.4    32.4
    op_kind      224.1   310   85.9    310    604.2   604.2 |   59.8    20   39.8     20     43.0    43.0
    op_offset    519.3   580   60.7    580    322.5   322.5 |   52.6    20   32.6     20     43.4    43.4
    op_set       525.1   570   44.9    570    271.7   271.7 |   48.5    20   28.5     10     42.7    32.7
    op_tag       558.6   620   61.4    620    144.5   144.5 |   50.2    20   30.2     20     42.9    42.9
    op_valid     364.1   360   -4.1    400    237.7   197.7 |   75.0    30   45.0     30     57.6    57.6
    op_waiter    245.5   260   14.5    280    589.0   569.0 |   47.1    10   37.1     10     33.2    33.2
    rst_n        175.3   190   14.7    210    723.1   703.1 |   53.8    10   43.8     10     33.6    33.6
    st_clear     598.2   580  -18.2    630    305.0   255.0 |   45.6    10   35.6     10     38.0    38.0
    st_flags     580.7   590    9.3    620    389.2   359.2 |   37.4    10   27.4      0     66.3    56.3
    wk_credit    421.8   450   28.2    460    468.4   458.4 |   56.6    20   36.6     20     44.5    44.5
    wk_reason    350.4   370   19.6    390    431.6   411.6 |   -1.9   -40   38.1    -40     77.9    77.9
    wk_seq       342.4   380   37.6    380    457.8   457.8 |   -0.6   -40   39.4    -40     38.6    38.6
    wk_valid     402.9   370  -32.9    440    544.3   474.3 |   16.5   -10   26.5    -20     73.4    63.4
    wk_waiter    383.5   430   46.5    430    310.3   310.3 |   -0.6   -40   39.4    -40     55.0    55.0

chSS and chFF are the longest channel at SS and the shortest at FF; room is budget less channel at SS, channel less
minimum at FF; pred is the predicted slack of the slice's whole run at the new figure. The least predicted slack is
79.0 ps at SS (``op_data``) and 32.4 ps at FF (``op_data``).

Measured at 850 MHz: the whole run of ``fwe_slice`` with these budgets (clone of 7084c80) gives every port the
predicted slack to 0.1 ps, +78.98 ps least at SS (``op_data``) and +32.4 ps at FF. It failed only its record check,
since the slice's worst setup slack moved from +0.1063 to +0.0790 ns; its run of record follows.

1 GHz
-----

On the grade's mended top (clone of 7084c80, with its input buffers held) every SS channel stays inside its budget
less 30 ps except ``wk_valid`` (345.7 ps against 360), and four minimums leave less than 30 ps at FF (``op_offset``,
``st_flags``, ``wk_reason`` and ``wk_seq``). ``wk_valid`` rises to 380 ps, with the flow keeping 360 through its
``closed_with`` argument, and those four minimums fall by 10 ps.

The prediction committed with that change (bbca60b) was computed from the SDC already edited, so for the five changed
ports it gave the slack at the old figures: ``wk_valid`` +386.4 ps at SS, and ``op_offset``, ``st_flags``,
``wk_reason`` and ``wk_seq`` 10 ps too high at FF. The least figures it named (+40.9 ps at SS on ``op_data``, +22.5 ps
at FF on ``op_waiter``) are on unchanged ports and stand. Below, pred is each port's slack in the grade slice's whole
run of release 1.5's layout (clone of 6061c7d) less the change, and meas is the whole run of record at the new figures
(clone of d41cc15), in ps::

    port          chSS   bud   room  pred SS  meas SS |   chFF   min   room  pred FF  meas FF
    op_cond      196.0   280   84.0    440.9    440.9 |   48.6    10   38.6     28.6     28.6
    op_credit    559.8   690  130.2    140.5    140.5 |   35.3     0   35.3     48.5     48.5
    op_data      562.1   680  117.9     40.9     40.9 |   48.1    10   38.1     23.0     23.0
    op_kind      255.7   420  164.3    267.1    267.1 |   59.2    20   39.2     35.5     35.5
    op_offset    489.3   570   80.7    168.0    168.0 |   57.0    20   37.0     36.4     36.4
    op_set       481.4   530   48.6    144.7    144.7 |   52.0    20   32.0     32.6     32.6
    op_tag       544.5   600   55.5     73.1     73.1 |   49.7    10   39.7     22.7     22.7
    op_valid     332.5   440  107.5    126.3    126.3 |   75.1    20   55.1     33.6     33.6
    op_waiter    229.7   280   50.3    409.0    409.0 |   49.8    10   39.8     22.5     22.5
    rst_n        158.2   210   51.8    485.4    485.4 |   52.6    20   32.6     36.8     36.8
    st_clear     507.5   620  112.5    137.4    137.4 |   42.3    10   32.3     25.1     25.1
    st_flags     517.5   610   92.5    195.2    195.2 |    5.0   -30   35.0     27.7     27.7
    wk_credit    390.3   460   69.7    298.4    298.4 |   61.4    20   41.4     38.5     38.5
    wk_reason    351.0   400   49.0    280.4    280.4 |   -2.8   -40   37.2     65.8     65.8
    wk_seq       345.6   420   74.4    229.4    229.4 |   -1.3   -40   38.7     63.6     63.6
    wk_valid     345.7   380   34.3    366.4    366.4 |   15.7   -20   35.7     57.6     57.6
    wk_waiter    376.1   440   63.9    216.0    216.0 |   -5.8   -40   34.2     58.2     58.2

Every port's measured slack equals that prediction to 0.1 ps. The run passed as a run of record (+0.0409 ns setup,
+0.0087 ns hold, as before the change): every port keeps at least 30 ps of room, the least 32.0 ps on ``op_set`` at FF.
