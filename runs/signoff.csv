name,figure,value
lupine,bench_line_rate_pct,100
lupine,bench_segment_latency_ns,241.3
lupine,cell_area_um2,1.19069e+06
lupine,core_area_um2,3.7956e+06
lupine,die_area_um2,7.0756e+06
lupine,excepted_endpoints,42570
lupine,exceptions,19
lupine,hold_slack_ns,0.034683
lupine,max_delays_ns,38.333
lupine,multicycles,3
lupine,period_ns,8.333
lupine,power_mw,78.856
lupine,setup_slack_ns,0.066228
lupine,synth_cells,42211
lupine,timed_endpoints,94726
lupine,wire_length_um,5.32259e+06
