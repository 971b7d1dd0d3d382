# ==============================================================================
# handoff.tcl
# Abstract LEF, parasitics and constraints for chip integration
# ==============================================================================

set handoff_dir $::env(HANDOFF)
file mkdir $handoff_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is closed over the whole die, so the top
# routes across it only above M9 and reaches the block at its pins alone.
write_abstract_lef -bloat_occupied_layers $handoff_dir/drs.lef

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $handoff_dir/drs.spef

# ------------------------------------------------------------------------------
# Integration constraints
# ------------------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock arrival. The
# written SDC names that register's clock pin, so it needs no helper to read.
read_spef $handoff_dir/drs.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
write_sdc -no_timestamp $handoff_dir/drs.sdc
