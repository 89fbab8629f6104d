name,figure,value
tcp_splice,bench_cycles,5236
tcp_splice,bench_latency_cycles,12
tcp_splice,bench_latency_spread_cycles,0
tcp_splice,bench_mpps,500
tcp_splice,cell_area_um2,11962.5
tcp_splice,core_area_um2,66134.9
tcp_splice,die_area_um2,68439.2
tcp_splice,excepted_endpoints,6118
tcp_splice,exceptions,37
tcp_splice,hold_slack_ns,-0.010039
tcp_splice,max_delays_ns,13
tcp_splice,period_ns,1
tcp_splice,power_mw,132.565
tcp_splice,setup_slack_ns,-0.020377
tcp_splice,synth_cells,60993
tcp_splice,timed_endpoints,94997
tcp_splice,wire_length_um,1.23754e+06
