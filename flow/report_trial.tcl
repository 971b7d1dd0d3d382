# ==============================================================================
# report_trial.tcl
# Placed slack by bank, memory pin and late stage
# ==============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(REPORT_STAGE)
set out   $::env(REPORT_DIR)
file mkdir $out

read_stage $stage
estimate_parasitics -placement

# Worst setup slack (ps) and endpoint of the paths to or from the given
# objects, and the count of endpoints under 0 and under the 40 ps of a
# near-critical path.
proc worst_to {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no timed path for $args"
    }
    set failing 0
    set near 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} { incr failing }
        if {$slack < 40} { incr near }
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] $failing $near [get_full_name [get_property $path endpoint]]]
}

set table [open $out/trial.txt w]
puts $table [format "%-34s %8s %6s %6s  %s" group "WNS ps" "< 0" "< 40" "worst endpoint"]

# ------------------------------------------------------------------------------
# Record banks
# ------------------------------------------------------------------------------

set conn_macros [get_cells -filter "ref_name == fakeram_256x128" u_sample_arith.u_conn_state.*]
foreach bank {0 1 2 3 4 5 6 7} {
    set macros [get_cells -filter "ref_name =~ fakeram_*" u_bank_arbiter.gen_bank\[$bank\].*]
    set inputs [get_pins -of_objects $macros -filter "direction == input"]
    set commands [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/(wd_in|clk)}]
    set data [lsearch -all -inline -regexp [lmap pin $inputs {get_full_name $pin}] {/wd_in}]
    set enable [get_pins u_bank_arbiter.gen_bank\[$bank\].u_macro_gate.u_cell/ENA]
    foreach {name selection} [list \
        "bank $bank S2 address, enables" [list -to [get_pins $commands]] \
        "bank $bank write data"          [list -to [get_pins $data]] \
        "bank $bank macro gate enable"   [list -to $enable] \
        "bank $bank S3 read"             [list -from $macros]] {
        lassign [worst_to {*}$selection] slack failing near endpoint
        puts $table [format "%-34s %8.1f %6d %6d  %s" $name $slack $failing $near $endpoint]
    }
}

# ------------------------------------------------------------------------------
# Connection-state pair and late stages
# ------------------------------------------------------------------------------

foreach {name selection} [list \
    "S5 sample arithmetic registers"  [list -to [get_cells {u_sample_arith.s5_* u_sample_arith.s6_range*}]] \
    "S6 registers"                    [list -to [get_cells {u_sample_arith.s6_* u_reduction.out_*}]] \
    "S7 state registers"              [list -to [get_cells u_sample_arith.s7_*]] \
    "S7 state write, wd_in"           [list -to [get_pins -of_objects $conn_macros -filter "direction == input"]] \
    "S7 state read"                   [list -from $conn_macros]] {
    lassign [worst_to {*}$selection] slack failing near endpoint
    puts $table [format "%-34s %8.1f %6d %6d  %s" $name $slack $failing $near $endpoint]
}
close $table

# Every write-data pin of the pair, worst first
set pins [open $out/trial_wd_in.tsv w]
puts $pins "slack_ps\tpin"
set rows {}
foreach pin [get_pins -of_objects $conn_macros -filter "direction == input"] {
    if {![string match */wd_in* [get_full_name $pin]]} {
        continue
    }
    set path [find_timing_paths -path_delay max -to $pin]
    lappend rows [list [get_property $path slack] [get_full_name $pin]]
}
foreach row [lsort -real -index 0 $rows] {
    puts $pins [format "%.1f\t%s" {*}$row]
}
close $pins
puts "trial report: [llength $rows] wd_in pins"
