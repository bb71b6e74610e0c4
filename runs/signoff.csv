name,figure,value
dbf,bench_cycles_per_cell,128
dbf,bench_idle_end_ns,324774
dbf,bench_idle_start_ns,260008
dbf,bench_load_end_ns,260008
dbf,bench_load_start_ns,13690
dbf,cell_area_um2,526232
dbf,core_area_um2,1.90924e+06
dbf,die_area_um2,1.97396e+06
dbf,excepted_endpoints,8
dbf,exceptions,5
dbf,hold_slack_ns,0.095054
dbf,max_delays_ns,7.52
dbf,period_ns,7.52
dbf,power_mw,38.4494
dbf,setup_slack_ns,0.8083
dbf,synth_cells,30959
dbf,timed_endpoints,16003
dbf,wire_length_um,1.41163e+06
dbf8,aspect_ratio,1.5
dbf8,bench_cycles_per_cell,64
dbf8,bench_idle_end_ns,263170
dbf8,bench_idle_start_ns,136830
dbf8,bench_load_end_ns,136830
dbf8,bench_load_start_ns,13690
dbf8,cell_area_um2,740957
dbf8,core_area_um2,2.26799e+06
dbf8,die_area_um2,2.33626e+06
dbf8,excepted_endpoints,8
dbf8,exceptions,5
dbf8,hold_slack_ns,0.073569
dbf8,max_delays_ns,7.52
dbf8,period_ns,7.52
dbf8,power_mw,40.0584
dbf8,setup_slack_ns,0.754243
dbf8,synth_cells,44719
dbf8,timed_endpoints,20182
dbf8,wire_length_um,2.17733e+06
