op_mask channel in revision B
=============================

In revision A each slice ``op_mask`` pin drives a fixed BUFx2 whose output is open, so no path ends behind the pin
and no run had timed the top's ``op_mask`` wires. ``make channel-budgets`` skips pins without a path, so it left them
out as well. Revision B's slice reads ``op_mask`` (``kind[1]`` is ``op_kind[1]`` or a store whose eight mask bits are
not all set), and its flat design therefore times every ``op_mask`` pin through the buffer into the ingress entries'
``kind_q[1]`` registers.

We added ``make op-mask-channel`` (5370439) for this. It loads revision B's flat design at SS in func as the flat
timing check does and reads, for each copy and bit, the worst path through the pin. The channel runs from the
launching top register's clock pin to the pin's buffer in the slice, as ``make channel-budgets`` measures an input.
A second session loads the slice alone with its functional SDC and takes each bit's budget from the input external
delay of the path from its port. Every line of every path report must be read and every pin must have a path, or the
run stops with ``OPMASK FAIL``.

Runs
----

850 MHz: the layouts in the build folder carried release 1.1's SHA-256 (revision A slice 3b132b7c..., top
2a238b63..., revision B slice ``7_eco.def`` 96acc11b..., top b402da02...). From a checkout at b845b6c, sign-off runs
limited to the parasitics exported each layout's netlist and SPEF into scratch folders (``$RUNS``), with 3 threads::

    signoff run signoff/fwe_slice_eco.toml --only parasitics -j 3 --out $RUNS/fwe_slice_eco
    signoff run signoff/fwe_top_eco.toml --only parasitics -j 3 --out $RUNS/fwe_top_eco
    make op-mask-channel CHECKS_DIR=$SCRATCH/checks850eco \
        CHECK_RUN_fwe_slice=$RUNS/fwe_slice_eco CHECK_RUN_fwe_top=$RUNS/fwe_top_eco

1 GHz grade: the target's defaults, the grade's whole runs of revision B (``build/1ghz/eco/signoff``, SIGNOFF PASS
as record runs, ``grade_1ghz_signoff.rst``), whose ``layout/final.def`` equal release 1.2's ``7_eco.def`` (slice
d24233ba..., top 92e91f20...)::

    make op-mask-channel GRADE=1ghz CHECKS_DIR=$SCRATCH/checks1ghz

The same partial runs of ``fwe_slice`` and ``fwe_top`` gave the 850 MHz channel table in the integration notes
(``make channel-budgets CHECK_RUN_fwe_slice=$RUNS/fwe_slice CHECK_RUN_fwe_top=$RUNS/fwe_top``). Its longest channel
of each port, rounded to 1 ps, is the one in the table of ``grade_1ghz_trials.rst``.

Results
-------

Both reports end::

    OPMASK u_slice0 channel 123.9 to 140.4 ps (spread 16.5 ps), budget 300.0 ps
    OPMASK u_slice1 channel 168.4 to 215.0 ps (spread 46.6 ps), budget 300.0 ps
    OPMASK u_slice2 channel 137.5 to 518.2 ps (spread 380.7 ps), budget 300.0 ps
    OPMASK u_slice3 channel 142.4 to 509.3 ps (spread 366.9 ps), budget 300.0 ps
    OPMASK all copies: channel 123.9 to 518.2 ps (spread 394.3 ps), worst path slack 285.2 ps (u_slice2/op_mask[4])

    OPMASK u_slice0 channel 127.5 to 132.9 ps (spread 5.4 ps), budget 680.0 ps
    OPMASK u_slice1 channel 156.1 to 218.5 ps (spread 62.4 ps), budget 680.0 ps
    OPMASK u_slice2 channel 153.4 to 332.4 ps (spread 179.0 ps), budget 680.0 ps
    OPMASK u_slice3 channel 139.2 to 324.2 ps (spread 185.0 ps), budget 680.0 ps
    OPMASK all copies: channel 127.5 to 332.4 ps (spread 204.9 ps), worst path slack 354.6 ps (u_slice2/op_mask[7])

The longest bits, from the 32 lines of each report (ps)::

    850 MHz   copy      pin           channel    budget    room    inside     slack
              u_slice2  op_mask[4]      518.2     300.0  -218.2     229.3     285.2
              u_slice3  op_mask[4]      509.3     300.0  -209.3     231.6     292.1
              u_slice1  op_mask[7]      215.0     300.0    85.0     247.9     571.9
    1 GHz     u_slice2  op_mask[7]      332.4     680.0   347.6     180.6     354.6
              u_slice3  op_mask[7]      324.2     680.0   355.8     177.8     366.5

=============================================== =================== ===================
figure                                          850 MHz, rev. B     1 GHz, rev. B
=============================================== =================== ===================
channel, all copies and bits                    123.9 to 518.2 ps   127.5 to 332.4 ps
spread, all copies and bits                     394.3 ps            204.9 ps
slice SDC's input budget on ``op_mask``         300 ps              680 ps
least room (budget - channel)                   -218.2 ps           +347.6 ps
bits with less than the 30 ps offset as room    2 of 32             0 of 32
path inside the slice, buffer to register       at most 247.9 ps    at most 188.6 ps
worst flat setup slack through ``op_mask``      +285.2 ps           +354.6 ps
=============================================== =================== ===================

At 850 MHz bit 4 of both far slices comes over the slice's 300 ps budget, because the top drives it from
``u_distribute.op[288]`` through seven buffers and an inverter (the first cell in the slice is reached at 1073.2 ps, from
555.0 ps at the register's clock pin). The other 30 bits keep at least 85 ps of room. Flat timing holds every bit,
with 285 ps of slack at the worst, so ``op_mask`` joins the 14 ports on which the 850 MHz slice's own sign-off does
not cover its channel. In the grade every bit keeps at least 347 ps inside its 680 ps budget.

What the channel leaves the slice, with the 30 ps clock offset and the 35 ps setup uncertainty, as the plan derives
the 285 ps that the grade's ``op_data`` budget leaves (period - channel - offset - uncertainty):

=============================================== =================== ===================
                                                850 MHz (1176 ps)   1 GHz (1000 ps)
=============================================== =================== ===================
left by the longest measured channel            592.8 ps            602.6 ps
left by the slice SDC's budget (offset in it)   841 ps              285 ps
=============================================== =================== ===================

Bad input
---------

``make op-mask-channel-bad`` runs both steps on revision A's partial runs, where no ``op_mask`` pin has a path. Both
stop, and the target passes::

    make op-mask-channel-bad CHECKS_DIR=$SCRATCH/checks850 \
        CHECK_RUN_fwe_slice=$RUNS/fwe_slice CHECK_RUN_fwe_top=$RUNS/fwe_top

    OPMASK FAIL: no timed path through u_slice0/op_mask[0]
    OPMASK FAIL: no timed path from the slice's port op_mask[7] under constraints/fwe_slice_func.sdc

The path reader was also given one path of the 850 MHz report with a ``time borrowed from endpoint`` line added, in a
plain Tcl shell, and stopped on it (``OPMASK FAIL: unparsed line in a path report``).

Not done
--------

- SS in func only. Hold, the fast corner and shift were not measured on ``op_mask``.
- The 850 MHz figures come from partial runs of revision B's layouts, not from whole runs that passed sign-off.
- ``op-mask-channel-bad`` is not among the steps of ``check-bad``, so ``make signoff`` does not run it.
