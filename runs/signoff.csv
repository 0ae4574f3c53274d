name,figure,value
ulpa,bench_grant_latency_cycles,12
ulpa,bench_pdu_bytes_per_cycle,16
ulpa,cell_area_um2,20894.9
ulpa,core_area_um2,64127.8
ulpa,die_area_um2,65304.5
ulpa,excepted_endpoints,11125
ulpa,exceptions,17
ulpa,hold_slack_ns,0.000476
ulpa,max_delays_ns,1
ulpa,period_ns,1
ulpa,power_mw,87.5837
ulpa,setup_slack_ns,0.00213
ulpa,synth_cells,120986
ulpa,timed_endpoints,95969
ulpa,wire_length_um,1.23478e+06
ulpa_padding,bench_grant_latency_cycles,12
ulpa_padding,bench_pdu_bytes_per_cycle,16
ulpa_padding,cell_area_um2,20881.6
ulpa_padding,core_area_um2,64127.8
ulpa_padding,die_area_um2,65304.5
ulpa_padding,excepted_endpoints,11121
ulpa_padding,exceptions,17
ulpa_padding,hold_slack_ns,0.007758
ulpa_padding,max_delays_ns,1
ulpa_padding,period_ns,1
ulpa_padding,power_mw,87.6827
ulpa_padding,setup_slack_ns,0.015603
ulpa_padding,synth_cells,120310
ulpa_padding,timed_endpoints,96049
ulpa_padding,wire_length_um,1.18264e+06
ulpa_respin,bench_grant_latency_cycles,12
ulpa_respin,bench_pdu_bytes_per_cycle,16
ulpa_respin,cell_area_um2,20260.5
ulpa_respin,core_area_um2,64127.8
ulpa_respin,die_area_um2,65304.5
ulpa_respin,excepted_endpoints,11066
ulpa_respin,exceptions,16
ulpa_respin,hold_slack_ns,0.00841
ulpa_respin,max_delays_ns,1
ulpa_respin,period_ns,1
ulpa_respin,power_mw,86.9968
ulpa_respin,setup_slack_ns,0.026962
ulpa_respin,synth_cells,115636
ulpa_respin,timed_endpoints,95587
ulpa_respin,wire_length_um,1.12882e+06
ulpa_respin_1_3,bench_grant_latency_cycles,12
ulpa_respin_1_3,bench_pdu_bytes_per_cycle,16
ulpa_respin_1_3,cell_area_um2,20260.5
ulpa_respin_1_3,core_area_um2,64127.8
ulpa_respin_1_3,die_area_um2,65304.5
ulpa_respin_1_3,excepted_endpoints,11066
ulpa_respin_1_3,exceptions,16
ulpa_respin_1_3,hold_slack_ns,0.008373
ulpa_respin_1_3,max_delays_ns,1
ulpa_respin_1_3,period_ns,1
ulpa_respin_1_3,power_mw,87.1898
ulpa_respin_1_3,setup_slack_ns,0.026958
ulpa_respin_1_3,synth_cells,115046
ulpa_respin_1_3,timed_endpoints,95587
ulpa_respin_1_3,wire_length_um,1.12968e+06
ulpa_respin_fixes,bench_grant_latency_cycles,12
ulpa_respin_fixes,bench_pdu_bytes_per_cycle,16
ulpa_respin_fixes,cell_area_um2,20260.5
ulpa_respin_fixes,core_area_um2,64127.8
ulpa_respin_fixes,die_area_um2,65304.5
ulpa_respin_fixes,excepted_endpoints,11066
ulpa_respin_fixes,exceptions,16
ulpa_respin_fixes,hold_slack_ns,0.00841
ulpa_respin_fixes,max_delays_ns,1
ulpa_respin_fixes,period_ns,1
ulpa_respin_fixes,power_mw,87.1887
ulpa_respin_fixes,setup_slack_ns,0.026958
ulpa_respin_fixes,synth_cells,116039
ulpa_respin_fixes,timed_endpoints,95587
ulpa_respin_fixes,wire_length_um,1.12913e+06
ulpa_respin_fixes_padding,bench_grant_latency_cycles,12
ulpa_respin_fixes_padding,bench_pdu_bytes_per_cycle,16
ulpa_respin_fixes_padding,cell_area_um2,20260.5
ulpa_respin_fixes_padding,core_area_um2,64127.8
ulpa_respin_fixes_padding,die_area_um2,65304.5
ulpa_respin_fixes_padding,excepted_endpoints,11066
ulpa_respin_fixes_padding,exceptions,16
ulpa_respin_fixes_padding,hold_slack_ns,0.00841
ulpa_respin_fixes_padding,max_delays_ns,1
ulpa_respin_fixes_padding,period_ns,1
ulpa_respin_fixes_padding,power_mw,86.9972
ulpa_respin_fixes_padding,setup_slack_ns,0.026958
ulpa_respin_fixes_padding,synth_cells,115586
ulpa_respin_fixes_padding,timed_endpoints,95587
ulpa_respin_fixes_padding,wire_length_um,1.12928e+06
ulpa_respin_flag,bench_grant_latency_cycles,12
ulpa_respin_flag,bench_pdu_bytes_per_cycle,16
ulpa_respin_flag,cell_area_um2,20260.5
ulpa_respin_flag,core_area_um2,64127.8
ulpa_respin_flag,die_area_um2,65304.5
ulpa_respin_flag,excepted_endpoints,11066
ulpa_respin_flag,exceptions,16
ulpa_respin_flag,hold_slack_ns,0.00841
ulpa_respin_flag,max_delays_ns,1
ulpa_respin_flag,period_ns,1
ulpa_respin_flag,power_mw,87.1881
ulpa_respin_flag,setup_slack_ns,0.026962
ulpa_respin_flag,synth_cells,116346
ulpa_respin_flag,timed_endpoints,95587
ulpa_respin_flag,wire_length_um,1.12867e+06
