name,figure,value
ulrx,bench_cycles,75566
ulrx,bench_out_msps,983.23
ulrx,bench_turnaround_cycles,16
ulrx,cell_area_um2,12782.5
ulrx,core_area_um2,39712.7
ulrx,die_area_um2,41500.5
ulrx,excepted_endpoints,284
ulrx,exceptions,21
ulrx,hold_slack_ns,0.012949
ulrx,max_delays_ns,3.423
ulrx,period_ns,0.941
ulrx,power_mw,148.989
ulrx,setup_slack_ns,0.027465
ulrx,synth_cells,74568
ulrx,timed_endpoints,65586
ulrx,wire_length_um,504572
ulrx_eco,bench_cycles,75566
ulrx_eco,bench_out_msps,983.23
ulrx_eco,bench_turnaround_cycles,16
ulrx_eco,cell_area_um2,12814.8
ulrx_eco,core_area_um2,39712.7
ulrx_eco,die_area_um2,41500.5
ulrx_eco,excepted_endpoints,284
ulrx_eco,exceptions,21
ulrx_eco,hold_slack_ns,0.01317
ulrx_eco,max_delays_ns,3.423
ulrx_eco,period_ns,0.941
ulrx_eco,power_mw,149.025
ulrx_eco,setup_slack_ns,0.027446
ulrx_eco,synth_cells,74537
ulrx_eco,timed_endpoints,65618
ulrx_eco,wire_length_um,509813
