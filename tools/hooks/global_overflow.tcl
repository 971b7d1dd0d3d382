# ==============================================================================
# global_overflow.tcl
# Overflow from laypnr's global route report
# ==============================================================================

# The final congestion table has a row for each layer and a Total row, whose
# last column is the overflow over the adjusted capacity, in tracks.
set layer_overflow {}
set overflow ""
set table [string range $route_report [string last "Final congestion report" $route_report] end]
foreach line [split $table \n] {
    if {[regexp {^(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> layer tracks]} {
        if {$layer eq "Total"} {
            set overflow $tracks
        } else {
            dict set layer_overflow $layer $tracks
        }
    }
}
if {$overflow eq ""} {
    error "the global route report has no congestion table"
}
