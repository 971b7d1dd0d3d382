# ==============================================================================
# 2_taps.tcl
# Row cuts around macros, well taps and end caps
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_stage 1_floorplan

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_row_halo_x \
    -halo_width_y $macro_row_halo_y

connect_supplies

write_stage 2_taps
