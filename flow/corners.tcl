# ==============================================================================
# corners.tcl
# Slow and fast corners for the back-end stages
# ==============================================================================

source [file dirname [file normalize [info script]]]/common.tcl

set backend $::env(BACKEND)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The macros have a typical view only, so the same file serves both corners and
# the SDC derates it.
proc read_corner_libraries {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(SS_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FF_LIBS) {
        read_liberty -corner fast $lib
    }
}

# ------------------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------------------

# Reads a database, the flow's constraints and the wire values. The platform
# estimates clock wires at 51 ohm/um, so they are taken from M5 (19 ohm/um),
# where the tree runs.
proc read_backend_stage {odb} {
    read_corner_libraries
    read_db $odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::env(DONT_USE)
    set_thread_count $::env(THREADS)
}

proc write_backend_stage {name} {
    file mkdir $::backend/$name
    write_db $::backend/$name/drs.odb
    write_def $::backend/$name/drs.def
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst setup and hold slack and total negative slack of each corner, one line
# a corner, for the stage log and the run table.
proc report_corner_slack {stage file} {
    set out [open $file w]
    puts $out "stage\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
    foreach corner {slow fast} {
        set setup [corner_slack $corner max]
        set hold  [corner_slack $corner min]
        puts $out [join [list $stage $corner {*}$setup {*}$hold] \t]
        puts "$stage $corner: setup WNS [lindex $setup 0] TNS [lindex $setup 1], hold WNS [lindex $hold 0] TNS [lindex $hold 1] (ps)"
    }
    close $out
}

# {worst total} of one corner and side, from the endpoints of its report.
proc corner_slack {corner side} {
    set worst ""
    set total 0.0
    set text [report_text {
        report_checks -scenes $corner -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1 -format end -digits 2
    }]
    foreach line [split $text \n] {
        if {![regexp {\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq ""} {
        error "no $side paths reported at corner $corner"
    }
    list $worst [format %.2f $total]
}

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# One line for each register and macro clock pin: kind, whether it lies on a
# port path, place in um, and the early and late arrival of the rising edge at
# each corner in ps. Clock gates are listed as gates.
proc write_clock_report {file} {
    set port_cells [port_registers]
    set out [open $file w]
    puts $out [join {pin kind port x_um y_um slow_early_ps slow_late_ps fast_early_ps fast_late_ps} \t]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[is_block $cell]} {
            set kind macro
        } elseif {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
            set kind gate
        } else {
            set kind register
        }
        lassign [pin_location $pin] x y
        set line [list [get_full_name $pin] $kind [dict exists $port_cells $name] \
            [format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]]]
        foreach corner {slow fast} {
            lappend line {*}[clock_arrivals $pin $corner]
        }
        puts $out [join $line \t]
    }
    close $out
}

# {early late} arrival of the rising clock edge at a pin, in ps.
proc clock_arrivals {pin corner} {
    set text [report_text {report_arrival -scene $corner -digits 2 $pin}]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin], corner $corner"
    }
    list $early $late
}

# Midway between the early and late arrival.
proc clock_arrival {pin corner} {
    lassign [clock_arrivals $pin $corner] early late
    expr {($early + $late) / 2}
}

proc mean_register_arrival {corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[is_block [get_cells -of_objects $pin]]} {
            continue
        }
        set total [expr {$total + [clock_arrival $pin $corner]}]
        incr count
    }
    expr {$total / $count}
}

# Registers on paths from the data inputs or to the outputs, as a dict of cell
# names. scan_en is left out, since sign-off holds it at 0 in the func mode,
# whose port budgets these registers serve.
proc port_registers {} {
    set found {}
    set inputs [get_ports -filter "direction == input && name != scan_en"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_ports clk]]
    set text [report_text {
        report_checks -from $inputs -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -format end
    }]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)/\S+ \(} $line -> cell]} {
            dict set found $cell 1
        }
    }
    set text [report_text {
        report_checks -to [all_outputs] -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 100 -unique_paths_to_endpoint -format short
    }]
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)/\S+ } $line -> cell]} {
            dict set found $cell 1
        }
    }
    return $found
}

# The text that a report prints, evaluated in the caller's scope.
proc report_text {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# True for a hard macro (LEF class BLOCK).
proc is_block {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

proc is_repeater {cell} {
    set master [get_lib_cells -of_objects $cell]
    expr {[get_property $master is_buffer] || [get_property $master is_inverter]}
}

# True where a port's net reaches a cell other than a buffer or an inverter.
proc meets_logic {port} {
    set net [get_nets -of_objects $port]
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    foreach pin [get_pins -of_objects $net -filter "direction == $direction"] {
        if {![is_repeater [get_cells -of_objects $pin]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Tool steps
# ------------------------------------------------------------------------------

# Steps that use the layout tool's own commands or options stand in a hook file
# of the tool's folder, sourced in the caller's scope.
proc tool_step {name} {
    set file $::env(PNR_HOOKS)/$name.tcl
    if {![file exists $file]} {
        error "tool step $name: no $file"
    }
    uplevel 1 [list source $file]
}
