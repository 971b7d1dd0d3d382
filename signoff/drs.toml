# ------------------------------------------------------------------------------
# drs.toml: delivery-rate sampler sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/drs.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/drs.v"
def   = "build/backend/final/drs.def"
gds   = "build/backend/final/drs.gds"

# ------------------------------------------------------------------------------
# Goals of release 1.5, the base layout for metal-only changes, in the
# outline of release 1.4 at the 1.25 GHz grade
# ------------------------------------------------------------------------------

# Frozen outline, die 272.592 x 136.08 um, under the limits' 37,100 um2
[[goal]]
figure = "die_area_um2"
min    = 37094
max    = 37095

# Clock of the grade, below the limits' longest period
[[goal]]
figure = "period_ns"
max    = 0.800

# Power on the sustained workload at TT, with the macro figures of the limits.
# The 85 mW of the 889 ps grade less the 39.0 mW of stated macro figures,
# scaled by 889 / 800, plus those 39.0 mW: 39.0 + 46.0 x 889 / 800 = 90.1.
[[goal]]
figure = "power_mw"
max    = 90.1

# Setup margin of the base at SS in func, for the wire that a metal-only
# change adds (specification, section 18.6)
[[goal]]
figure = "setup_slack_ns"
min    = 0.015

# Hold margin of the base at FF in func and shift: the 5 ps that the chip's
# flat timing needs and the wire of a metal-only change
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ------------------------------------------------------------------------------
# Directed cases of the state bypass, the segment edge and the round mark
# ------------------------------------------------------------------------------

# design.json holds the bench's maximum of 12 runs, so these run as a second
# bench of the same testbench for coverage and mutants.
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
# Committed hand-off views, compared with the ones just built
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/drs.lef"
built     = "build/handoff/drs.lef"

[[rebuilt]]
committed = "handoff/drs_ss.lib"
built     = "build/handoff/drs_ss.lib"

[[rebuilt]]
committed = "handoff/drs_tt.lib"
built     = "build/handoff/drs_tt.lib"

[[rebuilt]]
committed = "handoff/drs_ff.lib"
built     = "build/handoff/drs_ff.lib"

[[rebuilt]]
committed = "handoff/drs.sdc"
built     = "build/handoff/drs.sdc"

[[rebuilt]]
committed = "handoff/pins.csv"
built     = "build/handoff/pins.csv"

[[rebuilt]]
committed = "handoff/pins_summary.txt"
built     = "build/handoff/pins_summary.txt"
