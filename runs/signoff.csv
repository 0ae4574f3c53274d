name,figure,value
ulpa,bench_grant_latency_cycles,12
ulpa,bench_pdu_bytes_per_cycle,16
ulpa,cell_area_um2,20260.5
ulpa,core_area_um2,64127.8
ulpa,die_area_um2,65304.5
ulpa,excepted_endpoints,11062
ulpa,exceptions,16
ulpa,hold_slack_ns,0.00841
ulpa,max_delays_ns,1
ulpa,period_ns,1
ulpa,power_mw,87.187
ulpa,setup_slack_ns,0.026963
ulpa,synth_cells,116400
ulpa,timed_endpoints,95585
ulpa,wire_length_um,1.12808e+06
