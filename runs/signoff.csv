name,figure,value
fsp,bench_cycles,69380
fsp,bench_sustained_rate_pct,99.9
fsp,bench_workload_end_ns,56666.9
fsp,bench_workload_start_ns,50908.1
fsp,cell_area_um2,21375.9
fsp,core_area_um2,60071.5
fsp,die_area_um2,61139.3
fsp,excepted_endpoints,29967
fsp,exceptions,21
fsp,hold_slack_ns,0.001035
fsp,max_delays_ns,1.25
fsp,period_ns,1.25
fsp,power_mw,51.3916
fsp,setup_slack_ns,0.103043
fsp,synth_cells,153657
fsp,timed_endpoints,164376
fsp,wire_length_um,844046
