# ==============================================================================
# finish.tcl
# Fill, final checks, final views and timing
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

set ::clock_tree_built 1
read_backend_stage $backend/route/drs.odb
set final_dir $backend/final
file mkdir $final_dir

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, of each threshold flavor, since a gap takes the flavor of
# its neighbors. Decap cells placed after routing can break spacing to the wires
# already on M1 and M2.
set fill_cells {}
foreach flavor {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
connect_supplies

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose -report_file_name $final_dir/placement.rpt

set antenna_nets [check_antennas -report_file $final_dir/antenna.rpt]

drt::check_drc -output_file $final_dir/drc.rpt
set report [open $final_dir/drc.rpt]
set drc_markers [regexp -all -line {^violation type:} [read $report]]
close $report

set bare_ports 0
foreach port [get_ports -filter "direction == input || direction == output"] {
    if {[get_full_name $port] ne "clk" && [meets_logic $port]} {
        incr bare_ports
    }
}

puts "final checks: $antenna_nets antenna violations, $drc_markers DRC markers, $bare_ports ports without a buffer"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The DEF is written before extraction, which drops the router's patches.
write_db $final_dir/drs.odb
write_def $final_dir/drs.def
write_verilog -remove_cells $fill_cells $final_dir/drs.v

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/drs.spef
read_spef $final_dir/drs.spef
read_sdc $::env(SDC)

report_corner_slack final $final_dir/slack.tsv
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 \
        -format full_clock_expanded > $final_dir/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 \
        -format full_clock_expanded > $final_dir/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/limits.rpt
write_clock_report $final_dir/clock.tsv
report_cell_usage -verbose > $final_dir/cells.rpt
report_design_area
