name,figure,value
dpc,bench_cluster_end_ns,157033
dpc,bench_cluster_start_ns,39529
dpc,bench_patch_cycles,33
dpc,bench_patches_per_line,15
dpc,bench_sustained_end_ns,135273
dpc,bench_sustained_start_ns,56937
dpc,bench_virus_end_ns,174441
dpc,bench_virus_start_ns,52585
dpc,cell_area_um2,1.42447e+06
dpc,core_area_um2,8.60026e+06
dpc,die_area_um2,8.72623e+06
dpc,excepted_endpoints,476
dpc,exceptions,18
dpc,hold_slack_ns,0.050805
dpc,max_delays_ns,8.5
dpc,period_ns,8.5
dpc,power_mw,91.1984
dpc,setup_slack_ns,0.087313
dpc,synth_cells,118304
dpc,timed_endpoints,115615
dpc,wire_length_um,7.24372e+06
