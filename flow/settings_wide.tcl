# ==============================================================================
# settings_wide.tcl
# Layout settings of the 256 x 128 derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The read registers crowd the top rows of the logic band under the bank row,
# up to full density, and global routing then overflowed M2 by two or three
# tracks at the channel mouths of banks 2 and 3 and of banks 4 and 5.
set row_edge_depth      5.4      ;# um, 20 rows
set row_edge_density    70       ;# percent

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The registers stand in the south band, the controller and the bus strips,
# and the bank gates up at the macros' clock pins. With sink clusters of up
# to 80 um the routed register spread was 47.8 ps; clusters of up to 50 um
# gave 34.7 ps, and 24.6 ps once the strips kept a column for their leaves.
set cluster_span        50       ;# um

# The west strip's level-5 buffer stands mid-strip in its clock column and
# feeds level-6 buffers up to 50 um away, whose stage-1 registers arrived 25
# to 29 ps after the mean. Moving a leaf alone loads the nets it lands on, so
# the level-6 inputs move too.
set clock_even_tree     1

# The bank clock pins stand at the top of their channels, inside the channel
# keep-outs, which the legalizer treats as full. The gates and their macro
# buffers were pushed into the bus strips, up to 75 um from their pins, and
# the wire then made bank 3's pin 16 ps later against the register mean at
# FF than at SS. A pocket of eight rows at each pin holds them.
set clock_gate_pocket   2.16     ;# um

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# Scan chain 0 starts in the west strip, 200 um from its scan_in pin on the
# south edge. Sign-off read that path 12 ps below the flow's extraction, at
# +1.3 ps, behind a hold buffer that the flow's setup margin of 15 ps had
# kept, so the setup margin is 20 ps. The transmit-bus inputs hold against
# the same window. Sign-off read their hold 4 ps below the flow's final
# extraction, which read 3 ps below the repair's own, and left them at
# +9.3 ps with a hold margin of 16 ps.
set routed_setup_margin 20       ;# ps
set routed_hold_margin  20       ;# ps

# The bus repeaters over the bank row drive 180 um spans from the west strip.
# Sign-off's extraction reads their far inputs 14 to 17% slower than the
# flow's (351 ps against 308 ps), over the 320 ps limit.
set routed_slew_margin  20       ;# percent
