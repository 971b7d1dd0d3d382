# ------------------------------------------------------------------------------
# drs_eco2.toml: sign-off of release 1.6, the ECO 2 rule in its own layout
# ------------------------------------------------------------------------------

include = "signoff/drs.limits.toml"
design  = "build/eco2/design/design.json"

[files]
synth = "build/eco2/flow/synth/drs.v"
def   = "build/eco2/backend/final/drs.def"
gds   = "build/eco2/backend/final/drs.gds"

# ------------------------------------------------------------------------------
# Targets of release 1.6
# ------------------------------------------------------------------------------

# Those of release 1.5, in its outline and at its grade, so that the layout
# keeps the margins for a metal change by its own spare cells
[[goal]]
figure = "die_area_um2"
min    = 37094
max    = 37095

[[goal]]
figure = "period_ns"
max    = 0.800

[[goal]]
figure = "power_mw"
max    = 90.1

[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# The directed cases of release 1.5, whose expectations the release 1.6 rule
# leaves as they are
[[extra_bench]]
top       = "drs_tb"
files     = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv", "tb/drs_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=bypass_range",
  "+test=bypass_send",
  "+test=bypass_loss",
  "+test=bypass_open",
  "+test=bypass_close",
  "+test=segment_edge",
  "+test=round_mark",
]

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
# Views of release 1.6
# ------------------------------------------------------------------------------

# The abstract and the pin order stay those of release 1.5.
[[rebuilt]]
committed = "handoff/drs.lef"
built     = "build/eco2/handoff/drs.lef"

[[rebuilt]]
committed = "handoff/pins.csv"
built     = "build/eco2/handoff/pins.csv"

[[rebuilt]]
committed = "handoff/pins_summary.txt"
built     = "build/eco2/handoff/pins_summary.txt"

[[rebuilt]]
committed = "handoff/eco2/drs.sdc"
built     = "build/eco2/handoff/drs.sdc"

[[rebuilt]]
committed = "handoff/eco2/drs_ss.lib"
built     = "build/eco2/handoff/drs_ss.lib"

[[rebuilt]]
committed = "handoff/eco2/drs_tt.lib"
built     = "build/eco2/handoff/drs_tt.lib"

[[rebuilt]]
committed = "handoff/eco2/drs_ff.lib"
built     = "build/eco2/handoff/drs_ff.lib"
