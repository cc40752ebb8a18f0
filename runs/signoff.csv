name,figure,value
ulrx,bench_cycles,75679
ulrx,bench_out_msps,983.23
ulrx,bench_turnaround_cycles,16
ulrx,cell_area_um2,12669.84504
ulrx,core_area_um2,39911.40864
ulrx,die_area_um2,41699.26656
ulrx,excepted_endpoints,292
ulrx,exceptions,21
ulrx,hold_slack_ns,0.009093
ulrx,max_delays_ns,3.423
ulrx,period_ns,0.941
ulrx,power_mw,87.356013
ulrx,setup_slack_ns,0.010328
ulrx,synth_cells,70375
ulrx,timed_endpoints,72686
ulrx,wire_length_um,503063.143
ulrx10,bench_cycles,75480
ulrx10,bench_first_beat_meetings,12
ulrx10,bench_out_msps,1229.03
ulrx10,bench_turnaround_cycles,16
ulrx10,cell_area_um2,16773.83802
ulrx10,core_area_um2,51348.66048
ulrx10,die_area_um2,53379.1296
ulrx10,excepted_endpoints,292
ulrx10,exceptions,21
ulrx10,hold_slack_ns,0.010574
ulrx10,max_delays_ns,3.423
ulrx10,period_ns,0.941
ulrx10,power_mw,107.23399
ulrx10,setup_slack_ns,0.014406
ulrx10,synth_cells,93793
ulrx10,timed_endpoints,94670
ulrx10,wire_length_um,691426.138
