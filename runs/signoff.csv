name,figure,value
fsp,bench_cycles,69380
fsp,bench_sustained_rate_pct,99.9
fsp,bench_workload_end_ns,56666.9
fsp,bench_workload_start_ns,50908.1
fsp,cell_area_um2,21201.7
fsp,core_area_um2,60277
fsp,die_area_um2,61346.6
fsp,excepted_endpoints,31243
fsp,exceptions,19
fsp,hold_slack_ns,0.004691
fsp,max_delays_ns,1.25
fsp,period_ns,1.25
fsp,power_mw,51.7055
fsp,setup_slack_ns,0.008049
fsp,synth_cells,153500
fsp,timed_endpoints,206844
fsp,wire_length_um,854315
