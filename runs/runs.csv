run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth_first,7682e76,fwe_slice,synthesis,0.017,,,,,9663.9,21503,synth_first.rst
synth_first,7682e76,fwe_top,synthesis,0.000,,,,,3538.8,11833,synth_first.rst
layout_slice_first,aea04ab,fwe_slice,placement,0.077,0.000,,,,11107.0,27478,layout_slice_first.rst
layout_slice_first,aea04ab,fwe_slice,clock tree,0.070,0.000,0.006,,,11433.4,30060,layout_slice_first.rst
layout_slice_first,aea04ab,fwe_slice,global route,0.056,0.000,0.005,1,,11501.8,30865,layout_slice_first.rst
layout_slice_first,aea04ab,fwe_slice,detailed route,0.089,0.000,0.004,,0,11501.8,30865,layout_slice_first.rst
layout_top_first,aea04ab,fwe_top,placement,0.097,0.000,,,,92945.4,14824,layout_top_first.rst
layout_top_first,aea04ab,fwe_top,clock tree,0.047,0.000,0.005,,,92990.0,15036,layout_top_first.rst
layout_top_first,aea04ab,fwe_top,global route,0.097,0.000,0.012,6,,93141.9,16710,layout_top_first.rst
layout_top_first,aea04ab,fwe_top,detailed route,0.111,0.000,0.007,,0,93141.9,16710,layout_top_first.rst
synth_depth16,d58d0de,fwe_slice,synthesis,0.002,,,,,10088.0,23949,synth_depth16.rst
synth_depth16,d58d0de,fwe_top,synthesis,0.005,,,,,3528.1,11850,synth_depth16.rst
layout_slice_first,b035a47,fwe_slice,final,0.089,0.000,0.004,,0,11501.8,30865,layout_slice_first.rst
layout_top_first,b035a47,fwe_top,detailed route,0.019,0.000,0.002,,0,93257.0,18422,layout_top_first.rst
layout_top_first,b035a47,fwe_top,final,0.019,0.000,0.002,,0,93257.0,18422,layout_top_first.rst
signoff_slice_1,a4c58d4,fwe_slice,signoff,0.101,,0.006,,0,11501.8,30865,signoff_slice_1.rst
layout_slice_signoff,f46bc91,fwe_slice,placement,0.082,0.000,,,,11087.7,27404,signoff_slice_2.rst
layout_slice_signoff,f46bc91,fwe_slice,clock tree,0.054,0.000,0.002,,,11402.8,30168,signoff_slice_2.rst
layout_slice_signoff,f46bc91,fwe_slice,global route,0.061,0.000,0.007,4,,11473.2,31065,signoff_slice_2.rst
layout_slice_signoff,f46bc91,fwe_slice,detailed route,0.080,0.000,0.006,,0,11473.2,31065,signoff_slice_2.rst
layout_slice_signoff,f46bc91,fwe_slice,final,0.080,0.000,0.006,,0,11473.2,31065,signoff_slice_2.rst
signoff_slice_2,f46bc91,fwe_slice,signoff,0.094,,0.005,,0,11473.2,31065,signoff_slice_2.rst
signoff_slice_3,3106a0e,fwe_slice,signoff,0.094,,0.005,,0,11473.2,31065,signoff_slice_3.rst
layout_slice_signoff,3401450,fwe_slice,placement,0.075,0.000,,,,11078.1,27332,signoff_slice_4.rst
layout_slice_signoff,3401450,fwe_slice,clock tree,0.045,0.000,0.005,,,11390.8,29670,signoff_slice_4.rst
layout_slice_signoff,3401450,fwe_slice,global route,0.063,0.000,0.006,6,,11485.0,30515,signoff_slice_4.rst
layout_slice_signoff,3401450,fwe_slice,detailed route,0.082,0.000,0.005,,0,11485.0,30515,signoff_slice_4.rst
layout_slice_signoff,3401450,fwe_slice,final,0.082,0.000,0.005,,0,11485.0,30515,signoff_slice_4.rst
signoff_slice_4,3401450,fwe_slice,signoff,0.095,,0.005,,0,11485.0,30515,signoff_slice_4.rst
signoff_top_1,bc61c3c,fwe_top,signoff,0.091,,0.009,,12,93142.6,17129,signoff_top_1.rst
signoff_top_2,3401450,fwe_top,signoff,0.059,,0.007,,0,93184.3,17756,signoff_top_2.rst
eco_b,3a903eb,fwe_slice,eco,0.082,0.000,0.005,,0,11487.5,30541,eco_b.rst
eco_b,3a903eb,fwe_top,eco,0.050,0.000,0.009,,0,93206.3,17968,eco_b.rst
layout_top_signoff,7d44e42,fwe_top,placement,0.063,0.000,,,,92988.4,15526,signoff_top_3.rst
layout_top_signoff,7d44e42,fwe_top,clock tree,0.031,0.000,0.006,,,93062.6,16000,signoff_top_3.rst
layout_top_signoff,7d44e42,fwe_top,global route,0.027,0.000,0.009,13,,93196.2,17885,signoff_top_3.rst
layout_top_signoff,7d44e42,fwe_top,detailed route,0.050,0.000,0.009,,0,93196.2,17885,signoff_top_3.rst
layout_top_signoff,7d44e42,fwe_top,final,0.050,0.000,0.009,,0,93196.2,17885,signoff_top_3.rst
signoff_top_3,7d44e42,fwe_top,signoff,0.049,,0.006,,0,93196.2,17885,signoff_top_3.rst
layout_slice_signoff,13ac676,fwe_slice,placement,0.103,0.000,,,,11133.3,28038,signoff_slice_5.rst
layout_slice_signoff,13ac676,fwe_slice,clock tree,0.075,0.000,0.010,,,11453.7,31008,signoff_slice_5.rst
layout_slice_signoff,13ac676,fwe_slice,global route,0.068,0.000,0.010,8,,11548.5,32091,signoff_slice_5.rst
layout_slice_signoff,13ac676,fwe_slice,detailed route,0.089,0.000,0.013,,0,11609.8,33283,signoff_slice_5.rst
layout_slice_signoff,13ac676,fwe_slice,final,0.089,0.000,0.013,,0,11609.8,33283,signoff_slice_5.rst
signoff_slice_5,13ac676,fwe_slice,signoff,0.101,,0.012,,0,11609.8,33283,signoff_slice_5.rst
eco_b2,916279a,fwe_slice,eco,0.089,0.000,0.013,,0,11610.4,33290,eco_b2.rst
signoff_eco_b2_slice,916279a,fwe_slice,signoff,0.101,,0.012,,0,11610.4,33290,eco_b2.rst
eco_b2,d18a6ba,fwe_top,eco,0.137,0.000,0.022,,0,93266.1,18932,eco_b2.rst
layout_top_signoff_4,0a40c6d,fwe_top,placement,0.119,0.000,,,,93000.8,15703,signoff_top_4.rst
layout_top_signoff_4,0a40c6d,fwe_top,clock tree,0.076,0.000,0.020,,,93106.2,16790,signoff_top_4.rst
layout_top_signoff_4,0a40c6d,fwe_top,global route,0.109,0.000,0.020,6,,93219.8,18085,signoff_top_4.rst
layout_top_signoff_4,0a40c6d,fwe_top,detailed route,0.137,0.000,0.022,,0,93265.5,18928,signoff_top_4.rst
layout_top_signoff_4,0a40c6d,fwe_top,final,0.137,0.000,0.022,,0,93265.5,18928,signoff_top_4.rst
signoff_top_4,0a40c6d,fwe_top,signoff,0.137,,0.022,,0,93265.6,18928,signoff_top_4.rst
signoff_eco_b2_top,d18a6ba,fwe_top,signoff,0.138,,0.022,,0,93266.1,18932,eco_b2.rst
make_signoff_1,2adfd8c,fwe_slice,signoff,0.101,,0.012,,0,11609.8,33283,make_signoff_1.rst
make_signoff_1,2adfd8c,fwe_top,signoff,0.137,,0.022,,0,93265.6,18928,make_signoff_1.rst
make_signoff_1,2adfd8c,fwe_slice_eco,signoff,0.101,,0.012,,0,11610.4,33290,make_signoff_1.rst
make_signoff_1,2adfd8c,fwe_top_eco,signoff,0.138,,0.022,,0,93266.1,18932,make_signoff_1.rst
scan_enable_1,6505d1f,fwe_slice,final,0.103,0.000,0.012,,0,11665.6,33490,scan_enable.rst
scan_enable_1,6505d1f,fwe_top,final,-1.304,-9.054,0.023,,0,93258.8,18775,scan_enable.rst
scan_enable_2,9df6c61,fwe_slice,final,0.091,0.000,0.011,,0,11612.8,32850,scan_enable.rst
scan_enable_2,9df6c61,fwe_slice,partial signoff,0.106,,0.011,,,11612.8,32850,scan_enable.rst
scan_enable_2,9df6c61,fwe_top,final,0.113,0.000,0.023,,0,93269.7,18746,scan_enable.rst
scan_enable_2,9df6c61,fwe_top,partial signoff,0.112,,0.022,,,93269.7,18746,scan_enable.rst
make_signoff_2,04b784b,fwe_slice,signoff,0.106,,0.011,,0,11612.8,32850,make_signoff_2.rst
make_signoff_2,04b784b,fwe_top,signoff,0.112,,0.022,,0,93269.7,18746,make_signoff_2.rst
make_signoff_2,04b784b,fwe_slice_eco,signoff,0.106,,0.011,,0,11613.2,32855,make_signoff_2.rst
make_signoff_2,04b784b,fwe_top_eco,signoff,0.112,,0.022,,0,93270.1,18750,make_signoff_2.rst
release_1_1_checks,04b784b,fwe_slice,partial signoff,,,,,0,11612.8,32850,release_1_1_checks.rst
release_1_1_checks,04b784b,fwe_top,partial signoff,,,,,0,93269.7,18746,release_1_1_checks.rst
grade_1ghz_trials,92d2604,fwe_slice,partial signoff,0.041,,0.009,,,11522.2,31829,grade_1ghz_trials.rst
grade_1ghz_trials,92d2604,fwe_top,partial signoff,0.046,,0.015,,,93209.9,17922,grade_1ghz_trials.rst
grade_1ghz_signoff,f842cc6,fwe_slice_1ghz,signoff,0.041,,0.009,,0,11522.2,31829,grade_1ghz_signoff.rst
grade_1ghz_signoff,f842cc6,fwe_top_1ghz,signoff,0.046,,0.015,,0,93209.9,17922,grade_1ghz_signoff.rst
grade_1ghz_signoff,f842cc6,fwe_slice_1ghz_eco,signoff,0.037,,0.009,,0,11523.2,31840,grade_1ghz_signoff.rst
grade_1ghz_signoff,f842cc6,fwe_top_1ghz_eco,signoff,0.046,,0.015,,0,93210.4,17927,grade_1ghz_signoff.rst
make_signoff_grade,e129fbe,fwe_slice_1ghz,signoff,0.041,,0.009,,0,11522.2,31829,make_signoff_grade.rst
make_signoff_grade,e129fbe,fwe_top_1ghz,signoff,0.046,,0.015,,0,93209.9,17922,make_signoff_grade.rst
make_signoff_grade,e129fbe,fwe_slice_1ghz_eco,signoff,0.037,,0.009,,0,11523.2,31840,make_signoff_grade.rst
make_signoff_grade,e129fbe,fwe_top_1ghz_eco,signoff,0.046,,0.015,,0,93210.4,17927,make_signoff_grade.rst
drc_windows_noseed,04b784b,fwe_slice,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed2,04b784b,fwe_slice,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed3,04b784b,fwe_slice,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed4,04b784b,fwe_slice,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed5,04b784b,fwe_slice,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed6,04b784b,fwe_slice,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed7,04b784b,fwe_slice,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed8,04b784b,fwe_slice,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_noseed,04b784b,fwe_top,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed2,04b784b,fwe_top,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed3,04b784b,fwe_top,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_noseed,e129fbe,fwe_slice_1ghz,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed2,e129fbe,fwe_slice_1ghz,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed3,e129fbe,fwe_slice_1ghz,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed4,e129fbe,fwe_slice_1ghz,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed5,e129fbe,fwe_slice_1ghz,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_noseed,e129fbe,fwe_top_1ghz,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed2,e129fbe,fwe_top_1ghz,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_seed3,e129fbe,fwe_top_1ghz,partial signoff,,,,,0,,,drc_windows.rst
eco_metal,8fc1f9d,fwe_slice_eco_metal,signoff,0.106,,0.011,,0,11612.8,32850,eco_metal.rst
eco_metal,8fc1f9d,fwe_top,signoff,0.112,,0.022,,0,93268.2,18874,eco_metal.rst
eco_metal,8fc1f9d,fwe_top_eco_metal,signoff,0.100,,0.022,,0,93268.2,18874,eco_metal.rst
make_signoff_3,c05bc89,fwe_slice,signoff,0.106,,0.011,,0,11612.8,32850,make_signoff_3.rst
make_signoff_3,c05bc89,fwe_top,signoff,0.112,,0.022,,0,93268.2,18874,make_signoff_3.rst
make_signoff_3,c05bc89,fwe_slice_eco,signoff,0.106,,0.011,,0,11613.2,32855,make_signoff_3.rst
make_signoff_3,c05bc89,fwe_top_eco,signoff,0.112,,0.022,,0,93268.6,18879,make_signoff_3.rst
make_signoff_3,c05bc89,fwe_slice_eco_metal,signoff,0.106,,0.011,,0,11612.8,32850,make_signoff_3.rst
make_signoff_3,c05bc89,fwe_top_eco_metal,signoff,0.100,,0.022,,0,93268.2,18874,make_signoff_3.rst
eco_metal_grade,1c14203,fwe_top_1ghz,final,0.042,0.000,0.020,,0,93233.3,18144,eco_metal_grade.rst
eco_metal_grade,1c14203,fwe_top_1ghz,partial signoff,0.051,,0.017,,,,,eco_metal_grade.rst
eco_metal_grade,1c14203,fwe_top_1ghz_eco,eco,0.042,0.000,0.020,,0,93233.4,18145,eco_metal_grade.rst
eco_metal_grade,cc4e3af,fwe_top_1ghz_eco_metal,metal,0.042,0.000,0.020,,0,93233.3,18144,eco_metal_grade.rst
channels_1_4,bee2d19,fwe_slice,signoff,0.106,,0.011,,0,11612.8,32850,channels_1_4.rst
channels_1_4,bee2d19,fwe_slice_eco,signoff,0.106,,0.011,,0,11613.2,32855,channels_1_4.rst
eco_metal_grade_slice_1,1d505e6,fwe_slice_1ghz_eco_metal,eco,-0.028,-0.106,0.010,,0,11522.2,31829,eco_metal_grade_slice.rst
eco_metal_grade_slice_2,710692f,fwe_slice_1ghz_eco_metal,eco,0.040,0.000,0.010,,0,11522.2,31829,eco_metal_grade_slice.rst
eco_metal_grade_slice,710692f,fwe_slice_1ghz_eco_metal,signoff,0.041,,0.009,,0,11522.2,31829,eco_metal_grade_slice.rst
channels_1_4,bee2d19,fwe_slice_eco_metal,signoff,0.106,,0.011,,0,11612.8,32850,channels_1_4.rst
channels_1_4,bee2d19,fwe_slice_1ghz,signoff,0.041,,0.009,,0,11522.2,31829,channels_1_4.rst
channels_1_4,bee2d19,fwe_slice_1ghz_eco,signoff,0.042,,0.009,,0,11523.2,31840,channels_1_4.rst
drc_windows_r13_seed2,c05bc89,fwe_top,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_r13_seed3,c05bc89,fwe_top,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed10,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed11,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed12,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed13,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed14,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed15,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed16,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed17,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed18,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed19,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed20,c05bc89,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
grade_record_1_4,b18893d,fwe_slice_1ghz,signoff,0.041,,0.009,,0,,,grade_record_1_4.rst
grade_record_1_4,b18893d,fwe_top_1ghz,signoff,0.051,,0.017,,0,,,grade_record_1_4.rst
grade_record_1_4,b18893d,fwe_slice_1ghz_eco,signoff,0.042,,0.009,,0,,,grade_record_1_4.rst
grade_record_1_4,b18893d,fwe_top_1ghz_eco,signoff,0.051,,0.017,,0,,,grade_record_1_4.rst
grade_record_1_4,6e5d58e,fwe_slice_1ghz_eco_metal,signoff,0.041,,0.009,,0,,,grade_record_1_4.rst
grade_record_1_4,6e5d58e,fwe_top_1ghz_eco_metal,signoff,0.051,,0.017,,0,,,grade_record_1_4.rst
drc_windows_grade_metal_seed2,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed3,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed4,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed5,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed6,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed7,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed8,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed9,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed10,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed11,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed12,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed13,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed14,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed15,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed16,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed17,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed18,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed19,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed20,041a1d9,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
make_signoff_4,041a1d9,fwe_slice,signoff,0.106,,0.011,,0,11612.8,32850,make_signoff_4.rst
make_signoff_4,041a1d9,fwe_top,signoff,0.112,,0.022,,0,93268.2,18874,make_signoff_4.rst
make_signoff_4,041a1d9,fwe_slice_eco,signoff,0.106,,0.011,,0,11613.2,32855,make_signoff_4.rst
make_signoff_4,041a1d9,fwe_top_eco,signoff,0.112,,0.022,,0,93268.6,18879,make_signoff_4.rst
make_signoff_4,041a1d9,fwe_slice_eco_metal,signoff,0.106,,0.011,,0,11612.8,32850,make_signoff_4.rst
make_signoff_4,041a1d9,fwe_top_eco_metal,signoff,0.100,,0.022,,0,93268.2,18874,make_signoff_4.rst
drc_windows_grade_r14_seed2,5b229e4,fwe_top_1ghz,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_r14_seed3,5b229e4,fwe_top_1ghz,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed21,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed22,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed23,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed24,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed25,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed26,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed27,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed28,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed29,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed30,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed31,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed32,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed33,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_metal_seed34,95dad56,fwe_slice_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
make_signoff_grade_4,95dad56,fwe_slice_1ghz,signoff,0.041,,0.009,,0,11522.2,31829,make_signoff_grade_4.rst
make_signoff_grade_4,95dad56,fwe_top_1ghz,signoff,0.051,,0.017,,0,93233.2,18144,make_signoff_grade_4.rst
make_signoff_grade_4,95dad56,fwe_slice_1ghz_eco,signoff,0.042,,0.009,,0,11523.2,31840,make_signoff_grade_4.rst
make_signoff_grade_4,95dad56,fwe_top_1ghz_eco,signoff,0.051,,0.017,,0,93233.4,18145,make_signoff_grade_4.rst
make_signoff_grade_4,95dad56,fwe_slice_1ghz_eco_metal,signoff,0.041,,0.009,,0,11522.2,31829,make_signoff_grade_4.rst
make_signoff_grade_4,95dad56,fwe_top_1ghz_eco_metal,signoff,0.051,,0.017,,0,93233.2,18144,make_signoff_grade_4.rst
drc_windows_grade_metal_seed21,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed22,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed23,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed24,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed25,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed26,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed27,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed28,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed29,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed30,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed31,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed32,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed33,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed34,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed35,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed36,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed37,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed38,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed39,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed40,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed41,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed42,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed43,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed44,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed45,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed46,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed47,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed48,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed49,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed50,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed51,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed52,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed53,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed54,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed55,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed56,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed57,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed58,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed59,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed60,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed61,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed62,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed63,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed64,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed65,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed66,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed67,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed68,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed69,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed70,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed71,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed72,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed73,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed74,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed75,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed76,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed77,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed78,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed79,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed80,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed81,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed82,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed83,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
drc_windows_grade_metal_seed84,95dad56,fwe_slice_1ghz_eco_metal,partial signoff,,,,,0,,,drc_windows.rst
grade_budgets_1_5,102f639,fwe_slice_1ghz,signoff,0.041,,0.009,,0,11522.2,31829,grade_budgets_1_5.rst
grade_budgets_1_5,102f639,fwe_slice_1ghz_eco,signoff,0.042,,0.009,,0,11523.2,31840,grade_budgets_1_5.rst
grade_budgets_1_5,102f639,fwe_slice_1ghz_eco_metal,signoff,0.041,,0.009,,0,11522.2,31829,grade_budgets_1_5.rst
make_signoff_grade_5,102f639,fwe_slice_1ghz,signoff,0.041,,0.009,,0,11522.2,31829,make_signoff_grade_5.rst
make_signoff_grade_5,102f639,fwe_top_1ghz,signoff,0.051,,0.017,,0,93233.2,18144,make_signoff_grade_5.rst
make_signoff_grade_5,102f639,fwe_slice_1ghz_eco,signoff,0.042,,0.009,,0,11523.2,31840,make_signoff_grade_5.rst
make_signoff_grade_5,102f639,fwe_top_1ghz_eco,signoff,0.051,,0.017,,0,93233.4,18145,make_signoff_grade_5.rst
make_signoff_grade_5,102f639,fwe_slice_1ghz_eco_metal,signoff,0.041,,0.009,,0,11522.2,31829,make_signoff_grade_5.rst
make_signoff_grade_5,102f639,fwe_top_1ghz_eco_metal,signoff,0.051,,0.017,,0,93233.2,18144,make_signoff_grade_5.rst
layout_mend,685be61,fwe_top,final,0.043,,0.023,,,93565.7,20884,layout_mend.rst
layout_mend,6061c7d,fwe_top_1ghz,final,0.044,,0.020,,,93493.2,19682,layout_mend.rst
layout_mend,7084c80,fwe_top_1ghz,final,0.042,,0.020,,,93553.8,20044,layout_mend.rst
signoff_mend,685be61,fwe_slice,signoff,0.106,,0.011,,0,11612.8,32850,signoff_mend.rst
signoff_mend,6061c7d,fwe_slice_1ghz,signoff,0.041,,0.009,,0,11522.2,31829,signoff_mend.rst
signoff_mend,685be61,fwe_top,signoff (record failed),0.036,,0.022,,0,93565.7,20884,signoff_mend.rst
signoff_mend,685be61,fwe_slice_eco,signoff,0.106,,0.011,,0,11613.2,32855,signoff_mend.rst
signoff_mend,6061c7d,fwe_top_1ghz,signoff (electrical failed),,,,,0,93493.2,19682,signoff_mend.rst
signoff_mend,685be61,fwe_top,signoff,0.036,,0.022,,0,93565.7,20884,signoff_mend.rst
signoff_mend,7084c80,fwe_slice,signoff (record failed),0.079,,0.011,,0,11612.8,32850,signoff_mend.rst
signoff_mend,7084c80,fwe_top_1ghz,signoff,0.050,,0.018,,0,93553.8,20044,signoff_mend.rst
signoff_mend,7084c80,fwe_slice,signoff,0.079,,0.011,,0,11612.8,32850,signoff_mend.rst
signoff_mend,d41cc15,fwe_slice_1ghz,signoff,0.041,,0.009,,0,11522.2,31829,signoff_mend.rst
signoff_mend,7084c80,fwe_slice_eco,signoff,0.080,,0.011,,0,11613.2,32855,signoff_mend.rst
signoff_mend,d41cc15,fwe_slice_1ghz_eco,signoff,0.042,,0.009,,0,11523.2,31840,signoff_mend.rst
signoff_mend,2fa1d5e,fwe_top_eco,signoff,0.036,,0.022,,0,93566.0,20888,signoff_mend.rst
signoff_mend,2fa1d5e,fwe_slice_eco_metal,signoff,0.081,,0.011,,0,11612.8,32850,signoff_mend.rst
signoff_mend,2fa1d5e,fwe_top_1ghz_eco,signoff,0.050,,0.018,,0,93554.0,20046,signoff_mend.rst
signoff_mend,2fa1d5e,fwe_slice_1ghz_eco_metal,signoff,0.041,,0.009,,0,11522.2,31829,signoff_mend.rst
signoff_mend,2fa1d5e,fwe_top_eco_metal,signoff,0.036,,0.022,,0,93565.7,20884,signoff_mend.rst
drc_windows_mend_seed2,2fa1d5e,fwe_top,partial signoff,,,,,0,,,drc_windows.rst
signoff_mend,2fa1d5e,fwe_top_1ghz_eco_metal,signoff,0.050,,0.018,,0,93553.8,20044,signoff_mend.rst
