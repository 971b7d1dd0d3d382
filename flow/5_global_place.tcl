# ==============================================================================
# 5_global_place.tcl
# Timing-driven global placement
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_stage 4_scan_swap

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

global_placement \
    -timing_driven \
    -virtual_cts \
    -routability_driven \
    -density $place_density \
    -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 5_global_place
