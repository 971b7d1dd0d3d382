# ==============================================================================
# check_macro_derate.tcl
# Reads one mode's constraints on the synthesized netlist
# ==============================================================================

foreach lib $::env(DERATE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(DERATE_NETLIST)
link_design drs

read_sdc $::env(DERATE_SDC)

set views [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
puts "derate: read with [llength $views] macro views loaded"
