# ==============================================================================
# drs_shift.sdc
# Scan mode at 100 MHz, scan enable free
# ==============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan mode: shift and capture both run on the 100 MHz clock, and scan_en
# changes between them. It is left free, so that its paths to every scan
# flop's select and every clock gate's test enable are timed in one shift
# cycle, against its 4 ns input budget below, together with the scan and the
# functional paths of the flops.

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The record and connection-state macros have a typical view only. A level
# holds one or both macro types, so the query may find only one, but the read
# stops when it finds none, rather than timing every macro without the derate.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $macro_cells] == 0} {
    error "macro derate: no view of fakeram_256x64 or fakeram_256x128 is loaded"
}
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -min 0    $inputs
set_input_delay  {*}$outside -max 4000 $inputs
set_output_delay {*}$outside -min 0    $outputs
set_output_delay {*}$outside -max 4000 $outputs
