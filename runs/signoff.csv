name,figure,value
fsync,bench_idle_end_ns,114372
fsync,bench_idle_start_ns,3447.3
fsync,bench_payload_gbps,8.854
fsync,bench_virus_end_ns,332300
fsync,bench_virus_start_ns,147245
fsync,cell_area_um2,2.59136e+06
fsync,core_area_um2,5.85224e+06
fsync,die_area_um2,5.93507e+06
fsync,excepted_endpoints,37878
fsync,exceptions,23
fsync,hold_slack_ns,0.054397
fsync,max_delays_ns,73.768
fsync,period_ns,7.5
fsync,power_mw,251.815
fsync,setup_slack_ns,-0.001239
fsync,synth_cells,96981
fsync,timed_endpoints,183160
fsync,wire_length_um,9.84693e+06
