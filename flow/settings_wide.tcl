# ==============================================================================
# settings_wide.tcl
# Layout settings of the 256 x 128 derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The registers stand in the south band, the controller and the bus strips,
# and the bank gates up at the macros' clock pins. With sink clusters of up
# to 80 um the routed register spread was 47.8 ps; clusters of up to 50 um
# gave 34.7 ps, and 24.6 ps once the strips kept a column for their leaves.
set cluster_span        50       ;# um

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# Scan chain 0 starts in the west strip, 200 um from its scan_in pin on the
# south edge. Sign-off read that path 12 ps below the flow's extraction, at
# +1.3 ps, behind a hold buffer that the flow's setup margin of 15 ps had
# kept. A margin of 25 ps closed it, but it bounds the hold repair on the
# transmit-bus inputs, whose setup and hold share one window, and left their
# hold at +8.6 ps at sign-off. 20 ps and 16 ps split that window.
set routed_setup_margin 20       ;# ps
set routed_hold_margin  16       ;# ps
