# ==============================================================================
# synth.tcl
# Gate-level synthesis of the sampler for gatesyn
# ==============================================================================

# Inputs come from the environment that flow.mk sets:
#   SYNTH_LIBS      standard-cell Liberty files, macros last
#   SYNTH_LEFS      technology, cell and macro LEF
#   SYNTH_DONT_USE  cell patterns barred from mapping
#   SYNTH_RTL       RTL files, package first
#   SYNTH_SDC       implementation constraints
#   SYNTH_PARAMS    top-level parameters as NAME=VALUE
#   SYNTH_OUT       result folder
#   SYNTH_THREADS   thread count

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $setting
}
read_rtl -top drs {*}$parameters $::env(SYNTH_RTL)

# Registers keep their names and the polarity of the RTL, so that the equivalence
# check and the sign-off register check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instances of the library cell, kept whatever their enable.
set_dont_touch [get_cells -hierarchical *u_cell]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat       > $out/cells.txt
report_checks -path_count 20  > $out/paths.txt
write_register_record -flat     $out/registers.tsv

write_netlist -flat $out/drs.v
