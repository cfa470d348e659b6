Third whole sign-off run of the slice
=====================================

Commit 4306c85 dropped the free map's assertion process that the second run (``signoff_slice_2.rst``) could not
elaborate. We synthesized the slice again at 3106a0e. The netlist came out the same as at f46bc91, so the content
stamps of the layout flow left the routed slice of the second run in place, with the views for the top that had
been written from its final stage.

``signoff run signoff/fwe_slice.toml --record`` (``build/signoff/fwe_slice``, 13 minutes) ended in SIGNOFF PASS
with 27 checks passed and the rest not applicable. The run wrote the slice's rows of ``runs/signoff.csv``.

.. image:: img/fwe_slice_signoff.png
   :width: 320

The picture shows the signed-off slice after detailed routing, with the ports on the west edge (red).

============================== ================
figure                         sign-off
============================== ================
setup WNS (func and shift)     +0.094 ns
hold WNS                       +0.005 ns
synthesized cells              24,143
placed cells                   31,065
cell area                      4,731.7 um2
core area                      21,573.7 um2
wire length                    217.8 mm
power (typical, workload)      68.5 mW
first wake latency             8 cycles
store ops per cycle            1.0
slice wakes per cycle          0.50
============================== ================

The mutant check caught its mutants at both bars (2 of 2 items), coverage passed its 3 items, and the gate-level
runs passed on the synthesized and the final netlist from all four starts.

Not checked
-----------

- The SRAMs have typical views only, so every path through them is an estimate at SS and FF.
- DRC ran on 45 of the die's 225 windows, as the command chooses them.
- Flat timing of the slice inside the top is an own check of ``make signoff`` and is not part of this run.
