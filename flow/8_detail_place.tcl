# ==============================================================================
# 8_detail_place.tcl
# Legal placement, placed timing and netlist
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_stage 7_scan_stitch

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

# The row-edge blockages under the bank rows have served global placement.
# Taps and end caps stand under them, which the placement check refuses, so
# they are taken out before legalizing.
if {$row_edge_depth > 0} {
    set depth [ord::microns_to_dbu $row_edge_depth]
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] == $row_edge_density && [$box yMax] - [$box yMin] == $depth} {
            set y [ord::dbu_to_microns [$box yMax]]
            odb::dbBlockage_destroy $blockage
            puts "row-edge blockage removed at y $y"
        }
    }
}

detailed_placement

# Legalizing moves repeaters on long wires, such as the transmit bus between
# its stages; a second setup repair mends what it cost.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

connect_supplies

write_stage 8_detail_place
write_verilog -remove_cells $tap_master $build/8_detail_place.v
