# ==============================================================================
# report_endpoints.tcl
# Setup endpoints of a placed stage under a slack bound
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_stage $::env(REPORT_STAGE)
estimate_parasitics -placement

# One line for each endpoint under the slack bound (ps, 0 for the failing
# ones): its worst path's start, end and slack.
set slack_bound [expr {[info exists ::env(REPORT_SLACK_MAX)] ? $::env(REPORT_SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_bound]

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
puts "endpoints under $slack_bound ps: [llength $paths]"
