# ------------------------------------------------------------------------------
# drs_wide.toml: sign-off of release 1.7, the 256 x 128 record-bank derivative
# ------------------------------------------------------------------------------

include = "signoff/drs_wide.limits.toml"
design  = "wide/design.json"

[files]
synth = "build/wide/flow/synth/drs.v"
def   = "build/wide/backend/final/drs.def"
gds   = "build/wide/backend/final/drs.gds"

# ------------------------------------------------------------------------------
# Goals of release 1.7
# ------------------------------------------------------------------------------

# Outline of release 1.5, so that a chip can take either block into one slot
[[goal]]
figure = "die_area_um2"
min    = 37094
max    = 37095

# Clock of the 1.25 GHz grade, below the limits' longest period
[[goal]]
figure = "period_ns"
max    = 0.800

# Release 1.6's 86.6 mW less 4.0 mW of stated macro figures and half of the
# record banks' clock-pin power, about 76 to 77 mW (specification, section 19)
[[goal]]
figure = "power_mw"
max    = 80.0

# Margins of the base layouts, kept for metal-only changes
[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ------------------------------------------------------------------------------
# Directed cases of the state bypass, the segment edge and the round mark
# ------------------------------------------------------------------------------

[[extra_bench]]
top       = "drs_tb"
files     = ["tb/macros/fakeram_256x128.sv", "tb/drs_tb.sv"]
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
# Views of release 1.7
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/wide/drs.lef"
built     = "build/wide/handoff/drs.lef"

[[rebuilt]]
committed = "handoff/wide/drs_ss.lib"
built     = "build/wide/handoff/drs_ss.lib"

[[rebuilt]]
committed = "handoff/wide/drs_tt.lib"
built     = "build/wide/handoff/drs_tt.lib"

[[rebuilt]]
committed = "handoff/wide/drs_ff.lib"
built     = "build/wide/handoff/drs_ff.lib"

[[rebuilt]]
committed = "handoff/wide/drs.sdc"
built     = "build/wide/handoff/drs.sdc"

[[rebuilt]]
committed = "handoff/wide/pins.csv"
built     = "build/wide/handoff/pins.csv"

[[rebuilt]]
committed = "handoff/wide/pins_summary.txt"
built     = "build/wide/handoff/pins_summary.txt"
