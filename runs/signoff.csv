name,figure,value
stream_checker,bench_aggregate_gbps,273.07
stream_checker,bench_cold_miss_cycles,102
stream_checker,bench_port_gbps,34.13
stream_checker,bench_resident_latency_cycles,5
stream_checker,bench_steady_end_ns,5475.5
stream_checker,bench_steady_start_ns,1635.5
stream_checker,cell_area_um2,7900
stream_checker,core_area_um2,17567.7
stream_checker,die_area_um2,18202.6
stream_checker,excepted_endpoints,0
stream_checker,exceptions,2
stream_checker,hold_slack_ns,-0.013958
stream_checker,period_ns,0.9375
stream_checker,power_mw,64.8451
stream_checker,setup_slack_ns,-0.001521
stream_checker,synth_cells,41664
stream_checker,timed_endpoints,58475
stream_checker,wire_length_um,369905
tag_checker,bench_aggregate_gbps,273.07
tag_checker,bench_cold_miss_cycles,102
tag_checker,bench_port_gbps,34.13
tag_checker,bench_resident_latency_cycles,5
tag_checker,bench_steady_end_ns,5475.5
tag_checker,bench_steady_start_ns,1635.5
tag_checker,cell_area_um2,5852.03
tag_checker,core_area_um2,216691
tag_checker,die_area_um2,217376
tag_checker,excepted_endpoints,1326
tag_checker,exceptions,18
tag_checker,hold_slack_ns,-0.000371
tag_checker,max_delays_ns,0.9375
tag_checker,period_ns,0.9375
tag_checker,power_mw,527.267
tag_checker,setup_slack_ns,-2.32371
tag_checker,synth_cells,25420
tag_checker,timed_endpoints,63088
tag_checker,wire_length_um,688023
