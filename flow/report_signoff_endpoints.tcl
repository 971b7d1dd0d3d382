# ==============================================================================
# report_signoff_endpoints.tcl
# Sign-off slack and place of listed endpoints
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

# Layout and parasitics of a sign-off run, slow extraction on the slow
# corner and fast on the fast, under the functional mode's constraints
set run $::env(ENDPOINT_RUN)
read_corner_libraries
read_def $run/layout/final.def
read_spef -corner slow $run/parasitics/SS.spef
read_spef -corner fast $run/parasitics/FF.spef
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set units [$block getDefUnits]
set source [open $::env(ENDPOINT_LIST)]
set out [open $::env(ENDPOINT_TSV) w]
puts $out "endpoint\tsetup_ps\thold_ps\tx_um\ty_um"
while {[gets $source name] >= 0} {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set pin [get_pins -quiet $name]
    set iterm [$block findITerm $name]
    if {$pin eq "" || $iterm eq "NULL"} {
        error "endpoints: no pin $name"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "endpoints: pin $name has no shape"
    }
    puts $out [format "%s\t%.1f\t%.1f\t%.2f\t%.2f" $name [get_property $pin slack_max] [get_property $pin slack_min] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $source
close $out
