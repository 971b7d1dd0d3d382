# ==============================================================================
# report_eco_endpoints.tcl
# Setup and hold slack at the endpoints that an ECO changes
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

set ::clock_tree_built 1
read_backend_stage $::env(ENDPOINT_DB)
read_spef $::env(ENDPOINT_SPEF)
read_sdc $::env(SDC)

# One pin a line; the worst setup slack is the slow corner's and the worst
# hold slack the fast corner's.
set source [open $::env(ENDPOINT_LIST)]
set out [open $::env(ENDPOINT_TSV) w]
puts $out "endpoint\tsetup_ps\thold_ps"
while {[gets $source name] >= 0} {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "endpoints: no pin $name"
    }
    puts $out [format "%s\t%.1f\t%.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $source
close $out
