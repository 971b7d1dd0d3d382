# ==============================================================================
# settings.tcl
# Layout settings, by stage of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site              asap7sc7p5t
set signal_layers     M2-M7       ;# M1 stays inside the cells
set supply_layers     {M8 M9}
set channel_density   40          ;# percent, bank pin channels
set row_edge_depth    0           ;# um under a bank row held to row_edge_density, 0 for none
set row_edge_density  100         ;# percent

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set macro_row_halo_x  1.08
set macro_row_halo_y  0.54

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width        0.018
set core_m5_width     0.12
set core_m5_pitch     5.4         ;# two straps a net in the 11 um strips beside the macro rows
set macro_m5_width    0.12
set macro_m5_pitch    2.16
set core_m6_width     0.288       ;# M6 and M7 widths are odd multiples of 32 nm
set core_m6_pitch     8.64        ;# short M5 spans, under 9% of the M6 tracks
set core_m6_offset    2.16
set drop_width        0.544       ;# M7 under the M9 straps
set drop_m67_cut      {0.34 0.08} ;# the deck wants 45 nm between V6 cuts, the LEF 34
set mesh_width        1.6
set mesh_spacing      2.0         ;# VDD to VSS, twice the wide-metal spacing of M8 and M9
set mesh_pitch        16.96       ;# M9 and M7 pairs, one in each 11 um edge strip, 16 a net
set mesh_offset       4.86
set m8_pitch          12.0
set m8_offset         3.0
set mesh_cut_pitch    0.114       ;# V7 and V8 arrays, V8 breaks spacing at the LEF pitch
set m8_resistance     8.4e-3      ;# per um in the Liberty unit, missing from the platform
set m9_resistance     8.9e-3

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.60
set place_seed         1
set place_setup_margin 0           ;# ps

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One cluster: role, cell and count, in the threshold that repair uses most.
# XOR2x2 and XNOR2x2 are narrower than their x1 cells in this library.
set spare_kit {
    inverter  INVx2_ASAP7_75t_R    2
    buffer    BUFx4_ASAP7_75t_R    2
    nand2     NAND2x1_ASAP7_75t_R  2
    nor2      NOR2x1_ASAP7_75t_R   2
    aoi22     AOI22x1_ASAP7_75t_R  1
    oai22     OAI22x1_ASAP7_75t_R  1
    xor2      XOR2x2_ASAP7_75t_R   1
    xnor2     XNOR2x2_ASAP7_75t_R  1
    ao22      AO22x1_ASAP7_75t_R   1
    flop      SDFHx1_ASAP7_75t_R   1
}
set spare_tie            TIELOx1_ASAP7_75t_R
set spare_pitch          17.0     ;# um, lattice over the field between the strips
set spare_strip_clusters 6
set spare_reach          18.0     ;# um, 20 on the routed layout less a reserve

# ------------------------------------------------------------------------------
# Clock tree and hold
# ------------------------------------------------------------------------------

set clock_root          BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew          30       ;# ps, the whole tree with a reserve for routing
set clock_slew          50       ;# ps at the slow corner
# With 20 sinks a cluster, the subtrees below the gates of release 1.2 added a
# level everywhere and the mean insertion at SS rose from 327 to 359 ps; 30
# gives 304 ps, with the clock slew at TT still under the sign-off bound.
set cluster_size        30
set cluster_span        80       ;# um

# Sizes of a macro's clock buffer and of a bank's clock gate, the first of
# each placed
set clock_macro_buffers {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_bank_gates    {ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set clock_gate_pocket   0        ;# um of channel keep-out opened each side of a bank clock pin

# Register and macro clock pins are kept within these bands of the register
# mean at SS, so that the spread stays under 35 ps and every macro within
# 30 ps after routing.
set clock_register_band 14       ;# ps either side
set clock_macro_band    12       ;# ps either side
set clock_feed_reach    30       ;# um from a moved clock input to its new net
set clock_even_rounds   8
set clock_even_tree     0        ;# 1: tree buffers that feed buffers move too
set clock_macro_limit   25       ;# ps, a routed macro tap beyond it is sized again

# Margins of the routed repairs. Sign-off's extraction read 8 ps less setup
# than the flow's on the port paths, and 2.4 to 3.1 ps less hold than the
# repair left.
set routed_setup_margin 15       ;# ps
set routed_hold_margin  14       ;# ps
set routed_slew_margin  0        ;# percent of the slew limit, 0 for none

set hold_delay_cells  {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains       8
set scan_bin_height   5.4

# Scan enable tree, leaves first: loads at most and the buffer of each level.
# The last level repeats up to a single root. The signal is static in both
# modes, so the loads follow from the slew limit alone: 40 scan pins of 1.0 fF
# and their wire keep a leaf under 160 ps at SS, half the library's 320 ps.
set scan_enable_tree {
    40  BUFx4f_ASAP7_75t_L
    16  BUFx8_ASAP7_75t_L
    24  BUFx16f_ASAP7_75t_L
}
