name,figure,value
ulpa,bench_grant_latency_cycles,12
ulpa,bench_pdu_bytes_per_cycle,15.998
ulpa,cell_area_um2,19116.9
ulpa,core_area_um2,63212.5
ulpa,die_area_um2,64440
ulpa,excepted_endpoints,11058
ulpa,exceptions,16
ulpa,hold_slack_ns,0.005127
ulpa,max_delays_ns,1
ulpa,period_ns,1
ulpa,power_mw,86.2464
ulpa,setup_slack_ns,0.027287
ulpa,synth_cells,107735
ulpa,timed_endpoints,94169
ulpa,wire_length_um,1.04477e+06
