# ==============================================================================
# 3_grid.tcl
# Power grid: rails, macro straps and the M8/M9 mesh
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_stage 2_taps

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M8 and M9 carry the mesh and are the block's supply pins. M5 straps join the
# cell rails to the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $core_m5_width -pitch $core_m5_pitch -offset [expr {$core_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -split_cuts [list M6 $mesh_m67_cut M7 $mesh_m67_cut]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_m89_cut

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 straps across their width: M5 straps over
# each macro join them and reach the mesh.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_row_halo_x $macro_row_halo_y]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -split_cuts [list M6 $mesh_m67_cut M7 $mesh_m67_cut]

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/3_grid_$net.rpt
}

write_stage 3_grid
