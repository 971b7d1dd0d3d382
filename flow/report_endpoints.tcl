# ==============================================================================
# report_endpoints.tcl
# Failing setup endpoints of a placed stage
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_stage $::env(REPORT_STAGE)
estimate_parasitics -placement

# One line for each failing endpoint: its worst path's start, end and slack.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]

set table [open $::env(REPORT_TSV) w]
puts $table "slack_ps\tstartpoint\tendpoint"
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $table [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
}
close $table

report_worst_slack -max -digits 1
report_tns -digits 1
puts "failing endpoints: [llength $paths]"
