# ==============================================================================
# handoff_model.tcl
# Liberty timing model of the block at one corner
# ==============================================================================

# Only this corner's libraries are read, because with several corners loaded
# the writer gives the fast model the slow clock-to-output.

set corner $::env(MODEL_CORNER)
set handoff_dir $::env(HANDOFF)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $handoff_dir/drs.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model SDC has no set_driving_cell, since the writer would count the
# driver of the clock port into every arc and hold at the top would read
# better than it is.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name drs_$corner -cell_name drs $handoff_dir/drs_$corner.lib

report_checks -path_delay max -format end -group_path_count 5 -digits 2
report_checks -path_delay min -format end -group_path_count 5 -digits 2
