# ==============================================================================
# report_ir.tcl
# Static drop from a sign-off run's instance power
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

read_backend_stage $::env(IR_DB)

# M8 and M9 carry no resistance in the platform's layer values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

# Each instance draws the power that the sign-off run analysed on the
# sustained workload, and each macro the limits' figure on top of its view.
set stated [dict create {*}$::env(IR_MACRO_MW)]
set table [open $::env(IR_RUN)/power/instances.tsv]
if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "unexpected header in $::env(IR_RUN)/power/instances.tsv"
}
set count 0
set total 0.0
while {[gets $table line] >= 0} {
    lassign [split $line \t] instance cell internal switching leakage power
    if {![string is double -strict $power]} {
        error "unparsed power in line: $line"
    }
    if {[string match fakeram* $cell]} {
        if {![dict exists $stated $cell]} {
            error "macro $instance ($cell) has no stated figure"
        }
        set power [expr {$power + [dict get $stated $cell] / 1000.0}]
    }
    if {$power > 0} {
        set_pdnsim_inst_power -inst $instance -power $power
        set total [expr {$total + $power}]
        incr count
    }
}
close $table
puts [format "ir: %.3f mW on %d instances" [expr {$total * 1000}] $count]

# ------------------------------------------------------------------------------
# Drop by rail
# ------------------------------------------------------------------------------

set supply 0.7
set limit $::env(IR_LIMIT_PCT)
set failed 0
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    sta::redirect_string_begin
    analyze_power_grid -net $net
    set result [sta::redirect_string_end]
    puts $result
    if {![regexp {Worstcase IR drop: ([0-9.eE+-]+) V} $result -> drop]} {
        error "no worst drop reported on $net"
    }
    set percent [expr {100.0 * $drop / $supply}]
    puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V (at most %.1f%%)" $net [expr {$drop * 1000}] $percent $supply $limit]
    if {$percent > $limit} {
        set failed 1
    }
}
if {$failed} {
    error "ir: static drop over $limit%"
}
puts "ir: PASS"
