name,figure,value
drs,bench_ack_to_sample_cycles,10
drs,bench_cycles,10856
drs,bench_records_per_cycle,8
drs,cell_area_um2,8787.15
drs,core_area_um2,35347.5
drs,die_area_um2,37094.3
drs,excepted_endpoints,0
drs,exceptions,1
drs,hold_slack_ns,0.012838
drs,period_ns,0.8
drs,power_mw,86.7848
drs,setup_slack_ns,0.016036
drs,synth_cells,42695
drs,timed_endpoints,68623
drs,wire_length_um,751762
drs_eco2,bench_ack_to_sample_cycles,10
drs_eco2,bench_cycles,10856
drs_eco2,bench_records_per_cycle,8
drs_eco2,cell_area_um2,8759.58
drs_eco2,core_area_um2,35347.5
drs_eco2,die_area_um2,37094.3
drs_eco2,excepted_endpoints,0
drs_eco2,exceptions,1
drs_eco2,hold_slack_ns,0.012058
drs_eco2,period_ns,0.8
drs_eco2,power_mw,86.4669
drs_eco2,setup_slack_ns,0.015138
drs_eco2,synth_cells,42793
drs_eco2,timed_endpoints,68708
drs_eco2,wire_length_um,748441
drs_wide,bench_ack_to_sample_cycles,10
drs_wide,bench_cycles,10856
drs_wide,bench_records_per_cycle,8
drs_wide,cell_area_um2,8950.92
drs_wide,core_area_um2,35347.5
drs_wide,die_area_um2,37094.3
drs_wide,excepted_endpoints,0
drs_wide,exceptions,1
drs_wide,hold_slack_ns,0.018703
drs_wide,period_ns,0.8
drs_wide,power_mw,71.9407
drs_wide,setup_slack_ns,0.01743
drs_wide,synth_cells,42699
drs_wide,timed_endpoints,68524
drs_wide,wire_length_um,630421
