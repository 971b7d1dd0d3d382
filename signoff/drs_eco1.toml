# ------------------------------------------------------------------------------
# drs_eco1.toml: sign-off of ECO 1 on the release 1.0 layout
# ------------------------------------------------------------------------------

include = "signoff/drs.limits.toml"
design  = "build/eco1/design/design.json"

[files]
synth = "build/eco1/synth/drs.v"
def   = "build/eco1/final/drs.def"
gds   = "build/eco1/final/drs.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drs_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# ------------------------------------------------------------------------------
# Frozen layout of release 1.0
# ------------------------------------------------------------------------------

[frozen]
start  = "build/backend/final/drs.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 changes logic on the routed layout of release 1.0, whose abstract and pin order the chip has taken"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# No cell of release 1.0 moves.
[[goal]]
figure = "cells_moved"
max    = 0

# The cone of the kept net (120 cells), at most one isolation buffer for each
# of its 81 leaf registers, and the join gate
[[goal]]
figure = "cells_added"
max    = 202

[[goal]]
figure = "nets_rerouted"

# Hold margin at FF that flat timing at the chip level needs
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ------------------------------------------------------------------------------
# Views of release 1.1
# ------------------------------------------------------------------------------

# The abstract and the pin order stay those of release 1.0.
[[rebuilt]]
committed = "handoff/drs.lef"
built     = "build/eco1/handoff/drs.lef"

[[rebuilt]]
committed = "handoff/pins.csv"
built     = "build/eco1/handoff/pins.csv"

[[rebuilt]]
committed = "handoff/eco1/drs_ss.lib"
built     = "build/eco1/handoff/drs_ss.lib"

[[rebuilt]]
committed = "handoff/eco1/drs_tt.lib"
built     = "build/eco1/handoff/drs_tt.lib"

[[rebuilt]]
committed = "handoff/eco1/drs_ff.lib"
built     = "build/eco1/handoff/drs_ff.lib"

[[rebuilt]]
committed = "handoff/eco1/drs.sdc"
built     = "build/eco1/handoff/drs.sdc"
