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
