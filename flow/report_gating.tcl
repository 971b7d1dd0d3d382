# ==============================================================================
# report_gating.tcl
# Clock-gating check slack at every clock gate
# ==============================================================================

# Reads the layout and parasitics of a sign-off run, one mode and one corner a
# session, and writes the setup and hold slack of the enable pin of every
# clock gate.

set run    $::env(GATING_RUN)
set mode   $::env(GATING_MODE)
set corner $::env(GATING_CORNER)
set out    $::env(GATING_TSV)

set libs [expr {$corner eq "FF" ? $::env(FF_LIBS) : $::env(SS_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $run/layout/final.def

read_spef $run/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc $::env(GATING_SDC)

# ------------------------------------------------------------------------------
# Gate enables
# ------------------------------------------------------------------------------

set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    lappend gates [get_full_name $cell]
}
set gates [lsort $gates]
if {![llength $gates]} {
    error "no clock gate in the layout"
}

set file [open $out w]
puts $file [join {gate mode corner setup_ns hold_ns} \t]
foreach gate $gates {
    set enable [get_pins $gate/ENA]
    set setup [get_property $enable slack_max]
    set hold  [get_property $enable slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        error "$gate: no clock-gating check at its enable ($setup, $hold)"
    }
    puts $file [join [list $gate $mode $corner [format %.4f [expr {$setup / 1000.0}]] \
        [format %.4f [expr {$hold / 1000.0}]]] \t]
}
close $file
puts "gating: [llength $gates] gates, $mode $corner, written to $out"
