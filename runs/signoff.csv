name,figure,value
fsp,bench_cycles,109669
fsp,bench_sustained_rate_pct,99.9
fsp,bench_workload_end_ns,93915.6
fsp,bench_workload_start_ns,88156.9
fsp,cell_area_um2,19132.5
fsp,core_area_um2,55011.7
fsp,die_area_um2,56033.8
fsp,synth_cells,131912
fsp,wire_length_um,0
