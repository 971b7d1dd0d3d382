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

# M8 and M9 carry the mesh and are the block's supply pins. M9 and M7 straps
# run in VDD and VSS pairs, with M7 under M9, so every M6 strap reaches a pin
# once every mesh pitch. Dense M5 and M6 straps keep the runs from the cell
# rails and the macro pins to those pairs short.
define_pdn_grid -name core -voltage_domains CORE -pins M9

set drop_spacing [expr {$mesh_spacing + $mesh_width - $drop_width}]

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $core_m5_width -pitch $core_m5_pitch -offset [expr {$core_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $core_m6_width -pitch $core_m6_pitch -offset $core_m6_offset -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $drop_width -pitch $mesh_pitch -offset $mesh_offset \
    -spacing $drop_spacing -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch -offset $m8_offset \
    -spacing $mesh_spacing -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
    -spacing $mesh_spacing -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $drop_m67_cut
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $mesh_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 straps across their width: M5 straps over
# each macro join them and meet the M6 straps of the core grid.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_row_halo_x $macro_row_halo_y]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/3_grid_$net.rpt
}

# The grid is the only wiring so far, and every marker on a supply net is one
# that sign-off would find again after routing.
set drc_report $build/3_grid_drc.rpt
drt::check_drc -output_file $drc_report

set supply_markers {}
set sources {}
set channel [open $drc_report]
foreach line [split [read $channel] \n] {
    regexp {^violation type: (.*)$} $line -> type
    regexp {srcs: (.*)$} $line -> sources
    if {[regexp {on Layer (\S+)} $line -> layer] && [regexp {net:VDD\y|net:VSS\y} $sources]} {
        dict incr supply_markers "$type on $layer"
    }
}
close $channel

if {[dict size $supply_markers]} {
    dict for {kind count} $supply_markers {
        puts "grid DRC: $count x $kind"
    }
    error "grid DRC: [tcl::mathop::+ {*}[dict values $supply_markers]] markers on VDD and VSS, see $drc_report"
}
puts "grid DRC: no markers on VDD and VSS"

write_stage 3_grid
