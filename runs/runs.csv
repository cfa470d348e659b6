run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth_first,7682e76,fwe_slice,synthesis,0.017,,,,,9663.9,21503,synth_first.rst
synth_first,7682e76,fwe_top,synthesis,0.000,,,,,3538.8,11833,synth_first.rst
