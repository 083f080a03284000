name,figure,value
jambolan_mcc,access_lane_cycles,60
jambolan_mcc,bench_access_cycles,20
jambolan_mcc,bench_lanes,3
jambolan_mcc,bench_sweep_cycles,9.958
jambolan_mcc,cell_area_um2,11034.7
jambolan_mcc,core_area_um2,27985.1
jambolan_mcc,die_area_um2,30107.5
jambolan_mcc,excepted_endpoints,932
jambolan_mcc,exceptions,8
jambolan_mcc,hold_slack_ns,0.009782
jambolan_mcc,max_delays_ns,10.938
jambolan_mcc,period_ns,0.938
jambolan_mcc,power_mw,45.1828
jambolan_mcc,setup_slack_ns,0.018004
jambolan_mcc,sweep_lane_cycles,29.874
jambolan_mcc,synth_cells,68042
jambolan_mcc,timed_endpoints,40140
jambolan_mcc,wire_length_um,715025
