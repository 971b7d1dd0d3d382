# ==============================================================================
# report_path_nets.tcl
# Nets on the worst path to each listed endpoint
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

set ::clock_tree_built 1
read_backend_stage $::env(PATH_DB)
read_spef $::env(PATH_SPEF)
read_sdc $::env(SDC)

# Each input line is: corner (slow or fast), side (max or min) and endpoint
# pin. Each output line gives the endpoint and the nets of its worst path,
# data and clock, in order.
set in  [open $::env(PATH_ENDPOINTS)]
set out [open $::env(PATH_NETS) w]
puts $out "corner\tside\tendpoint\tnets"
foreach line [split [read $in] \n] {
    if {[llength $line] != 3} {
        continue
    }
    lassign $line corner side endpoint
    set text [report_text {
        report_checks -scenes $corner -path_delay $side -to [get_pins $endpoint] \
            -fields {net} -format full_clock_expanded -digits 2
    }]
    set nets {}
    foreach row [split $text \n] {
        if {[regexp {^\s+(\S+)\s+\(net\)\s*$} $row -> net]} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "no path with nets to $endpoint at $corner $side"
    }
    puts $out [join [list $corner $side $endpoint [join $nets " "]] \t]
}
close $in
close $out
