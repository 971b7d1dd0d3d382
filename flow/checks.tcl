# ==============================================================================
# checks.tcl
# Constraint, placement and supply checks of a stage
# ==============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(CHECK_STAGE)
set failures {}

read_libraries
read_db $build/$stage.odb

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every query of the constraints must find something: the queries are wrapped
# while the file is read, and each empty answer is kept.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query $queries {
    rename $query {}
    rename ::checked_$query $query
}
foreach entry $unmatched {
    lappend failures "constraint matches nothing: $entry"
}

source $platform/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops]} {
    lappend failures "check_setup reports unconstrained ports or endpoints"
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/${stage}_$net.rpt} message]} {
        lappend failures "grid $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "checks of $stage: [llength $failures] failures"
    exit 1
}
puts "checks of $stage: passed"
