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
