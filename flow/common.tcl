# ==============================================================================
# common.tcl
# Libraries and design loading for every stage
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# A derivative level keeps the settings that differ in a file of its own.
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
}

set platform $::env(PLATFORM)
set build    $::env(FLOW)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(SS_LIBS) {
        read_liberty $lib
    }
}

# ------------------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------------------

# Reads the database of an earlier stage, with constraints and wire values.
proc read_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Supply pins of every instance, taps and fill included.
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}
