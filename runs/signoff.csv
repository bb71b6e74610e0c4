name,figure,value
dbf,bench_cycles_per_cell,128
dbf,bench_idle_end_ns,324774
dbf,bench_idle_start_ns,260008
dbf,bench_load_end_ns,260008
dbf,bench_load_start_ns,13690
dbf,cell_area_um2,528542
dbf,core_area_um2,1.90924e+06
dbf,die_area_um2,1.97396e+06
dbf,excepted_endpoints,8
dbf,exceptions,5
dbf,hold_slack_ns,0.092762
dbf,max_delays_ns,7.52
dbf,period_ns,7.52
dbf,power_mw,38.3276
dbf,setup_slack_ns,0.826359
dbf,synth_cells,31263
dbf,timed_endpoints,16007
dbf,wire_length_um,1.40703e+06
dbf8,aspect_ratio,1.5
dbf8,bench_cycles_per_cell,64
dbf8,bench_idle_end_ns,263170
dbf8,bench_idle_start_ns,136830
dbf8,bench_load_end_ns,136830
dbf8,bench_load_start_ns,13690
dbf8,cell_area_um2,740809
dbf8,core_area_um2,2.26799e+06
dbf8,die_area_um2,2.33626e+06
dbf8,excepted_endpoints,8
dbf8,exceptions,5
dbf8,hold_slack_ns,0.060107
dbf8,max_delays_ns,7.52
dbf8,period_ns,7.52
dbf8,power_mw,40.2156
dbf8,setup_slack_ns,0.854584
dbf8,synth_cells,44738
dbf8,timed_endpoints,20192
dbf8,wire_length_um,2.20214e+06
