name,figure,value
drs,bench_ack_to_sample_cycles,10
drs,bench_cycles,10856
drs,bench_records_per_cycle,8
drs,cell_area_um2,8604.1
drs,core_area_um2,35347.5
drs,die_area_um2,37094.3
drs,excepted_endpoints,0
drs,exceptions,2
drs,hold_slack_ns,0.007822
drs,period_ns,0.8
drs,power_mw,85.9508
drs,setup_slack_ns,0.016602
drs,synth_cells,42698
drs,timed_endpoints,55532
drs,wire_length_um,733856
