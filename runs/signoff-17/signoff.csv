name,figure,value
lupine,bench_line_rate_pct,100
lupine,bench_segment_latency_ns,241.3
lupine,cell_area_um2,1.20065e+06
lupine,core_area_um2,3.7956e+06
lupine,die_area_um2,7.0756e+06
lupine,excepted_endpoints,42582
lupine,exceptions,19
lupine,hold_slack_ns,0.020574
lupine,max_delays_ns,38.333
lupine,multicycles,3
lupine,period_ns,8.333
lupine,power_mw,81.3241
lupine,setup_slack_ns,0.092922
lupine,synth_cells,42211
lupine,timed_endpoints,94719
lupine,wire_length_um,5.29259e+06
