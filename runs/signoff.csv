name,figure,value
fsync,bench_idle_end_ns,668162
fsync,bench_idle_start_ns,135012
fsync,bench_payload_gbps,8.849
fsync,bench_virus_end_ns,973850
fsync,bench_virus_start_ns,557262
fsync,cell_area_um2,2.46331e+06
fsync,core_area_um2,5.85224e+06
fsync,die_area_um2,5.93507e+06
fsync,excepted_endpoints,39398
fsync,exceptions,23
fsync,hold_slack_ns,-0.231016
fsync,max_delays_ns,73.768
fsync,period_ns,7.5
fsync,power_mw,302.833
fsync,setup_slack_ns,-0.604647
fsync,synth_cells,99318
fsync,timed_endpoints,180928
fsync,wire_length_um,9.34141e+06
