name,figure,value
fsp,bench_cycles,109669
fsp,bench_sustained_rate_pct,99.9
fsp,bench_workload_end_ns,93915.6
fsp,bench_workload_start_ns,88156.9
fsp,cell_area_um2,18783.7
fsp,core_area_um2,55266.4
fsp,die_area_um2,56290.8
fsp,excepted_endpoints,29653
fsp,exceptions,22
fsp,hold_slack_ns,0.004557
fsp,max_delays_ns,1.25
fsp,period_ns,1.25
fsp,power_mw,48.8668
fsp,setup_slack_ns,0.024842
fsp,synth_cells,133077
fsp,timed_endpoints,152455
fsp,wire_length_um,724762
