# ==============================================================================
# report_pin_arrivals.tcl
# Latest arrival and setup slack at listed pins
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

set ::clock_tree_built 1
read_backend_stage $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)
read_sdc $::env(SDC)

# Pins that the layout lacks are written as missing, not skipped.
set source [open $::env(ARRIVAL_LIST)]
set out [open $::env(ARRIVAL_TSV) w]
puts $out "pin\tarrival_ps\tslack_ps"
while {[gets $source name] >= 0} {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $out "$name\tmissing\tmissing"
        continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set arrival [expr {$rise > $fall ? $rise : $fall}]
    puts $out [format "%s\t%.1f\t%.1f" $name $arrival [get_property $pin slack_max]]
}
close $source
close $out
