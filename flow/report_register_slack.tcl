# ==============================================================================
# report_register_slack.tcl
# Setup slack at every register's output and input
# ==============================================================================

# Reads the layout and slow-corner parasitics of a sign-off run in the
# functional mode, and writes for each register the worst setup slack of the
# paths that leave its output and of those that end at its data input.

set run $::env(SLACK_RUN)
set out $::env(SLACK_TSV)

foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $run/layout/final.def
read_spef $run/parasitics/SS.spef

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# A pin without a timed path reads as inf. Spare flops have a tied input and
# no functional output, so they are left out.
proc worst_slack {pins} {
    set worst inf
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "inf" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq "inf"} {
        return inf
    }
    format %.2f $worst
}

set file [open $out w]
puts $file [join {instance x_um y_um output_slack_ps input_slack_ps} \t]
set count 0
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[string match spare_* $name] || ![llength [get_pins -quiet $name/D]]} {
        continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    puts $file [join [list $name [format %.2f $x] [format %.2f $y] [worst_slack $outputs] \
        [worst_slack [get_pins $name/D]]] \t]
    incr count
}
close $file
if {!$count} {
    error "no register found in $run/layout/final.def"
}
puts "register slack: $count registers written to $out"
