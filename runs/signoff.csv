name,figure,value
tcp_splice,bench_cycles,5236
tcp_splice,bench_latency_cycles,12
tcp_splice,bench_latency_spread_cycles,0
tcp_splice,bench_mpps,500
tcp_splice,cell_area_um2,11971.9
tcp_splice,core_area_um2,66134.9
tcp_splice,die_area_um2,68439.2
tcp_splice,excepted_endpoints,6121
tcp_splice,exceptions,37
tcp_splice,hold_slack_ns,-0.011027
tcp_splice,max_delays_ns,13
tcp_splice,period_ns,1
tcp_splice,power_mw,132.721
tcp_splice,setup_slack_ns,-0.050206
tcp_splice,synth_cells,60803
tcp_splice,timed_endpoints,95003
tcp_splice,wire_length_um,1.24416e+06
