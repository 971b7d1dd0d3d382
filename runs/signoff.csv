name,figure,value
drs,bench_ack_to_sample_cycles,10
drs,bench_cycles,10856
drs,bench_records_per_cycle,8
drs,cell_area_um2,8609.39
drs,core_area_um2,41762.7
drs,die_area_um2,43653.2
drs,excepted_endpoints,0
drs,exceptions,2
drs,hold_slack_ns,0.01482
drs,period_ns,0.889
drs,power_mw,80.2955
drs,setup_slack_ns,0.055978
drs,synth_cells,41797
drs,timed_endpoints,55020
drs,wire_length_um,718970
