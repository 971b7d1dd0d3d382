# ==============================================================================
# drs.sdc
# Implementation constraints, scan enable left free
# ==============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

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

# Reset
set_input_delay {*}$outside -min 0   [get_ports rst_n]
set_input_delay {*}$outside -max 400 [get_ports rst_n]

# Send events
set_input_delay  {*}$outside -min 0   [get_ports {send_valid send_data[*]}]
set_input_delay  {*}$outside -max 400 [get_ports {send_valid send_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports send_ready]
set_output_delay {*}$outside -max 400 [get_ports send_ready]

# ACK stream
set_input_delay  {*}$outside -min 0   [get_ports {ack_valid ack_data[*]}]
set_input_delay  {*}$outside -max 445 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports ack_ready]
set_output_delay {*}$outside -max 445 [get_ports ack_ready]

# Rate samples
set_output_delay {*}$outside -min 0   [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$outside -max 355 [get_ports {sample_valid sample_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports sample_ready]
set_input_delay  {*}$outside -max 355 [get_ports sample_ready]

# Transmit bus
set_input_delay  {*}$outside -min 0   [get_ports {txbus_in[*]}]
set_input_delay  {*}$outside -max 400 [get_ports {txbus_in[*]}]
set_output_delay {*}$outside -min 0   [get_ports {txbus_out[*]}]
set_output_delay {*}$outside -max 400 [get_ports {txbus_out[*]}]

# Scan data at its functional budget
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -max 400 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]

# The scan enable is not held here: a clock gate whose test enable is held at 1
# passes no edge in the timer, so shift paths behind the gates would get no
# hold repair. The mode files hold it. It takes the shift mode's 4 ns budget
# and keeps its minimum delay of 0.
set_input_delay  {*}$outside -min 0    [get_ports scan_en]
set_input_delay  {*}$outside -max 4000 [get_ports scan_en]

# Multicycle from scan_en: it is held at 0 by case analysis in the func mode
# and changes only between shift and capture, under the 10 ns shift clock. Its
# setup is timed over 12 cycles of clk (9.6 ns, inside one shift period, so
# 5.6 ns of the shift mode's 6 ns remain inside the block), and the hold
# multicycle keeps its hold check on the launching edge. The shift mode leaves
# scan_en free and times the same paths in one 10 ns cycle with its 4 ns input
# delay, setup at SS and hold at FF.
set_multicycle_path -setup 12 -from [get_ports scan_en]
set_multicycle_path -hold  11 -from [get_ports scan_en]
