name,figure,value
fwe_slice,bench_first_wake_latency_cycles,8
fwe_slice,bench_slice_wakes_per_cycle,0.5008
fwe_slice,bench_store_ops_per_cycle,1
fwe_slice,cell_area_um2,4871.34
fwe_slice,core_area_um2,21573.7
fwe_slice,die_area_um2,22212.9
fwe_slice,excepted_endpoints,0
fwe_slice,exceptions,1
fwe_slice,hold_slack_ns,0.010907
fwe_slice,period_ns,1.176
fwe_slice,power_mw,68.6304
fwe_slice,setup_slack_ns,0.078977
fwe_slice,synth_cells,24010
fwe_slice,timed_endpoints,37985
fwe_slice,wire_length_um,219664
fwe_slice_1ghz,bench_first_wake_latency_cycles,8
fwe_slice_1ghz,bench_slice_wakes_per_cycle,0.5008
fwe_slice_1ghz,bench_store_ops_per_cycle,1
fwe_slice_1ghz,cell_area_um2,4780.67
fwe_slice_1ghz,core_area_um2,21573.7
fwe_slice_1ghz,die_area_um2,22212.9
fwe_slice_1ghz,excepted_endpoints,0
fwe_slice_1ghz,exceptions,1
fwe_slice_1ghz,hold_slack_ns,0.008654
fwe_slice_1ghz,period_ns,1
fwe_slice_1ghz,power_mw,74.1955
fwe_slice_1ghz,setup_slack_ns,0.040947
fwe_slice_1ghz,synth_cells,24533
fwe_slice_1ghz,timed_endpoints,37985
fwe_slice_1ghz,wire_length_um,223122
fwe_slice_1ghz_eco,bench_first_wake_latency_cycles,8
fwe_slice_1ghz_eco,bench_slice_wakes_per_cycle,0.5008
fwe_slice_1ghz_eco,bench_store_ops_per_cycle,1
fwe_slice_1ghz_eco,cell_area_um2,4781.66
fwe_slice_1ghz_eco,core_area_um2,21573.7
fwe_slice_1ghz_eco,die_area_um2,22212.9
fwe_slice_1ghz_eco,excepted_endpoints,0
fwe_slice_1ghz_eco,exceptions,1
fwe_slice_1ghz_eco,hold_slack_ns,0.008654
fwe_slice_1ghz_eco,period_ns,1
fwe_slice_1ghz_eco,power_mw,74.1893
fwe_slice_1ghz_eco,setup_slack_ns,0.041921
fwe_slice_1ghz_eco,synth_cells,24487
fwe_slice_1ghz_eco,timed_endpoints,37985
fwe_slice_1ghz_eco,wire_length_um,223315
fwe_slice_1ghz_eco_metal,bench_first_wake_latency_cycles,8
fwe_slice_1ghz_eco_metal,bench_slice_wakes_per_cycle,0.5008
fwe_slice_1ghz_eco_metal,bench_store_ops_per_cycle,1
fwe_slice_1ghz_eco_metal,cell_area_um2,4780.67
fwe_slice_1ghz_eco_metal,core_area_um2,21573.7
fwe_slice_1ghz_eco_metal,die_area_um2,22212.9
fwe_slice_1ghz_eco_metal,excepted_endpoints,0
fwe_slice_1ghz_eco_metal,exceptions,1
fwe_slice_1ghz_eco_metal,hold_slack_ns,0.008654
fwe_slice_1ghz_eco_metal,period_ns,1
fwe_slice_1ghz_eco_metal,power_mw,74.19
fwe_slice_1ghz_eco_metal,setup_slack_ns,0.040946
fwe_slice_1ghz_eco_metal,synth_cells,24487
fwe_slice_1ghz_eco_metal,timed_endpoints,37985
fwe_slice_1ghz_eco_metal,wire_length_um,223865
fwe_slice_eco,bench_first_wake_latency_cycles,8
fwe_slice_eco,bench_slice_wakes_per_cycle,0.5008
fwe_slice_eco,bench_store_ops_per_cycle,1
fwe_slice_eco,cell_area_um2,4871.73
fwe_slice_eco,core_area_um2,21573.7
fwe_slice_eco,die_area_um2,22212.9
fwe_slice_eco,excepted_endpoints,0
fwe_slice_eco,exceptions,1
fwe_slice_eco,hold_slack_ns,0.010907
fwe_slice_eco,period_ns,1.176
fwe_slice_eco,power_mw,68.6225
fwe_slice_eco,setup_slack_ns,0.079555
fwe_slice_eco,synth_cells,24090
fwe_slice_eco,timed_endpoints,37985
fwe_slice_eco,wire_length_um,219891
fwe_slice_eco_metal,bench_first_wake_latency_cycles,8
fwe_slice_eco_metal,bench_slice_wakes_per_cycle,0.5008
fwe_slice_eco_metal,bench_store_ops_per_cycle,1
fwe_slice_eco_metal,cell_area_um2,4871.34
fwe_slice_eco_metal,core_area_um2,21573.7
fwe_slice_eco_metal,die_area_um2,22212.9
fwe_slice_eco_metal,excepted_endpoints,0
fwe_slice_eco_metal,exceptions,1
fwe_slice_eco_metal,hold_slack_ns,0.010906
fwe_slice_eco_metal,period_ns,1.176
fwe_slice_eco_metal,power_mw,68.624
fwe_slice_eco_metal,setup_slack_ns,0.08073
fwe_slice_eco_metal,synth_cells,24090
fwe_slice_eco_metal,timed_endpoints,37985
fwe_slice_eco_metal,wire_length_um,220688
fwe_top,bench_first_wake_latency_cycles,8
fwe_top,bench_slice_wakes_per_cycle,0.5008
fwe_top,bench_store_ops_per_cycle,1
fwe_top,cell_area_um2,2747.7
fwe_top,core_area_um2,148497
fwe_top,die_area_um2,150201
fwe_top,excepted_endpoints,1717
fwe_top,exceptions,14
fwe_top,hold_slack_ns,0.021547
fwe_top,max_delays_ns,11.176
fwe_top,period_ns,1.176
fwe_top,power_mw,306.566
fwe_top,setup_slack_ns,0.035672
fwe_top,synth_cells,13410
fwe_top,timed_endpoints,20322
fwe_top,wire_length_um,263844
fwe_top_1ghz,bench_first_wake_latency_cycles,8
fwe_top_1ghz,bench_slice_wakes_per_cycle,0.5008
fwe_top_1ghz,bench_store_ops_per_cycle,1
fwe_top_1ghz,cell_area_um2,2735.81
fwe_top_1ghz,core_area_um2,148497
fwe_top_1ghz,die_area_um2,150201
fwe_top_1ghz,excepted_endpoints,1749
fwe_top_1ghz,exceptions,15
fwe_top_1ghz,hold_slack_ns,0.017941
fwe_top_1ghz,max_delays_ns,11.47
fwe_top_1ghz,period_ns,1
fwe_top_1ghz,power_mw,333.022
fwe_top_1ghz,setup_slack_ns,0.049958
fwe_top_1ghz,synth_cells,13474
fwe_top_1ghz,timed_endpoints,20354
fwe_top_1ghz,wire_length_um,268404
fwe_top_1ghz_eco,bench_first_wake_latency_cycles,8
fwe_top_1ghz_eco,bench_slice_wakes_per_cycle,0.5008
fwe_top_1ghz_eco,bench_store_ops_per_cycle,1
fwe_top_1ghz_eco,cell_area_um2,2736.01
fwe_top_1ghz_eco,core_area_um2,148497
fwe_top_1ghz_eco,die_area_um2,150201
fwe_top_1ghz_eco,excepted_endpoints,1749
fwe_top_1ghz_eco,exceptions,15
fwe_top_1ghz_eco,hold_slack_ns,0.017941
fwe_top_1ghz_eco,max_delays_ns,11.47
fwe_top_1ghz_eco,period_ns,1
fwe_top_1ghz_eco,power_mw,333.022
fwe_top_1ghz_eco,setup_slack_ns,0.049958
fwe_top_1ghz_eco,synth_cells,13477
fwe_top_1ghz_eco,timed_endpoints,20386
fwe_top_1ghz_eco,wire_length_um,268438
fwe_top_1ghz_eco_metal,bench_first_wake_latency_cycles,8
fwe_top_1ghz_eco_metal,bench_slice_wakes_per_cycle,0.5008
fwe_top_1ghz_eco_metal,bench_store_ops_per_cycle,1
fwe_top_1ghz_eco_metal,cell_area_um2,2735.81
fwe_top_1ghz_eco_metal,core_area_um2,148497
fwe_top_1ghz_eco_metal,die_area_um2,150201
fwe_top_1ghz_eco_metal,excepted_endpoints,1749
fwe_top_1ghz_eco_metal,exceptions,15
fwe_top_1ghz_eco_metal,hold_slack_ns,0.017941
fwe_top_1ghz_eco_metal,max_delays_ns,11.47
fwe_top_1ghz_eco_metal,period_ns,1
fwe_top_1ghz_eco_metal,power_mw,333.022
fwe_top_1ghz_eco_metal,setup_slack_ns,0.049958
fwe_top_1ghz_eco_metal,synth_cells,13477
fwe_top_1ghz_eco_metal,timed_endpoints,20386
fwe_top_1ghz_eco_metal,wire_length_um,268424
fwe_top_eco,bench_first_wake_latency_cycles,8
fwe_top_eco,bench_slice_wakes_per_cycle,0.5008
fwe_top_eco,bench_store_ops_per_cycle,1
fwe_top_eco,cell_area_um2,2748.05
fwe_top_eco,core_area_um2,148497
fwe_top_eco,die_area_um2,150201
fwe_top_eco,excepted_endpoints,1717
fwe_top_eco,exceptions,14
fwe_top_eco,hold_slack_ns,0.021662
fwe_top_eco,max_delays_ns,11.176
fwe_top_eco,period_ns,1.176
fwe_top_eco,power_mw,306.572
fwe_top_eco,setup_slack_ns,0.035672
fwe_top_eco,synth_cells,13405
fwe_top_eco,timed_endpoints,20386
fwe_top_eco,wire_length_um,263936
fwe_top_eco_metal,bench_first_wake_latency_cycles,8
fwe_top_eco_metal,bench_slice_wakes_per_cycle,0.5008
fwe_top_eco_metal,bench_store_ops_per_cycle,1
fwe_top_eco_metal,cell_area_um2,2747.7
fwe_top_eco_metal,core_area_um2,148497
fwe_top_eco_metal,die_area_um2,150201
fwe_top_eco_metal,excepted_endpoints,1717
fwe_top_eco_metal,exceptions,14
fwe_top_eco_metal,hold_slack_ns,0.02165
fwe_top_eco_metal,max_delays_ns,11.176
fwe_top_eco_metal,period_ns,1.176
fwe_top_eco_metal,power_mw,306.972
fwe_top_eco_metal,setup_slack_ns,0.035514
fwe_top_eco_metal,synth_cells,13405
fwe_top_eco_metal,timed_endpoints,20386
fwe_top_eco_metal,wire_length_um,263948
