name,figure,value
drs,bench_ack_to_sample_cycles,10
drs,bench_cycles,10856
drs,bench_records_per_cycle,8
drs,cell_area_um2,8766.02
drs,core_area_um2,35347.5
drs,die_area_um2,37094.3
drs,excepted_endpoints,0
drs,exceptions,2
drs,hold_slack_ns,0.013729
drs,period_ns,0.8
drs,power_mw,86.5045
drs,setup_slack_ns,0.019818
drs,synth_cells,42698
drs,timed_endpoints,55708
drs,wire_length_um,758471
drs_eco2,bench_ack_to_sample_cycles,10
drs_eco2,bench_cycles,10856
drs_eco2,bench_records_per_cycle,8
drs_eco2,cell_area_um2,8766.02
drs_eco2,core_area_um2,35347.5
drs_eco2,die_area_um2,37094.3
drs_eco2,excepted_endpoints,0
drs_eco2,exceptions,2
drs_eco2,hold_slack_ns,0.01375
drs_eco2,period_ns,0.8
drs_eco2,power_mw,86.5552
drs_eco2,setup_slack_ns,0.020501
drs_eco2,synth_cells,42645
drs_eco2,timed_endpoints,55736
drs_eco2,wire_length_um,760533
drs_wide,bench_ack_to_sample_cycles,10
drs_wide,bench_cycles,10856
drs_wide,bench_records_per_cycle,8
drs_wide,cell_area_um2,8850.8
drs_wide,core_area_um2,35347.5
drs_wide,die_area_um2,37094.3
drs_wide,excepted_endpoints,0
drs_wide,exceptions,2
drs_wide,hold_slack_ns,0.015196
drs_wide,period_ns,0.8
drs_wide,power_mw,73.7031
drs_wide,setup_slack_ns,0.023436
drs_wide,synth_cells,42476
drs_wide,timed_endpoints,55594
drs_wide,wire_length_um,684435
