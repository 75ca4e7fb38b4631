name,figure,value
fsync,bench_idle_end_ns,180367
fsync,bench_idle_start_ns,57274.8
fsync,bench_payload_gbps,8.854
fsync,bench_virus_end_ns,371922
fsync,bench_virus_start_ns,186867
fsync,cell_area_um2,2.42542e+06
fsync,core_area_um2,5.85224e+06
fsync,die_area_um2,5.93507e+06
fsync,excepted_endpoints,39412
fsync,exceptions,23
fsync,hold_slack_ns,0.003458
fsync,max_delays_ns,73.768
fsync,period_ns,7.5
fsync,power_mw,219.367
fsync,setup_slack_ns,-0.264225
fsync,synth_cells,91933
fsync,timed_endpoints,182134
fsync,wire_length_um,9.31137e+06
