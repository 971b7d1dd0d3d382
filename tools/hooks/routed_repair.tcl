# ==============================================================================
# routed_repair.tcl
# laypnr repair of the routed clock tree and timing
# ==============================================================================

# Routed trunks to the bus stages at the west and east edges come out faster
# than their estimate, which leaves those port registers early. Timing is
# repaired, the tree evened out on extracted wires, and timing repaired again
# for the hold that the tree's changes cost. Each round routes its changes, and
# rounds that lose are taken back.
set extract_options [list -extract_args [list -ext_model_file $rc_rules]]
set timing_options [list -setup_margin $setup_margin -hold_margin $hold_margin {*}$extract_options \
    -route_args [list -output_drc $stage_dir/drc_repair.rpt]]
if {$routed_slew_margin > 0} {
    lappend timing_options -design_args [list -slew_margin $routed_slew_margin]
}

repair_routed_timing {*}$timing_options
repair_clock_tree -max_skew $clock_skew -judge_by skew {*}$extract_options \
    -route_args [list -output_drc $stage_dir/drc_clock.rpt]
repair_routed_timing {*}$timing_options
