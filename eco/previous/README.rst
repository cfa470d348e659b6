Choices of the layouts before the flag store and register port mend
====================================================================

The top's layouts of releases 1.4 (850 MHz, built at 041a1d9) and 1.5 (1 GHz, built at 102f639) came from RTL whose
netlist numbered its cells differently, so the choices below named cells and nets that the present netlists no
longer have. They are kept for those layouts and are read by no make rule.

``fwe_top_eco_metal.args``
   The 850 MHz top's metal-only mapping choices, as ``flow/fwe_top/eco_metal.args`` held them at 041a1d9: the ID
   select in the decode set, the ID bits' gates in the read set and their old next-state nets ``_10596_`` and
   ``_10607_`` read through an inverter there. They run with ``make eco-metal-gds-fwe_top`` at 041a1d9.

``fwe_top_1ghz_spare_anchors.tcl``
   The 1 GHz top's decode spare set as ``flow/fwe_top/1ghz.tcl`` placed it at 102f639, by the ID decode
   (``_16926_``, ``_20059_``) and the ID bits' next-state gates (``_19993_``, ``_20004_``) of that netlist. It runs
   with ``make flow-fwe_top-final GRADE=1ghz`` at 102f639.
