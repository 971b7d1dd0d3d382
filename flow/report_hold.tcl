# ==============================================================================
# report_hold.tcl
# Hold buffers of a layout, by class of path
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

read_backend_stage $::env(HOLD_DB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# ------------------------------------------------------------------------------
# Path tracing
# ------------------------------------------------------------------------------

proc is_buffer_inst {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    expr {[llength $cell] && [get_property $cell is_buffer]}
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return ""
}

# Sinks past every buffer, as {kind name} pairs: scan, macro, output, data.
proc sinks {inst} {
    set found {}
    set net [[output_term $inst] getNet]
    if {$net eq "NULL"} {
        return $found
    }
    foreach port [$net getBTerms] {
        lappend found [list output [$port getName]]
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set load [$term getInst]
        if {[is_buffer_inst $load]} {
            lappend found {*}[sinks $load]
        } elseif {[[$load getMaster] isBlock]} {
            lappend found [list macro [$load getName]/[[$term getMTerm] getName]]
        } elseif {[[$term getMTerm] getName] eq "SI"} {
            lappend found [list scan [$load getName]]
        } else {
            lappend found [list data [$load getName]/[[$term getMTerm] getName]]
        }
    }
    return $found
}

# Start of the worst fast-corner hold path into a sink pin: {port NAME},
# {cell NAME} or none. Each sink is looked up once.
proc start_of {sink} {
    global starts
    if {![dict exists $starts $sink]} {
        set path [lindex [find_timing_paths -scenes fast -path_delay min -to [get_pins $sink]] 0]
        if {$path eq ""} {
            dict set starts $sink none
        } else {
            set pin [$path startpoint]
            set name [get_full_name $pin]
            if {[llength [get_ports -quiet $name]]} {
                dict set starts $sink [list port $name]
            } else {
                dict set starts $sink [list cell [get_full_name [get_cells -of_objects $pin]]]
            }
        }
    }
    dict get $starts $sink
}
set starts {}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# A buffer on a scan input counts as scan, one on a hold path from an input
# port or ahead of an output port as port, one ahead of a macro pin as macro, the rest as other.
set classes {scan port macro other}
foreach class $classes {
    dict set count $class 0
    dict set ends $class {}
    dict set masters $class {}
    dict set area $class 0.0
}
set table [open $::env(HOLD_TSV) w]
puts $table "buffer\tmaster\tclass\tsource\tsinks"
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![is_buffer_inst $inst]} {
        continue
    }
    set found [sinks $inst]
    set kinds [lsort -unique [lmap sink $found {lindex $sink 0}]]
    set source none
    foreach sink $found {
        if {[lindex $sink 0] eq "data"} {
            set source [start_of [lindex $sink 1]]
            if {[lindex $source 0] eq "port"} {
                break
            }
        }
    }
    if {"scan" in $kinds} {
        set class scan
    } elseif {[lindex $source 0] eq "port" || "output" in $kinds} {
        set class port
    } elseif {"macro" in $kinds} {
        set class macro
    } else {
        set class other
    }
    dict incr count $class
    set box [$inst getBBox]
    dict set area $class [expr {[dict get $area $class] + [$box getDX] * [$box getDY] / $dbu_area}]
    set master [[$inst getMaster] getName]
    dict set masters $class $master [expr {[dict exists $masters $class $master] ? [dict get $masters $class $master] + 1 : 1}]
    foreach sink $found {
        dict set ends $class [lindex $sink 1] 1
    }
    puts $table [join [list [$inst getName] $master $class [join $source :] [join [lmap sink $found {lindex $sink 1}] ,]] \t]
}
close $table

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set total 0
puts [format "%-8s %8s %8s %9s %9s  %s" class buffers sinks per_sink area_um2 masters]
foreach class $classes {
    set buffers [dict get $count $class]
    set sinks [dict size [dict get $ends $class]]
    set total [expr {$total + $buffers}]
    set per_sink [expr {$sinks ? double($buffers) / $sinks : 0.0}]
    set mix [join [lmap {master number} [dict get $masters $class] {format "%s %d" $master $number}] ", "]
    puts [format "%-8s %8d %8d %9.2f %9.2f  %s" $class $buffers $sinks $per_sink [dict get $area $class] $mix]
}
puts [format "%-8s %8d" total $total]

# ------------------------------------------------------------------------------
# Scan neighbours
# ------------------------------------------------------------------------------

# For every flop whose scan input comes from another flop: whether the two share
# a leaf clock net, and the spread of their fast-corner clock arrivals.
proc clock_net_of {inst} {
    [$inst findITerm CLK] getNet
}

proc scan_driver {inst} {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![is_buffer_inst $driver]} {
            return $driver
        }
        set net [[input_term $driver] getNet]
    }
    return ""
}

set pairs 0
set shared 0
set spreads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [scan_driver $inst]
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
        continue
    }
    incr pairs
    if {[clock_net_of $inst] eq [clock_net_of $driver]} {
        incr shared
    }
    set capture [clock_arrival [get_pins [$inst getName]/CLK] fast]
    set launch [clock_arrival [get_pins [$driver getName]/CLK] fast]
    lappend spreads [expr {$capture - $launch}]
}
set spreads [lsort -real $spreads]
set late [llength [lsearch -all -inline -regexp $spreads {^[0-9]}]]
set over10 0
foreach spread $spreads {
    if {$spread > 10.0} {
        incr over10
    }
}
puts [format "scan pairs %d, on one leaf net %d (%.1f%%), capture later than launch %d, by over 10 ps %d, largest %+.1f ps, smallest %+.1f ps" \
    $pairs $shared [expr {100.0 * $shared / $pairs}] $late $over10 [lindex $spreads end] [lindex $spreads 0]]
