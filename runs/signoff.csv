name,figure,value
dbf,bench_cycles_per_cell,128
dbf,bench_idle_end_ns,324774
dbf,bench_idle_start_ns,260008
dbf,bench_load_end_ns,260008
dbf,bench_load_start_ns,13690
dbf,cell_area_um2,529964
dbf,core_area_um2,1.90924e+06
dbf,die_area_um2,1.97396e+06
dbf,excepted_endpoints,6
dbf,exceptions,5
dbf,hold_slack_ns,0.095144
dbf,max_delays_ns,7.52
dbf,period_ns,7.52
dbf,power_mw,38.4501
dbf,setup_slack_ns,0.829042
dbf,synth_cells,31365
dbf,timed_endpoints,16010
dbf,wire_length_um,1.40934e+06
dbf8,aspect_ratio,1.5
dbf8,bench_cycles_per_cell,64
dbf8,bench_idle_end_ns,263170
dbf8,bench_idle_start_ns,136830
dbf8,bench_load_end_ns,136830
dbf8,bench_load_start_ns,13690
dbf8,cell_area_um2,737486
dbf8,core_area_um2,2.26799e+06
dbf8,die_area_um2,2.33626e+06
dbf8,excepted_endpoints,6
dbf8,exceptions,5
dbf8,hold_slack_ns,0.077216
dbf8,max_delays_ns,7.52
dbf8,period_ns,7.52
dbf8,power_mw,40.0765
dbf8,setup_slack_ns,0.527586
dbf8,synth_cells,44492
dbf8,timed_endpoints,20195
dbf8,wire_length_um,2.18923e+06
